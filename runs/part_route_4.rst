part_route_4: the partition's new RTL through the new tree and repair stages
============================================================================

The RTL of ``part_synth_2`` (commit ``beef037``) was taken from synthesis to detailed routing
with the flow of this round, on 8 threads up to global route and 12 in detailed route.

Floorplan and placement. The die is capped at the specification's 39,000 um2 (161.568 x
241.110 um, 50.9% planned); pins are grouped on the west edge. Placement ended at -24.5 ps with
ideal clocks (133 endpoints, ``u_pending.fill_level``), where ``part_route_2``'s placement had
ended at -35.7 ps.

Clock tree. The eight merge-stage gates were copied into 16 each, the chains stitched again in
clock-leaf order (4 x 1,795 flops on 198 to 220 leaves each), and the lockup latches hung on
their chains' last leaves. With plain port delays after the tree (mean arrival 387 ps slow,
235 ps fast), setup repair took 233 endpoints from -101.5 ps to +0.2 ps (85 buffers, 63 cells
resized, within its bound of 400 moves) and hold repair 689 endpoints with 1,050 buffers. Hold
at the ports took 369 buffers at the fast corner; the slow corner's session found nothing. The
clock-pin slew stage added 6 cells and left 49.2 ps at the typical corner on placement
parasitics.

Global route. No overflow (25.8% of the resources used). Electrical repair, then setup repair
from -110.7 ps over 505 endpoints to +0.6 ps (325 buffers), and hold repair over 106 endpoints
(112 buffers); after the incremental reroute the flow read -7.2 ps at the slow corner on 18
endpoints and hold met. The worst path is merge stage 5 to stage 6, where the launch clock
arrives 138 ps after the capture clock (two copies of the stage gates in different branches)::

                11.8    0.8  444.6 ^ u_merge.stage5_records[221]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                19.7    3.4 1306.8 ^ u_merge.stage6_records[188]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                              -7.2   slack (VIOLATED)

Register clock arrival at the slow corner at global route: 354.3 to 506.0 ps (mean 440.8), so
the spread of 152 ps and the latest register miss the own limits of 115 ps and 500 ps there.

============================== ============== ==============
Figure                         part_route_2   part_route_4
============================== ============== ==============
Setup at global route (ps)     -360.4         -7.2
Setup endpoints at global rt.  n/a            18
Hold at global route, FF (ps)  -82.0          0.0
Cells at global route          58,321         59,530
Cell area (um2)                7,776          8,027
Utilization                    50.6%          50.6%
============================== ============== ==============

Stage times: synthesis 177 s, floorplan 30 s, placement 472 s, tree 255 s, repair 504 s, port
hold 79 s and 67 s, clock slew 43 s, global route with repair 1,384 s.

Detailed route, finish and sign-off
-----------------------------------

The router converged on 12 threads in 6,030 s (``part_route_2``: 6,504 s on 8)::

   [INFO DRT-0199]   Number of violations = 16730.
   [INFO DRT-0199]   Number of violations = 2033.
   [INFO DRT-0199]   Number of violations = 1553.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Finish 130 s, GDS 13 s, extraction 51 s, the three timing views a session each. Sign-off ran
every check but drc, gatesim, the bench's checks and the project checks
(``signoff run signoff/tns_part.toml --only lock,size,equiv,rtl,structure,crossings,placement,
macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals``, 906 s on 12 threads, from the build folder's commit ``7f56eb5``):
lock, size, structure, equivalence, RTL match, crossings, grid, macros, LVS, parasitics,
corners, power, placement, routing, sdc, constrained and exceptions pass; the die passes its goal
(38,956 um2).

=============================== ============== ==============
Figure (sign-off, extracted)    part_route_2   part_route_4
=============================== ============== ==============
Setup WNS, func, SS (ps)        -313.6         -39.0
Setup endpoints, TNS            3,807, -491 ns 115, -1.24 ns
Hold WNS SS / TT / FF (ps)      -94.2 / -79.0  -31.6 / -17.3
                                / -69.9        / -11.7
Hold endpoints                  1,681 (FF)     2
IR drop VDD / VSS               0.83% / 0.78%  0.24% / 0.21%
Clock-pin slew at TT (ps)       132            42.6
Port registers from mean, SS    54 ps          58.3 ps
Slew misses at SS               16             92
Power (mW)                      83.5           84.5
Cells at the finish             58,321         59,530
Lockup latches                  DLLx2          DLLx1
=============================== ============== ==============

What stays open. Setup misses on 115 endpoints of merge stage 5 to 6, by at most 39 ps, where
the two stage gates' copies reach the launch and capture registers up to 138 ps apart; the
routed skew at the registers is 141.8 ps at SS. Hold misses on two ``scan_in`` ports into
their chains' first flops (the port-hold sessions saw them met on placement parasitics). Slew
misses on the net of ``scan_en``, whose far branches reach the merge-stage gate copies' SE pins
at 0.384 ns. The request port registers sit 58 ps ahead of the mean at SS. An ECO on the routed
database (``make eco-part``: repair on extracted parasitics, then an incremental route) is the
next stage for all four; drc has not run yet.

ECO repair step, started at the end of the round (``make eco-part``, step ``repair`` only):
on extracted parasitics with plain port delays, setup at SS went from -39.0 ps (115 endpoints)
to +1.9 ps with 18 buffers and some resizing, hold at FF from +1.0 to +10.0 ps with 54 buffers,
for 141 new, resized or moved instances and 305 nets to route again::

   before slow setup -39.0 ps (115 endpoints) hold 16.4 ps
   after setup repair slow setup 1.9 ps (0 endpoints) hold 22.1 ps
   eco: 141 instances new, resized or moved; 0 more nets lose their wires; 305 nets to route

Its electrical repair found 7 slew misses where sign-off counts 92 on the ``scan_en`` net, so
the ECO's repair does not yet read the limit that sign-off applies. The port-hold misses on
``scan_in`` are outside this step, which leaves port hold out. The clock and route steps, the
finish and sign-off of the ECO, and the partition's drc had not finished when the round ended.
