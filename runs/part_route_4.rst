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
