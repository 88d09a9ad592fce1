part_eco_4: the second ECO round, routed again from global route
================================================================

``part_eco_3`` missed setup by 50.1 ps at SS, and 95 of its 120 failing endpoints were launched
by the request buffer's three ``read_pointer`` registers (to the banks' ``ce_in`` and ``we_in``,
the pending slots and the counts), whose clock came at 421.9 ps behind two buffers below a leaf
at 320 ps, while the banks took theirs at 374 to 412 ps. Its input hold at the request ports
(-14.8 ps at FF) came from the ECO's clock moves, after which no repair looked at port hold.

The second round (``make reroute-part``, then ``make PART_ECO=2 final-part views-part``, in
``part_eco_3``'s build folder; edits and global route built with commit ``7b620e0``, the
detailed route with ``e4b8195``; the later commits change none of what these steps run):

1. ``5_4_edits`` (``flow/tns_part/reroute.tcl``): every signal and clock net of ``part_eco_3``'s
   routed database loses its wires (60,337 nets), and the three ``read_pointer`` registers take
   their clock from a new BUFx8 fed from ``clknet_leaf_10_clk``, two buffers up
   (``advance_register_clocks`` in ``flow/common/eco_fixes.tcl``). On placement estimates, with
   both corners loaded::

     reroute before: u_request_buffer.read_pointer[0]$_SDFFE_PN0P_/CLK clock 441.9 ps, setup from QN 2.3 ps, to D 62.3 ps, hold from QN 41.4 ps
     reroute after: u_request_buffer.read_pointer[0]$_SDFFE_PN0P_/CLK clock 385.7 ps, setup from QN 56.0 ps, to D 36.7 ps, hold from QN -4.7 ps

2. ``5_4_grt`` (``flow/tns_part/route.tcl``, 977 s on 10 threads): global route, then repair
   against plain port delays with both corners loaded: setup -60.6 to 0.0 ps (35 endpoints;
   52 buffers inserted, 16 cells resized), 41 hold buffers, hold +10.1 ps; no overflow.
3. ``5_4_route``: detailed route along that stage's guides.

One-corner repair sessions at global route, tried and left out
--------------------------------------------------------------

The first version of this round added, between global and detailed route, a setup repair at SS
with a 25 ps margin, a second one, then input hold at FF and at SS, each a session of its own
with one corner loaded (``flow/common/grt_corner.tcl``), each routing the design globally again
from scratch. Their figures moved with that route:

========================================= =============== ===============
Session (slow corner, global route)        at its start    at its end
========================================= =============== ===============
setup repair 1, on ``5_4_grt``             -44.6 ps        -3.1 ps
setup repair 2, on setup 1's database      -275.9 ps       -103.8 ps
========================================= =============== ===============

The first repair reached +25.0 ps on its own parasitics (200 buffers, 90 cells resized) and
read -3.1 ps once legalized and routed again incrementally. The next session read the same
database at -275.9 ps: ``place5118`` (BUFx3), 100 um from its load
``u_merge.stage5_records[165]``, had a global route of 384 um there (57.7 fF, 311 ps of wire),
against 114 um in ``5_4_grt``'s guides. The second repair inserted 854 buffers and ended at
-103.8 ps. The first version's FF hold session, with every path in scope, had put 503 hold
buffers on 429 endpoints under its 15 ps margin, and the SS session after it read -227.2 ps;
how much of that the buffers cost is not known, since that session also routed globally again.
A session that reads ``5_4_grt``'s guides (``read_guides``) instead of routing again cannot
estimate parasitics from them (GRT-0008). So the partition's flow keeps no fresh global-route
session: the detailed route follows the guides of the stage that repaired on them, and the
one-corner hold at the input ports moves to the third round, on extracted parasitics.
At the top, the same kind of session read -11.6 ps where the one before had left -11.5 ps
(``top_place_7``).

Detailed route, finish and sign-off
-----------------------------------

The router converged on 11 threads in 6,883 s (16,492, 1,796, 1,401, 38, 1, 1, 0 violations).
Finish 155 s, GDS 14 s, extraction 62 s, the timing views 100, 96 and 90 s (one corner a
session; views check: 0 failures). 59,762 cells (7,180 flip-flops, 6,851 buffers), cell area
8,053 um2, utilization 50.6%, SLVT 23.9%. The routed database read, in the third round's first
session (extracted parasitics, plain port delays, both corners loaded): setup -35.1 ps at SS on
102 endpoints, hold +2.1 ps at FF with the input ports left out.

Sign-off, every check including drc (``signoff run signoff/tns_part.toml -j 6 --record``,
2,974 s on 6 threads, from ``998e00e``): **SIGNOFF OPEN**, 26 checks pass, slack and electrical
open under their pending rows.

=============================== ============== ==============
Figure (sign-off, extracted)    part_eco_3     part_eco_4
=============================== ============== ==============
Setup WNS, func, SS (ps)        -50.1          -35.1
Setup endpoints, TNS            120, -2.07 ns  102, -1.27 ns
Worst setup path                read_pointer   walk_valid to
                                to bank ce_in  bank ce_in
Hold WNS SS / TT / FF (ps)      -3.9 / -11.4   -18.7 / -25.8
                                / -14.8        / -27.5
Hold endpoints SS / TT / FF     10 / 21 / 42   23 / 46 / 63
Slew pins over SS / TT / FF     0 / 0 / 24     16 / 1 / 1
Port registers from mean, SS    33.9 ps        37.3 ps
Clock-pin slew at TT            42.2 ps        42.9 ps
IR drop VDD / VSS               0.25% / 0.21%  0.24% / 0.21%
Power                           84.51 mW       84.52 mW
=============================== ============== ==============

The read pointer no longer launches the worst path; the flush walk's ``walk_valid`` to
``g_bank[0]``'s ``ce_in`` does (sign-off's report lists five paths; the third round's first
session, on the same wires, read the merge's stage 3 gates' paths out at -34.0 ps at worst). Every hold miss is at the request ports
(``req_key``, ``req_id`` into their port registers): this round had no input-hold repair after
its re-route. drc, LVS, routing, equivalence and the RTL match against the frozen RTL, crossings,
clocks, IR, bench, coverage (100% of lines, 99.3% of branches), mutants (26 of 30 and 19 of 20)
and gatesim pass.

Own checks on the final database (the same scripts as ``part_eco_3``'s): scan shift simulation
from the generated chain description passes (4 chains of 1,795, 7,198 shift cycles), SLVT 23.9%,
insertion 297.2 to 421.5 ps at SS (limit 500), register skew 124.3 ps at SS against 115 (fails;
``part_eco_3``: 132.6 ps) and 93.1 ps at typical.

``part_eco_4`` is the partition of record: setup, the largest miss, is 15 ps nearer, and HEAD's
flow makes it. Input hold is 12.7 ps worse at FF, and the slew misses moved from 24 pins at FF
to 16 at SS and one each at TT and FF; both are classes that the third round's repair and
input-hold steps take on.

Third round, not routed
-----------------------

The third round (``make eco3-part``, ``flow/tns_part/eco.tcl`` with ``ECO_DB_IN``) ran on
``part_eco_4``'s routed database with its wires kept, on 6 threads up to the route:

- ``5_5_edits`` (828 s): useful skew by clock gate (``skew_clock_gates``), 63 of the 81 gates
  with a side under 30 ps moved, e.g. ``u_merge.u_gate_stage3.u_icg_split15`` fed one buffer
  earlier (paths out -34.0 to -9.8 ps, in 48.1 to 28.6 ps) and the request buffer's entry
  gates (out -32.0 to +54.3 ps).
- ``5_5_repair`` (339 s), extracted parasitics for the kept nets and global-route ones for the
  66 changed: setup -14.0 ps at SS on 6 endpoints before it (from -35.1 ps on 102), then
  +7.2 ps; hold +23.4 ps SS, +10.0 ps FF.
- ``5_5_hold`` (139 s), FF alone, input ports alone: -11.9 to +10.1 ps.
- ``5_5_route`` (2,367 s on 9 threads), the 708 changed nets along new guides, the other 60,075
  with their wires and without guides: 0 violations at a fifth of the first pass, 767,212 at
  three tenths, 2,005,414 at its end, with 8,868 "pin not visited" messages on nets that the
  round had not touched, then ``checkConnectivity break, net res_rank[2]`` and a segmentation
  fault. A trial (a script outside the flow) then gave every kept net back the guides it had
  been routed along in ``part_eco_4`` (601,554 guides, with their via layers and pin flags) and
  routed the same database again on 8 threads: 0 violations at a tenth and a fifth of the
  first pass, 767,158 at three tenths, the same as without them; it was stopped there. So the
  guides are not the cause. An earlier trial on ``part_eco_3``'s routed database, nothing
  changed and every net's guides kept, had read 0 violations at a tenth and was stopped before
  three tenths, so it does not show that an unchanged database routes clean. Not yet known:
  which shapes the violations are on (the router writes its report at the end of a pass).

The third round's figures before its route are the flow's estimates; it has no routed database.
