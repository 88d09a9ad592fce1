Test program
============

The tester reaches Heliotrope-TNS in two ways. Full scan covers the logic: every flip-flop
outside the TAP and the reset synchronizers is a scan flip-flop on one of 36 chains, four in
each of the eight partitions and four in the top. Memory BIST covers the 96 macros: the March C-
engine in each partition tests its twelve macros in parallel, and the test program starts it
and reads its result through the 1149.1 TAP.

The figures on this page come from the final netlists of ``part_route_2`` (the partition of
record when the page was written; now ``part_fold_3``, whose chain description and scan shift
simulation were made again by the same scripts: 4 chains of 1,795 with a DLLx1 lockup each,
simulation passing, ``runs/part_fold_3.rst``; the BIST figures were not made again on it;
``build/tns_part/6_final.odb`` and ``6_final.v``) and of the top candidate
(``top_route_3``, ``build/tns_top_r3/6_final.odb`` and ``6_final.v``), with the commands listed
under `Runs`_. The top of record (``top_route_2``) gives the same chains and BIST result, as shown
there.

Scan
----

Chains
~~~~~~

Chains are stitched after placement and ordered by location. Every flip-flop on a chain is an
``SDFHx1``, whose only output is QN, so a chain inverts once at every flip-flop. Every chain
ends in a lockup latch (``DLLx``, open while ``clk`` is low), so ``scan_out`` changes after the
falling edge of ``clk`` and holds until the next falling edge. The top's chains 0 to 31 are the
partitions' own chains, reached through the top's ``scan_in`` and ``scan_out`` bits with no top
flip-flop in between. The latch adds no shift cycle, so a chain's length is its number of
flip-flops. A bit driven into a chain comes out that many shift cycles later, complemented where
the parity is 1 (an odd number of flip-flops).

========== ================= ================== ========== ===================================== ======
Chain      Input             Output             Flip-flops Lockup latch                          Parity
========== ================= ================== ========== ===================================== ======
0 to 3     ``scan_in[0:3]``  ``scan_out[0:3]``  1,782 each ``u_part0/scan_lockup_0`` to ``_3``   0
4 to 7     ``scan_in[4:7]``  ``scan_out[4:7]``  1,782 each ``u_part1/scan_lockup_0`` to ``_3``   0
8 to 11    ``scan_in[8:11]`` ``scan_out[8:11]`` 1,782 each ``u_part2/scan_lockup_0`` to ``_3``   0
12 to 15   ``[12:15]``       ``[12:15]``        1,782 each ``u_part3/scan_lockup_0`` to ``_3``   0
16 to 19   ``[16:19]``       ``[16:19]``        1,782 each ``u_part4/scan_lockup_0`` to ``_3``   0
20 to 23   ``[20:23]``       ``[20:23]``        1,782 each ``u_part5/scan_lockup_0`` to ``_3``   0
24 to 27   ``[24:27]``       ``[24:27]``        1,782 each ``u_part6/scan_lockup_0`` to ``_3``   0
28 to 31   ``[28:31]``       ``[28:31]``        1,782 each ``u_part7/scan_lockup_0`` to ``_3``   0
32         ``scan_in[32]``   ``scan_out[32]``   1,965      ``scan_lockup_32``                    1
33         ``scan_in[33]``   ``scan_out[33]``   1,965      ``scan_lockup_33``                    1
34         ``scan_in[34]``   ``scan_out[34]``   1,965      ``scan_lockup_34``                    1
35         ``scan_in[35]``   ``scan_out[35]``   1,966      ``scan_lockup_35``                    0
========== ================= ================== ========== ===================================== ======

Top chain 4\ *p* + *j* is chain *j* of ``u_part``\ *p* (*j* from 0 to 3). The partition's
lockup latches are ``DLLx2`` in ``part_route_2`` and the top's are ``DLLx1`` in ``top_route_3``.
Every chain captures on the rising edge of ``clk`` at its first flip-flop and launches on the
falling edge at its lockup latch, and every element of every chain is clocked from the ``clk``
port with no inversion on the way. The 64,885 scan flip-flops are
all on a chain, and the longest chain sets the shift count of a pattern: 1,966 cycles to load,
or to unload while the next pattern loads.

Shift and capture
~~~~~~~~~~~~~~~~~

The mode files ``constraints/tns_top/shift.sdc`` and ``capture.sdc`` give the clock and the
held pins, and the chain description repeats them. ``rst_n`` is held high in both modes. Shifting
never depends on it, because every scan flip-flop resets synchronously and ``scan_en`` selects
the scan input. In capture, ``test_mode`` hands ``rst_n`` straight to the reset tree, so a
pattern that needs a reset can drive it low.

=========== ======== ======== =========== ============= ========= ===============================================
Mode        ``clk``  Rate     ``scan_en`` ``test_mode`` ``rst_n`` TAP pins
=========== ======== ======== =========== ============= ========= ===============================================
``shift``   10 ns    100 MHz  1           1             1         ``trst_n`` 0, ``tck`` 0, ``tms`` 1, ``tdi`` 0
``capture`` 1.0 ns   1 GHz    0           1             1         as in ``shift``
=========== ======== ======== =========== ============= ========= ===============================================

The partition has no TAP pins, and its own mode files hold ``scan_en`` and ``test_mode`` the
same way. With ``test_mode`` and ``scan_en`` both high the macros' chip enables are held low, so
shifting never writes a macro.

In each 10 ns shift cycle ``scan_in`` must be stable around the rising edge of ``clk``. Our
testbench drives it 1 ns after the falling edge. ``scan_out`` is valid from just after one
falling edge to the next, and is strobed 1 ns before the rising edge. For example, a 1 driven
into chain 32 in shift cycle 0 is seen at ``scan_out[32]`` as a 0 in cycle 1,965.

Chain description
~~~~~~~~~~~~~~~~~

``make check-chains`` traces every chain through the final database with
``scripts/chain_description.py`` and writes ``$(CHECKS)/tns_part_chains.txt`` (the partition) and
``$(CHECKS)/tns_top_chains.txt`` (the top, which follows each partition chain through the
partition's file). The top's file has 64,966 lines, one for every cell in shift order with the
lockup latch where it stands:

================================================== ====================================================
Line                                               Contents
================================================== ====================================================
``mode shift clock clk period_ns 10 ...``          clock, period, rate and held pins of each mode
``chain 32 in scan_in[32] 0 flops 1965 ...``       ports, inversion before the first flip-flop, length,
                                                   lockup latch, parity, capture and launch edges
``32 0 NAME SDFHx1_ASAP7_75t_L QN 1 clk rise``     position, instance, cell, output pin, inversion to
                                                   the next element, clock and active edge
``32 lockup scan_lockup_32 DLLx1_... Q 0 clk low`` the lockup latch, open while ``clk`` is low
================================================== ====================================================

Flip-flops inside a partition are named ``u_partP/NAME`` in the top's file. The script fails when
a chain is broken, loops, misses its lockup latch, ends on another port, when a scan flip-flop is
on no chain, or when an element is clocked by anything but the modes' clock.

How the description is checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift_sim.sh`` simulates the final netlist with no delays (Icarus for the
partition, Verilator for the top with the partition built once as a hierarchical block). The
testbench takes everything from the description: the shift period and held pins, the length
and parity of each chain, the edge on which each chain's ``scan_in`` must be steady, and the
edge on which its ``scan_out`` may change. It shifts zeros, a single one to measure each
chain's length and parity, a ``0011`` pattern and a random pattern, and checks every bit at
every ``scan_out``. It fails a chain whose ``scan_out`` changes anywhere but at its launch edge.
Once the random pattern fills the chains, it reads every flip-flop of the level and compares
it with the value that the description's order and inversions predict. At the top, the
flip-flops inside the partitions cannot be read, so the bench's data script instead requires
each partition stretch of the top's file to be exactly a chain of the partition's file, which
the partition's own run checks flip-flop by flip-flop.

Memory BIST
-----------

TAP
~~~

The TAP has a 4-bit instruction register, which captures ``0001``. TDO changes on the falling
edge of ``tck``, is 0 outside Shift-DR and Shift-IR, and every register shifts least
significant bit first.

=============== ====== ======= =========================================
Instruction     Code   Length  Captures
=============== ====== ======= =========================================
IDCODE          0001   32      ``32'h17E5_1001``, selected after reset
BIST_CTRL       0100   1       0, and a 1 at Update-DR starts BIST
BIST_STATUS     0101   104     done and fail bits
BYPASS          1111   1       0
=============== ====== ======= =========================================

Sequence
~~~~~~~~

BIST runs with ``clk`` at 1.0 ns and ``tck`` at 20 ns (``constraints/tns_top/bist.sdc``),
``scan_en`` and ``test_mode`` at 0, no traffic (``in_valid`` 0, ``out_ready`` 1), and both
resets released after being held for twice their minimum (``rst_n`` 16 ns, ``trst_n`` 40 ns).
The vectors start in Test-Logic-Reset and take 1,289 ``tck`` periods (25.8 us):

=============== ========================================================================
Vectors         Step
=============== ========================================================================
1 to 6          five periods with TMS high, then Run-Test/Idle
7 to 43         read IDCODE, which must be ``17E51001``
44 to 53        load BIST_STATUS
54 to 162       read BIST_STATUS, all 104 bits 0 after reset
163 to 172      load BIST_CTRL
173 to 178      write 1 to BIST_CTRL, and BIST starts at the rising edge of vector 178,
                as Update-DR ends
179 to 188      load BIST_STATUS
189 to 1175     wait in Run-Test/Idle
1176 to 1284    read BIST_STATUS, captured at vector 1,178, which is the time-out
1285 to 1289    five periods with TMS high, back to Test-Logic-Reset
=============== ========================================================================

Every vector has an expected TDO, so the tester compares all 1,289 strobes, the IR capture
pattern and IDCODE included.

Status bits
~~~~~~~~~~~

Bit *p* of BIST_STATUS is the done bit of ``u_part``\ *p*, and bit 8 + 12\ *p* + *m* is the
fail bit of macro *m* of ``u_part``\ *p*. A fail bit reads 0 until its partition's done bit
is set.

============ ============================================ ===================
Macro *m*    Instance in the partition                    Macro
============ ============================================ ===================
0 to 7       ``g_bank[m].u_bank.u_macro`` (bank *m*)      ``fakeram_256x64``
8 to 11      ``g_retained[m-8].u_retained.u_macro``       ``fakeram_256x128``
============ ============================================ ===================

A passing part reads ``000000000000000000000000ff`` (104 bits in hex, bit 103 first): all eight
done bits set and no fail bit.

Cycle count and time-out
~~~~~~~~~~~~~~~~~~~~~~~~

A partition runs March C- over a solid and then a checkerboard background, 10 operations on
each of 256 words, which is 5,120 cycles. Eight more come from the start's two-flop synchronizer,
the node and partition input registers, the engine's two start cycles and two cycles to drain
the compare pipeline. BIST is therefore expected to end 5,128 ``clk`` cycles after the rising
``tck`` edge that starts it. The done bits then pass the node register and the TAP's
synchronizer, so BIST_STATUS shows them two to three ``tck`` periods later.

The time-out is the specification's limit of 20,000 ``clk`` cycles. The vectors capture
BIST_STATUS exactly 1,000 ``tck`` periods after the start, which is 20,000 cycles with ``clk``
at 1.0 GHz, so a part that reads as passing has met the limit. A part whose BIST has not
finished by then reads a done bit of 0. If ``clk`` runs slower on the tester, the wait must be
lengthened in proportion. ``clk`` must run at least twice as fast as ``tck``, because the start
crosses as a pulse one ``tck`` period wide.

A failing macro
~~~~~~~~~~~~~~~

When bank 2 of ``u_part5`` (``u_part5/g_bank[2].u_bank.u_macro``) has a faulty bit, bit 8 + 12
x 5 + 2 = 70 is set and BIST_STATUS reads ``000000004000000000000000ff``. The tester sees it as
a 1 at vector 1,249, where the passing part gives 0. All done bits are still set, because a
failing macro does not stop its partition's engine.

BIST description and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-bist-program`` runs ``scripts/bist_program.py`` on the final netlists and writes
three files to ``$(CHECKS)``. It takes the instruction codes, the IR capture value and the status
length from ``rtl/top/tns_tap.v``, the clocks and held pins from ``bist.sdc``, and the macro
instances from the partition's netlist. The bit map and the latency terms above are typed into
the script from :doc:`interface` and the BIST engine's RTL.

========================== ====================================================================
File                       Contents
========================== ====================================================================
``tns_top_bist.txt``       instructions, the sequence by vector number, all 104 status bits by
                           partition and macro instance, the expected cycle count, the time-out,
                           the passing status and the failing example
``tns_top_bist.vec``       the vectors of a passing part: clocks, held pins and resets, then one
                           line a ``tck`` period with TMS, TDI, expected TDO, the TAP state after
                           the edge and a note (``start``, ``BIST_STATUS[70]``)
``tns_top_bist_fail.vec``  the same vectors for the failing example
========================== ====================================================================

``scripts/bist_gate_sim.sh`` simulates the top and partition netlists in Verilator and runs
exactly those vectors: the testbench reads the file, applies its clocks, pins and resets, drives
TMS and TDI, and compares TDO at every vector. It also watches the eight partitions' done pins
and fails when BIST does not end at the description's expected cycle.

Runs
----

The figures come from ``make <check> NUM_CORES=2 CHECK_PART_DB=build/tns_part/6_final.odb
CHECK_TOP_DB=build/tns_top_r3/6_final.odb CHECKS=build/checks_r3``, one check at a time, and the
same with ``CHECK_TOP_DB=build/tns_top/6_final.odb CHECKS=build/checks_r2`` for the top of record.

======================= ================================================================================
Check                   Result on ``part_route_2`` with ``top_route_3``
======================= ================================================================================
``check-chains``        4 chains of 1,782 in the partition, and 36 chains at the top with 64,885 of
                        64,885 scan flip-flops described, lengths 1,782 to 1,966
``check-scan-part``     4 chains, 7,146 shift cycles, 0 mismatches and 0 changes off the launch edge,
                        all 7,128 flip-flops read as predicted, pass (11 min in Icarus)
``check-scan-top``      36 chains, 7,882 shift cycles, 0 mismatches and 0 changes off the launch edge,
                        7,861 top flip-flops read as predicted, 57,024 partition flip-flops match the
                        partition's description, pass (6 min to build, 1 min to run)
``check-bist``          1,289 vectors, 0 TDO mismatches, every partition done 5,128 cycles after the
                        start (expected 5,128), status captured 20,000 cycles after it, pass
``check-bist-fault``    bit 17 of word 90 stuck at 1 in ``u_part5/g_bank[2]``: 0 TDO mismatches against
                        ``tns_top_bist_fail.vec``, so bit 70 alone is set, pass
======================= ================================================================================

On the top of record (``top_route_2``) the chains are the same but for the top's lockup latches
(``DLLx2`` on chain 32 and ``DLLx3`` on 33 to 35), ``check-scan-top`` passes the same way, and
``check-bist`` gives the same description and vectors and passes in 5,128 cycles.
``check-scan-part`` and ``check-bist-fault`` were not repeated there, because the partition is the
same and the fault run exercises the partition's macros.

A second fault, in the retained-list macro ``u_part2/g_retained[3]``, was run outside make by
writing that example with ``scripts/bist_program.py --fail-example
'u_part2/g_retained[3].u_retained.u_macro'`` and running ``scripts/bist_gate_sim.sh`` with the two
stuck-bit models and ``--stuck`` on its vectors. It reads ``000000000000000800000000ff`` (bit 43)
as predicted, with 0 TDO mismatches.

Each check was also seen to fail on a bad input kept in ``tests/cases/``:

- ``make check-scan-damaged`` applies ``tests/cases/chains_damaged.awk`` to the partition's
  description: chain 1 given a rising launch edge, chain 2 one flip-flop short (its length and
  parity changed to match), chain 3 a falling capture edge. The simulation fails with chain 0
  clean, chain 1 changing off its described edge 1,809 times, chain 2 measured at 1,782 flip-flops
  and parity 0 against 1,781 and 1 (3,589 mismatches) and chain 3 measured at 1,783 (1,804
  mismatches). The target passes only when the simulation fails in exactly these ways.
- ``scripts/bist_gate_sim.sh --model tests/cases/fakeram_256x64_stuck_one.v --model
  tests/cases/fakeram_256x128_stuck_one.v --stuck 'u_part5/g_bank[2].u_bank.u_macro'`` with the
  passing vectors fails with one TDO mismatch at vector 1,249, reported as "status bit 70 (fail
  u_part5 g_bank[2].u_bank.u_macro) read wrong".

Not covered
~~~~~~~~~~~

- The simulations have no delays. They show connectivity, order, inversion and the order of
  events at the clock edges, not shift timing at 100 MHz, which the sign-off timing of the
  ``shift`` mode covers.
- No capture pattern is simulated, since the repository has no ATPG. The capture settings come
  from the mode file alone.
- A wrong ``test_mode`` or ``rst_n`` level or a wrong period in the shift settings would not fail
  the shift simulation, because shifting does not depend on them.
- The top's run cannot read flip-flops inside the partitions. It checks their order against the
  partition's description instead, which the partition's own run checks in simulation.
- Each fault run injects one stuck-at-1 bit into one macro model, and so checks one bit of the
  status map at a time.
- The mode files leave ``rst_n`` free in the scan modes, and the traffic pins and reset lengths
  free in ``bist``, so the scripts set them: ``rst_n`` high for scan, ``in_valid`` 0,
  ``out_ready`` 1, and twice each reset's minimum length.
- The expected cycle count assumes that no flush or merge is in flight when BIST starts, which
  the sequence ensures by running with no traffic.
