Heliotrope-TNS specification
============================

Heliotrope-TNS is the grouped top-N selector of a query offload processor. For
every group of a query it keeps the N best rows seen since the last flush, and
when a configuration packet arrives it sends each non-empty group's list to the
result DMA. The block runs at 1.0 GHz in ASAP7 and is built as eight copies of
one hardened partition (``tns_part``) around a top level (``tns_top``). The
ports, bit layouts and cycle behaviour are in :doc:`interface`; this document
explains how the design meets them and derives its sizes and margins.

Levels
------

========================= ==========================================================
Item                      Value
========================= ==========================================================
Levels                    ``tns_part`` (hardened, eight instances), ``tns_top``
Instances                 ``u_part0`` to ``u_part7``; 0 to 3 in the west column from
                          the south, 4 to 7 in the east column from the south
Clocks                    ``clk`` (1.0 ns), ``tck`` (20 ns, top only)
Resets                    ``rst_n`` (core), ``trst_n`` (TAP)
Modes, top                ``func``, ``shift``, ``capture``, ``bist``, ``tap``
Modes, partition          ``func``, ``shift``, ``capture``, ``bist``
Macros per partition      8 ``fakeram_256x64`` (banks), 4 ``fakeram_256x128`` (retained list)
``NETWORK_WIDTH``         8
========================= ==========================================================

Top data path
-------------

Rows come in on a 512-bit stream of four lanes. The ingress at the south edge
holds up to two beats (a beat register and a skid register), so ``in_ready``
comes from a register and one beat a cycle is still sustained. It decodes each
lane and maps the group to a partition and a slot by the hash in
:doc:`interface`.

The hash lies between the ``in_data`` pins and the ingress registers, so it must
fit the 450 ps input budget together with the wire from the pins. Left to
synthesis, its multiply became a ripple chain of twelve cells, which missed
setup at the slow corner by 78 ps in the routed top (an estimate, because the
top's sign-off rests on the SRAM macros' typical-only timing views). We
therefore write it as a carry-save row and a three-level prefix adder
(``tns_group_hash``), in which each output bit is an xor of group bits with one
carry last. After synthesis, timed at the slow corner without wires, its worst
path from a group pin to a beat register takes 286 ps through eight cells (two
of them buffers), against 359 ps through twelve before. The proof in
``scripts/ingress_equiv.sh`` shows that the ingress is otherwise unchanged.

The dispatcher keeps one credit counter per partition queue. It passes a beat
on, in lane order, as far as the next configuration packet, once every queue
that those lanes target has room for all of their rows. A configuration packet
takes one entry in all eight queues and is passed on only when the previous
flush has ended, that is, when the egress has had its end-of-flush record taken.
Lanes behind it wait. This keeps two queries apart even when one beat carries
two packets.

Lanes travel north on a lane bus that is registered at the south end and once
more at mid-spine. Nodes 0 and 1 take the lanes from the south register, nodes 2
and 3 from the mid-spine register, and credits come back the same way. Each of
the four spine nodes sits beside one east-west pair of partitions and holds
their two request queues. A queue takes up to four writes and one read a cycle,
and its output register drives the partition's request ports.

Results travel north on a chain through the four nodes to the egress. A node
keeps two result entries for each of its partitions and merges them with the
chain from the south by a round-robin arbiter. The arbiter holds a grant until
``res_last``, so a group's records stay together. A partition's flush-done
entry is an ordinary entry of that stream, so it can never pass a record. The
egress inverts the hash, builds the result record and, after the eighth
flush-done entry, sends the end-of-flush record.

Partition data path
-------------------

A request enters a six-entry request buffer behind the input register. The
append unit keeps a fill count (0 to 8) for each of the 256 slots and writes a
row into bank number ``fill`` at address ``slot``. The key is stored with its
bits inverted when the direction is descending, so the network always sorts
ascending on the 65-bit value {invalid, sort key, row ID}. Invalid records sort
last, and equal keys are ordered by row ID.

The eighth row fills the buffer and puts the slot on the pending-merge list
(eight entries). A merge issues from that list when the scoreboard allows it.
In the issue cycle all eight banks are read at the slot, so no row is appended
then, which gives eight rows in nine cycles. A full slot takes no row until its
merge has issued. Its ninth row waits at the head of the request buffer, and
rows of other groups behind it wait too.

The merge pipeline carries eight records with the slot, N, direction and a
flush flag beside them, so new settings never reach a merge in flight.
Each stage from M2 to M6 does its two layers at one compare depth, because the
records fall into groups of four whose six comparisons are all made from the
stage register, with the first layer's swaps picking the second layer's and
every output a 4:1 selection of the group's inputs.

========= ===================================================================== =========
Stage     Work                                                                  Layers
========= ===================================================================== =========
M0        issue from the pending-merge list, read the 8 banks and the fill count
M1        bank data (218 ps access) into the capture register
M2        sort of the eight new records                                         1, 2
M3        sort; read the 4 retained macros and the retained count               3, 4
M4        sort; retained data into its capture register                         5, 6
M5        better of new record *i* and retained record 7-*i*; half-cleaner 4    7, 8
M6        half-cleaners at distances 2 and 1                                    9, 10
M7        truncate to N, new retained count, write data register
M8        retained macros written, retained count updated
========= ===================================================================== =========

The retained macros have one port, read at M3 and written at M8. A merge
therefore never issues five cycles after another, and a second merge of the same
slot issues at least six cycles after the first, so that it reads what the first
wrote. Refilling a buffer takes nine cycles, so a single hot group is never held
up by this rule. When many buffers fill together, merges issue every second
cycle and up to five are in flight, which is why the scoreboard has five
entries.

A flush entry at the head of the request buffer waits until the pending-merge
list and the scoreboard are empty. Every ordinary merge has then written its
list and updated its retained count, so the walk cannot miss a group whose merge
was in flight. The walk takes the slots whose fill or retained count is not zero,
one at a time, and merges each with its partial buffer, with the flush flag set
and both counts cleared. A flush merge is not written back. Its list waits in the
M7 register and leaves one record a cycle through the result port. The next
flush merge issues only when that list has left, so the pipeline never stalls
with an SRAM read outstanding. After the last group the partition sends its
flush-done entry, loads the new N and direction and takes rows again.

The fill-count array is written one cycle after the append or merge issue that
changes it. The slot and the new count wait in a register, and the array's
clock gates are enabled from that register rather than from the append
decision, which is the longest path in the partition. Until the write lands,
the register is forwarded to every reader of the count: the append decision of
the next row, the fill count read when a flush merge issues, and the occupied
vector that the flush walk searches. Every reader therefore sees the count that
an immediate write would have given, and the ports behave as before, cycle for
cycle. For example, when the eighth row of a slot is appended in one cycle and
its merge issues in the next, a ninth row of that slot sees a count of 8 from
the register in the issue cycle and a count of 0 in the cycle after, so it goes
to bank 0. A reset or the clear at the end of BIST drops the write in flight
together with the array's contents. ``scripts/counts_equiv.sh`` proves the
registered version equivalent to the immediate one at the boundary of the
count and append logic.

Clocks and resets
-----------------

======== ====== ========================================= ===========================
Clock    Period Modes                                     Source
======== ====== ========================================= ===========================
``clk``  1.0 ns ``func``, ``capture``, ``bist``, ``tap``  south edge, spine centre line
``clk``  10 ns  ``shift``                                 same pin
``tck``  20 ns  ``bist``, ``tap``                         south edge, asynchronous
======== ====== ========================================= ===========================

In ``func`` the TAP is idle and ``tck`` is not defined. In ``shift`` and
``capture`` the TAP is held in reset.

``rst_n`` is asserted asynchronously into a two-stage reset synchronizer at the
south edge. Its output runs through a short synchronous pipeline, registered once
at each node and once inside each partition. The ingress leaves reset last, so
``in_ready`` rises only when every queue and partition behind it is ready. From
``rst_n`` rising, the synchronizer takes two cycles and the pipeline to the
partitions three more, so eight cycles is a safe minimum low time and also bounds
the time until ``in_ready`` is high. In test mode the synchronizer is bypassed, so
scan capture controls the reset directly.

There are two crossings between ``clk`` and ``tck``, both in the BIST path.

* Start. BIST_CTRL's update sends a pulse one ``tck`` period (20 clock cycles)
  wide. A two-stage synchronizer and an edge register, none of them reset, turn
  its rising edge into one ``bist_start`` pulse. Because nothing on the ``clk``
  side is reset, neither ``rst_n`` nor ``trst_n`` alone can make an edge.
* Status. Each partition's done bit is synchronized into ``tck``. BIST_STATUS
  captures a partition's fail bits only where its synchronized done bit is set.
  The fail bits are stable by then, so they cross as qualified data.

Every exception in the constraints covers one of these crossings or an
asynchronous reset, and has its reason written beside it.

Test logic
----------

Every flip-flop outside the TAP and the reset synchronizer is a scan flip-flop
with a synchronous reset, because ASAP7's scan flip-flops have no asynchronous
reset. Clock gates (``tns_clock_gate``, the kit's ICG with its test enable on
``scan_en``) gate the merge stages, the queues, the count arrays and the BIST
engine. The macro wrappers hold their chip enable off while ``test_mode`` and
``scan_en`` are both high, so shifting never writes a macro.

Chains are stitched after global placement by our own script, in order of
location: four per partition and four at the top, within 5% of each other at
each level, none over 2,000 flip-flops. A lockup latch (``DLLx1``) ends every
chain before it leaves its clock tree, which covers the partition-to-top
crossings.

The TAP has a 4-bit instruction register and the registers listed in
:doc:`interface`. Each partition's BIST engine runs March C- (ten operations a
word) on its twelve macros in parallel, first with a solid and then with a
checkerboard background, through the multiplexer in each macro wrapper. That is
2 x 10 x 256 = 5,120 operations, about 5,200 cycles with the pipeline, against
the limit of 20,000. Read data is compared in the capture registers of M1
(banks) and M4 (retained list), so the BIST multiplexer sits before the macro
and does not lengthen the 218 ps access path.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 3:2 rectangle with its long edge vertical. All of its pins are
on the west edge, on M4 and M6, facing the top's spine. Utilization counts
standard cells (logic, buffers and clock tree, without tap, fill and decap)
plus macros over the core area. The macros take 11,236 um2 (8 x 16.72 x 42 plus
4 x 16.72 x 84).

========================== =========== ===================================================
Region, west to east       Width (um)  Contents
========================== =========== ===================================================
Port strip                 about 20    request buffer, result port, count arrays, pending list
Bank column A              16.7        banks 0-3, mirrored so that pins face east
Street 1                   about 30    bank wrappers, M1 capture, sort stages M2-M4, BIST
Bank column B              16.7        banks 4-7, pins west
Channel                    at most 12  plain
Retained column C          16.7        retained macros 0-1, mirrored, pins east
Street 2                   about 25    retained wrappers, retained capture, stages M5-M8
Retained column D          16.7        retained macros 2-3, pins west
========================== =========== ===================================================

Bands of about 24 um above and below the columns carry logic and the routes
around them. The sorted records cross bank column B on M5 and M6, which the
macros leave free. The partition routes on M1 to M6 and leaves at least one M6
track in three free for the top's buses. Its own M6 wires take four tracks of
every seven, and the spacing around its M6 straps (0.288 um every 5.4 um) costs
about one more in fourteen, so about 36% of the tracks stay free. The abstract
shows its M6 shapes as drawn and obstructs each lower layer whole, so the top
sees the free tracks and nothing below them. Its supply pins are its M6 straps. The die may
not exceed 39,000 um2, so the outline shrinks to that size when 50% would need
more.

The west-edge pins are placed in groups, south to north: the scan inputs with
``scan_en`` and ``test_mode``, the request port, ``clk`` and ``rst_n``, the
result port, then the BIST port with the scan outputs. Each bus keeps its bit
order, so the node's registers across the spine see the same order.

The clock tree is built from leaves of at most 20 registers within 30 um. A
clock gate with more than 100 registers is copied once for every 40 of them and
each copy placed among its own registers, so a gated branch never spans a street.
The macros hang on buffers of their own, fed from the register tree at about the
registers' mean arrival. Each chain's lockup latch sits on the leaf of the chain's
last flop, and the chains are stitched again after the tree in clock-leaf order,
so most shift paths join flops with the same clock arrival. The tree is held to
these figures:

=============================================== ============ =====================
Figure                                          Target       Checked by
=============================================== ============ =====================
Register clock arrival, every corner            500 ps       own layout figures
Spread of the registers' arrivals               115 ps       own layout figures
Clock-pin slew at the typical corner            60 ps        sign-off (clocks)
Port registers against the mean arrival         50 ps        sign-off (clocks)
=============================================== ============ =====================

The spread target keeps well inside the 277 ps that the stage budget leaves for wire and skew.

Top
~~~

The die holds two columns of four partitions with a spine of about 48 um between
them. The west column uses the partition mirrored (MY), so every partition's pins
face the spine. Channels between partitions are at most 12 um. Rows enter at the
spine's south end and results leave at its north end, so data only flows north.
The top routes signals up to M7 and has its supply on M8 and M9, tied down to
the partitions' M6 straps.

``clk`` enters at the south edge on the spine's centre line. The top's tree runs
a trunk up the spine with a tap at each node, which drives the node's flip-flops
and the clock pins of its two partitions, balanced against the latency in the
partition's timing view.

Power and IR drop
-----------------

BIST power bounds both workloads for the macros: 96 active macros at 3 mW
(256x64) and 5 mW (256x128) give 352 mW, 44 mW a partition. The sign-off power
run adds this to every macro instance on top of the functional workload's logic
power. Static drop scales with current, so 3% per rail at 1.25 times that power
is 2.4% at that power. The partition gets 0.6% and the top 1.8%, because their
drops add. The top is fed from one array of bumps at 50 um pitch on M9, which
VDD and VSS share in a checkerboard, so every bump is 50 um from its nearest
neighbour.

Sizes and margins
-----------------

Stage budget at the slow corner (SS, 0.63 V, 100 C):

====================================== ========
Item                                   ps
====================================== ========
Period                                 1,000
Setup uncertainty                      30
Scan flip-flop clock-to-output         about 105
Setup                                  about 35
5% derate on about 600 ps of path      about 30
Left for logic and wire                about 800
One compare depth and a 4:1 selection  about 523
Left for wire and skew                 about 277
====================================== ========

The logic of a sort or merge stage is the path from a record bit in the stage
register to a record bit of the next one. A register bit feeds three comparators
and two selections (about 40 ps of buffering). The 65-bit compare is a prefix
tree over slices of 2, 4, 8, 16 and 32 bits behind the invalid bit (about
270 ps). The first layer's swaps then pick each second-layer swap from the four
cross comparisons (about 95 ps), every swap drives 130 select inputs through two
buffer levels (about 50 ps), and each output bit is a 4:1 selection in two gates
(about 35 ps). The figures are those of the worst M5 to M6 path in the
synthesized netlist below, taken without the derate. The worst stage is M3 to M4,
32.7 ps slower at synthesis, and the table takes its 523 ps. The levels of the tree are
marked to be kept, because synthesis meets its own delay target with room to
spare here and would otherwise rebuild the compare as a ripple chain.

Synthesis was measured at both versions of the merge unit. Run ``part_synth_1``
has the two layers of a stage chained, and run ``part_synth_2`` the groups of
four described above, with the rest of the partition the same. Both were
built by ``make synth-part`` and timed by ``scripts/merge_stage_timing.tcl`` at
the slow corner with ideal clocks and no parasitics, in the flow's constraints.
Levels count the cells between the two registers.

============ ============== ====== ============== ======
Stage path   part_synth_1   Levels part_synth_2   Levels
             slack (ps)            slack (ps)
============ ============== ====== ============== ======
M1 to M2     209.8          21     382.0          21
M2 to M3     208.3          20     387.8          18
M3 to M4     211.5          22     358.2          21
M4 to M5     212.4          22     382.5          21
M5 to M6     217.8          23     390.9          21
M6 to M7     427.3          12     439.2          12
============ ============== ====== ============== ======

The new network costs 5,149 cells and 460 um2 at synthesis (56,719 cells and
6,677.9 um2 of cells in ``part_synth_2`` against 51,570 and 6,217.8 um2), with
the same 7,128 flip-flops. These slacks leave out wire and clock skew, so they
show the room gained and are not a layout result.

Each partition port is given 0.60 ns outside the partition on each side. A
partition input is registered within a few cells of its pin, so it has about
0.33 ns inside after setup and uncertainty. The node drives it from a register
about 30 um away across the spine's edge, which needs far less than the 0.60 ns.

Flip-flops must fit four chains of at most 2,000 at each level. The tables give the plan's
count; the first syntheses (runs ``part_synth_1`` and ``top_synth_1``) measured 7,128 scan
flip-flops in the partition and 7,862 at the top, where queue pointers, credit counters and the
nodes' BIST status registers add about 200 to the plan.

==================================================== ========== =========
Partition register                                   Bits       Count
==================================================== ========== =========
Fill and retained counts                             2 x 256 x 4 2,048
Merge pipeline M1 to M7 (eight 65-bit records each,  65 x 8 x 8 4,160
M4 holding new and retained records)
Request input register and buffer                    79 + 6 x 73 517
Pending list, scoreboard, settings, result port,                 about 350
credits, BIST engine, stage side bands
Total                                                           about 7,100
==================================================== ========== =========

================================================ ============== =========
Top register                                     Bits           Count
================================================ ============== =========
Ingress beat and skid registers                  2 x 4 x 77     616
Lane bus, south and mid-spine                    2 x 4 x 77     616
Request queues                                   8 x 8 x 73     4,672
Result entries                                   8 x 2 x 77     1,232
Result chain and egress                                         about 400
Credits, reset pipeline, BIST crossing                          about 150
Total                                                           about 7,700
================================================ ============== =========

The top's count leaves little room, which is why the result entries are two per
partition rather than four (second review case 6). Two entries over a credit
loop of about four cycles allow a partition half a record a cycle, which slows
only the tail of a flush in which one partition is still reporting. The request
queue depth is set by the throughput run of the queue model
(``model/queue_model.py``) and the top testbench.

========================================== =========================== ===========
Budget                                     Plan                        Limit
========================================== =========================== ===========
Partition cells                            25,000                      50,000
Top cells                                  17,000                      34,000
Partition throughput                       8 rows in 9 cycles          888 a kcycle
Unit throughput, groups spread evenly      4 rows a cycle              3,960 a kcycle
Merge latency                              8 cycles                    15
BIST                                       about 5,200 cycles          20,000
SLVT share                                                             35% of cells
========================================== =========================== ===========

Measured area
~~~~~~~~~~~~~

The routed partition (run ``part_route_2``) has 58,321 cells in 7,776 um2, with the clock
tree and buffers but without taps, fill and decap. With the 11,236 um2 of macros that is
19,012 um2, so 50% utilization asks for a core of 38,024 um2, or 159.2 x 238.8 um as a 3:2
rectangle, and a die of 161.4 x 241.0 um with the 1.08 um margins. The implemented core is
158.22 x 237.33 um (die 160.38 x 239.49 um), which puts utilization at 50.6%.

The top's die, 373.25 x 976.32 um, is set by the eight partitions, the 48 um spine and the
channels. In the final database (run ``top_route_2``) its own 46,190 cells take 7,044 um2 of
cell area, without taps, fill and decap, 13.7% of the 51,323 um2 of core outside the
partitions; at 50% they alone would need 14,088 um2, a strip 14.4 um wide over the die's
height, so the spine's width comes from its routing and not from its cells.
