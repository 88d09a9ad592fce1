Verification
============

Both levels have a self-checking testbench written from :doc:`interface`. Each bench holds its
own model of the queries, built from the same rules as ``model/tns_model.py``, and accounts for
every row it sends. The partition bench (``tb/tns_part_tb.sv``) plays the spine node, with the
credit protocol on both sides. The top bench (``tb/tns_top_tb.sv``) drives the row stream, the
result stream's back-pressure and the TAP.

Runs
----

================== ======================================================================
Partition run      What it shows
================== ======================================================================
workload           random slots at full rate, 889 rows per thousand cycles over 16 rounds
hot_group          one slot at full rate, 889 rows per thousand cycles, then the registered
                   fill-count write's cases (appends in consecutive cycles, a merge the
                   cycle after the eighth row, a flush right after an append, a reset with
                   a write in flight)
delayed_merge      ninth and later rows of a full buffer wait behind another merge
latency            first record 11 cycles after the flush request, merge latency 8
layer_case         the review's layer-count case and its descending and N = 8 variants
flush_in_flight    a flush 0 to 12 cycles after a buffer fills reports the buffer's rows
many_groups_stall  many groups flushed with result credits withheld for long stretches
settings           N and direction changed at every flush while merges are in flight
bist               BIST on an idle partition, no credit while it runs, groups gone after
resets             reset in mid-traffic and mid-flush, random start, request right after
reset_first_cycle  a row, a flush and a BIST start in the first cycle after ``rst_n``
slot_sweep         every slot through a lone merge, a partial buffer and two merges
================== ======================================================================

================== ======================================================================
Top run            What it shows
================== ======================================================================
workload           groups spread at random, 3,993 rows per thousand cycles
in_order           groups 0 to 2047 in order, 17 passes, 3,999 rows per thousand cycles
flush_pairs        back-to-back packets, two packets in one beat, unbalanced load
settings           every packet changes N (field 0 to 15) and direction; ties, top groups
out_stall          ``out_ready`` low for hundreds of cycles during flushes
bist               BIST through the TAP in 5,220 cycles, then each reset alone in traffic
bist_traffic       BIST launched in mid-traffic: one end-of-flush record, next query exact
resets             each reset alone and together at minimum length, random start
reset_bist         ``rst_n`` at each cycle offset of a BIST start transfer
tap                instruction capture, BYPASS, IDCODE, TDO timing, BIST_CTRL capture
================== ======================================================================

The top bench also runs ``settings`` and ``flush_pairs`` with a second seed. The figures above
come from the benches on the RTL with our own macro models (``sim/``).

Resets
------

The unit has three resets: ``rst_n`` for the ``clk`` domain, ``trst_n`` for the TAP, and
Test-Logic-Reset reached by five ``tck`` edges with TMS high. The partition has ``rst_n`` only.
A reset case counts as covered only where the bench judges the outcome. While a reset acts, the
outputs must be idle. Afterwards the model starts again with no groups and N = 8 ascending,
every record is checked against it, every credit must come home, and the TAP is checked by
reading IDCODE and BIST_STATUS and by the monitor that follows TDO on every edge.

The benches hold every reset at the minimum of :doc:`interface`: ``rst_n`` low for 8 ``clk``
cycles, ``trst_n`` low for 20 ns and five TMS ones. The interface gives no minimum for the
partition's ``rst_n``, so its bench uses the same 8 cycles, which is what the top's reset
pipeline passes on. Longer resets appear in a few places. The top already has the twelve runs
that sign-off allows, so the new top cases continue the ``resets`` and ``reset_bist`` runs. The
partition's new cases continue its ``resets`` run, apart from the first-cycle case, which has a
run of its own because it first failed.

====================== ===== ===================== ========================================================
Case                   Level Run                   What the run does and checks
====================== ===== ===================== ========================================================
``rst_n`` alone        part  ``resets``            every partition case below
\                      top   ``resets``            while rows are taken, in a flush, with ``out_ready``
                                                   low, and the flush sweep below
``trst_n`` alone       top   ``resets``, ``bist``  in Shift-DR in mid-traffic, during BIST (BIST finishes),
                                                   after BIST (status kept)
TMS reset alone        top   ``tap``, ``resets``   from each of the 16 controller states, and three times
                                                   in mid-traffic with a flush in flight
Mid-traffic, then      part  ``resets``            ``rst_n`` at each cycle 0 to 104 after the row that
recovery                                           fills the first of three buffers, through their merges,
                                                   the flush behind them and the rows behind the flush; 0
                                                   to 80 with result credits returned at random; 0 to 90
                                                   after a BIST start that waits for that flush. A query in
                                                   the same slots follows, with keys worse than any before,
                                                   so a row or list that outlived the reset would lead.
\                      top   ``resets``            ``rst_n`` at each cycle 0 to 47 after a configuration
                                                   packet is taken, then every 24 cycles to 400, through
                                                   the flush's records, each followed by a query
First cycle after      part  ``reset_first_cycle`` a row, a flush and a BIST start on the pins in the first
``rst_n``                                          cycle that ``rst_n`` is high (fails, see below)
\                      top   ``resets``            a beat on the pins in the first cycle after each of the
                                                   63 resets of the flush sweep, half of them led by a
                                                   configuration packet
First cycle after      top   ``resets``            TMS low at the first ``tck`` edge after the release,
``trst_n``                                         IDCODE read from there on
First cycle after TMS  top   ``tap``, ``resets``   the edge after the five TMS ones leaves
reset                                              Test-Logic-Reset, IDCODE read from there on
Minimum lengths,       top   ``resets``            ``trst_n`` falling at nine points from 21.3 ns before to
together                                           14.2 ns after ``rst_n``; random rounds with ``rst_n``
                                                   and ``trst_n``, and with ``rst_n`` and a TMS reset
Random start           part  ``resets``            eight rounds, each from its own generator state derived
                                                   from ``+seed``: random rows, flushes and credit returns,
                                                   ``rst_n`` at a random cycle; two rounds reset BIST while
                                                   it runs or after it, two drive every input at random
\                      top   ``resets``            ten rounds seeded 1000 x seed + round: random beats,
                                                   gaps, ``out_ready`` and TAP steps, each kind of reset
                                                   twice at a random cycle; three rounds drive the stream
                                                   pins at random
Inputs during reset    part  ``resets``            random requests, credits and BIST starts while ``rst_n``
                                                   is low, none of which may count
\                      top   ``resets``            beats offered during ``rst_n`` wait for ``in_ready``
BIST start crossing,   top   ``reset_bist``        ``rst_n`` falling at each cycle from 16 before to 44
``rst_n``                                          after the ``tck`` edge that enters Update-DR of
                                                   BIST_CTRL. BIST must run from -6 down and must not run
                                                   from 15 up; between the two the interface allows either.
                                                   The run's older sweep (-12 to 34) accepts either
                                                   outcome.
BIST start crossing,   top   ``reset_bist``        ``trst_n`` falling at each cycle from 20 before to 44
``trst_n``                                         after the same edge. BIST must not run when ``trst_n``
                                                   comes first, and must run from 23 on, once the pulse has
                                                   crossed.
BIST start crossing,   top   ``reset_bist``        TMS reset right after Update-DR and again while BIST
TMS reset                                          runs: exactly one start, every done bit set at the end
Status crossing,       top   ``reset_bist``        ``trst_n`` falling at each cycle from 25 before to 25
``trst_n``                                         after a Capture-DR of BIST_STATUS with every done bit
                                                   set. Bits shifted before the reset are checked, and the
                                                   next read must show every done bit.
Status crossing,       top   ``reset_bist``        ``rst_n`` falling at every third cycle from 18 before to
``rst_n``                                          42 after the cycle at which rows are taken again after
                                                   BIST, one BIST run each. A read captured 9 to 29 cycles
                                                   after ``rst_n`` falls may show any done bit but no fail
                                                   bit, and the next read must show zero.
====================== ===== ===================== ========================================================

In run ``top_function`` (``signoff run signoff/tns_top.toml --only
lock,design,bench,mutants,coverage``), BIST ran where ``rst_n`` fell from 16 cycles before to 9
cycles after the Update-DR edge, and where ``trst_n`` fell from 21 cycles after it on. In the
status sweep, rows were taken again 5,154 cycles after the Update-DR edge, and the read during
the crossing showed the done bits set from offset 18 on, so the sweep spans their rise.
Every top run passed there, with coverage (100% of lines, 99.2% of branches) and mutants (30 of
30, 20 of 20) unchanged, and the top runs took 17.7 s in all (``resets`` 2.7 s, ``reset_bist``
8.0 s). In run ``part_function``, made the same way with ``signoff/tns_part.toml``, every
partition run passed but ``reset_first_cycle``, so coverage and mutants could not run. With
that run left out of the list, they gave 100% of lines, 99.1% of branches, 29 of 30 and 19 of
20, the same as before.

Misses and weak points
~~~~~~~~~~~~~~~~~~~~~~

* Found by ``reset_first_cycle`` and fixed in the RTL. The partition dropped a request (row or
  flush) and a BIST start that arrived in the first cycle in which ``rst_n`` is high at its
  pins, because its input register was cleared by the reset that it registers one cycle later
  ("flush-done entry with 1 groups unreported"). The node holds its six credits from the end of
  reset, so the entry and its credit were lost. The input strobes (``req_valid``,
  ``res_credit``, ``bist_start``) now leave reset with the pin, and every partition run passes
  (run ``part_bench_reset``: 15 of 15 bench items). The top never sends that early, because its
  ingress leaves reset last.
* The interface gives no minimum low time for the partition's ``rst_n``. The bench assumes the
  top's 8 cycles.
* The start register loads on the ``tck`` edge that leaves Update-DR, not on the falling edge
  within it, where IEEE 1149.1 places the update. A ``trst_n`` between the two (offsets 10 to
  20) cancels the start. The interface does not say whether it should, so the bench accepts
  either outcome there.
* The status crossing is swept with ``rst_n`` at every third cycle, which meets every ``clk``
  phase of a ``tck`` period but not every cycle, because each point takes a full BIST run.
* A TMS reset is synchronous to ``tck`` and the start pulse ends on the next edge, so the TMS
  reset meets the start crossing at one point only.
* Every fail bit reads 0, since the macro models have no faults. A reset while a fail bit is
  set and crossing is not tested.

Coverage and mutants
--------------------

On the RTL, the top runs reach 100% of lines and 99.2% of branches, and the partition runs 100%
and 99.1%. The branches missed are the test-mode bypass of the reset synchronizer, which the
functional runs hold off, and the idle ``else`` of the BIST engine's start test in
``tns_part_bist.v``, which its clock gate makes unreachable.

``signoff``'s mutants check passes at both levels on its default draw (top 30 of 30 and 20 of
20, partition 29 of 30 and 19 of 20; the partition's sign-off runs of ``part_eco_3``,
``part_eco_4``, ``part_eco_5``, ``part_eco_6`` (in a run of its own, ``--only``) and
``part_eco_7`` drew 26 of 30 and 19 of 20, the last four with the same five survivors). Other draws passed with less margin (partition 27 of 30 and
15 of 20 with ``--seed 1``, top 29 of 30 and 15 of 20 with ``--seed 2``). The survivors seen are
listed here, because no test catches them yet.

============================================= ===============================================
Survivor                                      Why no run sees it
============================================= ===============================================
Scoreboard same-slot spacing (``age`` bits)   A slot needs eight appends between merges, more
                                              than the six-cycle spacing, so the rule never
                                              binds at ``NETWORK_WIDTH`` = 8.
Scoreboard entry 4 allocation                 Needs six merges in flight, which the issue rules
                                              never allow.
A bank's write enable stuck at 1              Our macro model returns the old word in a write
                                              cycle, and every buffer word is written again
                                              before it is read.
BIST background select, BIST compare enable   With fault-free macros both backgrounds give the
                                              same result; a run with a faulty macro model is
                                              needed.
``res_id`` reset removed (top)                No stimulus found that shows the reset value at
                                              the pins.
A merge select's ``ab_swap`` stuck at 0       Seen in the sign-off run of ``part_eco_3``
(``u_merge.g_select[3]``)                     (survivor 4); not yet analysed, no test written.
A select compare's ``greater_2[30]`` stuck    Seen in the same run (survivor 16); not yet
at 1 (``u_merge.g_select[0]``)                analysed, no test written.
============================================= ===============================================

Open
----

Proofs of the pipeline change
-----------------------------

Two changes of the partition's pipeline keep its behaviour at the ports and are proved so
against the RTL before them (``make check-merge-equiv check-counts-equiv``, both in
``make own-checks``). ``scripts/merge_equiv.sh`` matches the merge unit's registers and ports by
name and proves each stage's logic equal to the chained network of commit ``631c914``
(7,585 equivalences, about 30 s); CI runs it. ``scripts/counts_equiv.sh`` proves today's
partition with the registered fill-count write sequentially equal, by k-induction, to today's
partition with the count arrays of ``631c914`` (up to 30 minutes). Each fails on its bad case
in ``tests/cases/`` (commands in the scripts' headers).

Gate level and own checks
-------------------------

``signoff``'s gate-level check runs every bench run on the synthesized netlist and on the
final netlist, from random starts and from all ones. It passes on the routed partition
(``part_route_2``). The project's own checks (``make own-checks``) cover what the sign-off
command does not measure, and each was seen to fail on a bad input in ``tests/cases/``:

====================== ============================================================ ==================
Check                  What it does                                                 Partition result
====================== ============================================================ ==================
``check-scan-part``    shifts a pattern through each chain of the final netlist and  4 x 1,782, pass
                       checks length, inversion and every flop against the chain
                       description
``check-scan-top``     the same through the top's 36 chains, 32 of them through the  see the top's run
                       partitions' netlists
``check-bist``         BIST launched from the TAP on the top and partition netlists  see the top's run
                       (Verilator), all 96 macros passing within 20,000 cycles
``check-xprop``        four-state run in Icarus, no control output unknown after    pass (RTL)
                       reset
``check-layout-part``  utilization, insertion delay and skew per corner against     0.506, 309-408 ps,
                       ``flow/layout_limits.tcl``                                   skew 98.6 ps (slow)
``check-vt-part``      SLVT share of the cells, at most 35%                         25.0%
====================== ============================================================ ==================

On the final top of run ``top_route_2`` with the routed partition's final netlist (eight
copies), ``make own-checks`` gave:

- ``check-chains``: 36 chains, 64,885 of 64,885 scan flip-flops described, lengths 1,782 to
  1,966; the top's four end in lockup latches that the flow's repair resized to DLLx2 and
  DLLx3 (the partition's to DLLx2), where the plan names DLLx1.
- ``check-scan-top``: all 36 chains shift clean (7,882 shift cycles), pass.
- ``check-bist``: BIST started from the TAP at ``clk`` cycle 3,612; all 96 macros pass, every
  done bit set 5,200 cycles later (limit 20,000), pass.
- ``check-xprop``: no control output unknown after reset, pass (RTL).
- ``check-vt-top``: SLVT 4.7% of 46,190 cells, pass.
- ``check-layout-top`` at the slow corner: utilization 13.7% of the core outside the
  partitions and insertion at most 961.5 ps pass; skew at the top's registers is 141.0 ps
  (limit 115) and ``u_part3``'s registers sit 53.4 ps ahead of the top's mean (limit 50), so
  the check fails and stops before the typical corner.

The test program's chain and BIST descriptions, checked on ``part_route_2`` with ``top_route_3`` and ``top_route_2``, are in :doc:`test_program`.

The layout limits other than the SLVT share are ours: utilization within 5 points of the
planned 50%, insertion at most 500 ps in the partition, and a skew of at most 115 ps, half of
the 230 ps that the stage budget leaves for wire and skew. The partition bench's optional ``+wide_n`` run
sends N field values outside 1 to 8 to the partition. The partition's ports define N only from
1 to 8 (the top clamps the field), so the run is a probe outside the specification and is not in
the run list; the partition does not clamp N there.
