top_route_2: top detailed route, finish, GDS and sign-off
=========================================================

The globally routed top of ``top_route_1`` (``build/tns_top/5_1_grt.odb``, eight copies of the
``part_route_2`` partition) was routed in detail on eight threads, finished (fill, supply
connections, bump feed points, extraction) and streamed to GDS with the partition's layout
merged in. It then had the sign-off command's full set of checks, in two runs: every check
but drc in one, drc in a run of its own.

Detailed route
--------------

The first attempt (``top_route_1``) had been stopped at 80% of its first iteration. This one
ran without the maze log that the router had been asked to write, and converged:

========= ========== ==========
Iteration Violations Time (min)
========= ========== ==========
0         17,141     40.5
1         2,516      59.1
2         1,749      33.6
3         42         18.4
4 to 6    1, 1, 0    4.8
========= ========== ==========

Total 9,646 s (2 h 41 min), 27.8 GB peak, 700,973 um of wire and 557,752 vias. The first
iteration's markers were mostly M2 end-of-line keep-outs (6,261), recheck markers on M2 and
M3 and shorts on M2 (1,181), where the top's cells sit densely in the lower half of the spine
(the picture of ``top_route_1``). The memory that the first attempt showed (26 GB) is the
router's own working set here as well: the partition's detailed route peaked at 23.6 GB.

Finish
------

Fill and decap, ``global_connect``, the final database and DEF, and the bump feed points for
sign-off: bumps at 50 um for each rail, VSS offset by half a pitch, three points on each M9
strap under a bump's 16 um pad, 798 points for VDD and 798 for VSS. They are pasted from
``build/tns_top/power_sources.toml`` into ``signoff/tns_top.toml`` under ``[power]``.

The flow's own extracted timing (``constraints/tns_top/flow.sdc``, which leaves ``scan_en``
free, so that its worst setup paths are the ``scan_en`` fan-out that every sign-off mode holds
by case analysis): setup -688.3 ps slow and -216.5 ps fast, hold -40.1 ps slow and -47.3 ps
fast. The hold misses are register to register inside the spine nodes
(``u_node3.g_side[1].u_queue.credit_back`` to ``head[69]``, -47.3 ps fast): global route
estimates had shown -4.6 ps.

Electrical: 102 pins over the 320 ps slew limit in the flow's report, the worst 1,107 ps. They
are the 48 output buffers of ``out_data[127:80]``, which hold constant 0, all driven by one
TIELO cell across the spine (``_66080_``), and their neighbours. The flow gives each constant
port no tie cell of its own; ``repair_tie_fanout`` in the floorplan stage is the fix for the
next layout run.

Cells 46,190 (7,044.3 um2), 8,010 flip-flops, 88 clock gates, SLVT 4.7% of cells (LVT 30.5%,
RVT 64.8%).

Sign-off
--------

``signoff run signoff/tns_top.toml`` with every check but drc (``--record``), then drc in a run
of its own. The first run ended ``SIGNOFF FAIL``: 23 checks pass (lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing,
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, goals), and macros, slack,
clocks, electrical and levels fail (ir then failed in the second run below); antenna, frozen, rebuilt and faults have nothing to judge.
The pending rows of the unrouted top were taken out before the run, and the rows for what
failed were written after it with its figures.

Setup and hold by mode and corner, in ps (sign-off, extracted; the partitions by their
Liberty views):

========= ======== ======== ======== ======== ======== ========
Mode      Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
========= ======== ======== ======== ======== ======== ========
func      -120.2   +72.2    +159.9   -40.1    -42.0    -47.3
capture   -120.2   +72.2    +159.9   -40.1    -42.0    -47.3
bist      -120.2   +72.2    +159.9   -40.1    -42.0    -47.3
tap       -120.2   +72.2    +159.9   -40.1    -42.0    -47.3
shift     +158.2   +305.8   +400.3   -40.1    -42.0    -47.3
========= ======== ======== ======== ======== ======== ========

Setup misses at 55 endpoints, -1.53 ns in all, all at the enable of ``u_ingress.u_beat_gate``
(excerpt in ``top_route_2_excerpts.txt``). The enable is computed in 0.84 ns of logic from the
``u_ingress.beat`` registers, which that gate itself clocks, and the gate's clock pin is
reached 258 ps before them at SS (0.628 ns against 0.886 ns), since the gated branch below it
has three buffer levels. The remedy lies in the tree script (the gate clocked later, its
branch shallower) or in a shorter enable path; on placement parasitics the worst path here
had come from ``u_ingress.beat_valid`` through ten delay buffers that the tree put into node
0's register branch. Hold misses are in the spine nodes' queues,
261 endpoints at FF (-2.55 ns in all): 122 are scan-in pins of the queue registers (worst
-47.3 ps, shift paths) and 139 functional inputs, the worst ``credit_back`` into the credit
counters (-37.6 ps); at SS 25 of the 28 are scan-in pins. Global route estimates had shown
-4.6 ps. Output hold is -7.8 ps at
FF on 37 of the ``out_data`` ports.

Clocks: clock-pin slew at typical is 114.9 ps on 100 pins in ``func`` (``u_dispatch``) and
153.4 ps on 134 pins with ``tck`` running (``u_tap``), against 60 ps; 352 of the 701 port
registers at SS (the ingress registers behind ``u_beat_gate``) are up to 71.2 ps from the
mean arrival, against 50 ps. Latency at the registers is 876 ps at SS (mean), skew 185 ps.

Power is 8.6 mW for the top's own cells (clock 2.9 mW), and IR drop 0.28% (1.9 mV) with the
798 + 798 bump feed points, against 1.8%. In that run the partitions added no power: sign-off
takes a hardened block's power from its own run, which it did not find. A second run of
power and ir (``--only power,ir``) with the partition's 83.5 mW added to each copy
(``macro_mw.tns_part``, now in ``signoff/tns_top.toml``) gave 676.6 mW and an IR drop of
3.12% on VDD (21.8 mV, at ``u_part7``) and 2.95% on VSS (20.6 mV, at ``u_part0``), against
1.8%: the partitions draw their current through the top's M7 straps, 0.288 um wide at a
10.8 um pitch, onto their M6 supply pins. ``runs/signoff.csv`` still holds the first run's
8.6 mW, which leaves the partitions out.

LVS: every pin and port on its database net in the GDS. Routing: the router's checker finds
no marker, and no open or short. Gate-level runs, equivalence and the RTL match pass on the
final netlist with the partitions' netlists.

macros failed because the top had been floorplanned with an abstract of the routed partition
whose obstructions reach 160.211 x 238.733 um, while ``build/tns_part/tns_part.lef`` then held
one with 159.300 x 238.728 um; the pins were the same. In the next session the views were
written again from one script for both levels (``flow/common/views.tcl``, ``make
views-part``): the abstract written from the routed partition has the 160.211 um
obstructions, and ``macros`` then passed in a run of its own (``--only macros``,
build/signoff/tns_top_macros: ``lef/tns_part`` 0 differences). Which run had written the
159.300 um file was not found out. levels fails because the partition's own full
runs were written to another folder; they ended with slack, clocks, electrical and ir open, so
the check would fail on them too.

DRC, first attempt: the deck split the top's GDS into 745 windows and ran 165 of them in 50
minutes on nine cores before it was stopped to free the cores for flat timing and the own
checks. DRC, in a run of its own in the next session (``--only drc``, build/signoff/tns_top_drc,
8 cores beside a partition route): PASS on the 745 windows that sign-off draws from the
die's 3,724 (the larger of 36 and a fifth), 258 rules run, no marker in a rule that sign-off
judges; 294,029 markers lie in 17 rules that stock blocks break too and are not judged
(among them V7.M8.AUX.2 at the M7 to M8 supply vias, which the first attempt's raw markers
had shown). GDS against the database: no wire, via, pin or cell missing or different. The run
took 7,984 s (2 h 13 min), the first 12 minutes of it preparation.

Own checks on the final netlists
--------------------------------

``make own-checks`` on this database with the partition's final database (``part_route_2``):
the chain description lists 36 chains and all 64,885 scan flip-flops (``check-chains``); the
scan shift run passes through all 36 chains in 7,882 shift cycles (``check-scan-top``); BIST
launched from the TAP sets every done bit 5,200 cycles after its start with all 96 macros
passing (``check-bist``); no control output is unknown after reset (``check-xprop``, RTL);
SLVT is 4.7% of the top's cells (``check-vt-top``). ``check-layout-top`` fails at the slow
corner: skew at the top's registers is 141.0 ps (limit 115) and ``u_part3``'s registers sit
53.4 ps ahead of the top's mean (limit 50), with insertion at most 961.5 ps (limit 1,000). The
chain description shows the lockup latches resized by the flow's repair: DLLx2 and DLLx3 at
the top, DLLx2 in the partition, where the plan names DLLx1.

Views for chip integration
--------------------------

``make views-top``: the abstract and a timing model at each corner, each in a session with
its own corner and the partition's model of that corner. The clock tree path from ``clk`` is
491 to 1,010 ps at SS, and outputs change 946 to 1,108 ps after the clock edge at SS (596 to
722 ps at FF). The partition's check of three models against each other, run on these, flags
only ``rst_n``, which has a setup arc and no hold arc because the constraints bound it as an
asynchronous input.

Flat timing
-----------

``scripts/flat_timing.sh`` on the final netlists: the top's with its extracted parasitics and
eight copies of the partition's (``part_route_2``) with theirs, in OpenSTA, one session for each
mode and corner. Slack in ps, total negative slack in ns; the worst hold is split by where the
path starts and ends (``part-part`` inside a partition, ``part-top`` across its edge)::

  mode     corner  setup_wns   setup_tns_ns failing  hold_wns  hold_tns_ns failing  worst hold by kind
  func     slow      -313.6       -3932.8   30511     -73.1        -68.0    5820  part-part -73.1, top-top -40.1, part-top -35.3
  capture  slow      -313.6       -3932.8   30511     -73.1        -68.0    5820  part-part -73.1, top-top -40.1, part-top -35.3
  bist     slow      -313.6       -3932.8   30511     -73.1        -68.0    5820  part-part -73.1, top-top -40.1, part-top -35.3
  tap      slow      -313.6       -3932.8   30511     -73.1        -68.0    5820  part-part -73.1, top-top -40.1, part-top -35.3
  shift    slow       158.2           0.0       0     -18.3         -0.8      81  part-part -18.3, top-top -4.6
  func     fast        98.3           0.0       0     -61.7       -163.9   13261  part-part -61.7, part-top -48.4, top-top -47.3
  capture  fast        98.3           0.0       0     -61.7       -163.9   13261  part-part -61.7, part-top -48.4, top-top -47.3
  bist     fast        98.3           0.0       0     -61.7       -163.9   13262  part-part -61.7, part-top -48.4, top-top -47.3
  tap      fast        98.3           0.0       0     -61.7       -163.9   13262  part-part -61.7, part-top -48.4, top-top -47.3
  shift    fast       400.3           0.0       0     -37.6         -2.3      98  top-top -37.6, part-part -29.8

A session took 5 minutes in ``shift`` and 20 to 30 minutes in the other modes with up to 17 GB,
so no more than two ran side by side. Sessions that the kernel stopped for memory (four) or
that were stopped by hand (to keep two side by side, or to land) were run again or are
listed here as not run.
Tap at fast ran in the next session (build/tns_top/flat7, 40 minutes beside other jobs; a first
start beside a detailed route was stopped by the kernel for memory).

The kinds are read from the 1,000 worst failing paths of each check. At setup those all lie
inside the partitions (-313.6 ps, as in the partition's own sign-off), so the top's own miss
at ``u_beat_gate`` (-120.2 ps in sign-off) is among the failing endpoints but not listed.
Hold misses inside the partitions (-73.1 ps slow, -61.7 ps fast) are the partition's
unrepaired hold, which its own sign-off with port budgets reads as -94.2 and -69.9 ps at the
ports; across the partition edge the worst is -48.4 ps at the fast corner.
