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
hot_group          one slot at full rate, 889 rows per thousand cycles
delayed_merge      ninth and later rows of a full buffer wait behind another merge
latency            first record 11 cycles after the flush request, merge latency 8
layer_case         the review's layer-count case and its descending and N = 8 variants
flush_in_flight    a flush 0 to 12 cycles after a buffer fills reports the buffer's rows
many_groups_stall  many groups flushed with result credits withheld for long stretches
settings           N and direction changed at every flush while merges are in flight
bist               BIST on an idle partition, no credit while it runs, groups gone after
resets             reset in mid-traffic and mid-flush, random start, request right after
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

Coverage and mutants
--------------------

On the RTL, the top runs reach 100% of lines and 99.2% of branches, and the partition runs 100%
and 99.1%. The branches missed are the test-mode bypass of the reset synchronizer, which the
functional runs hold off, and the idle ``else`` of the BIST engine's start test in
``tns_part_bist.v``, which its clock gate makes unreachable.

``signoff``'s mutants check passes at both levels on its default draw (top 30 of 30 and 20 of
20, partition 29 of 30 and 19 of 20). Other draws passed with less margin (partition 27 of 30 and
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
============================================= ===============================================

Open
----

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
