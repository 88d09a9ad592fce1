part_fold_1: the ECO rounds' edits ahead of global route
=======================================================

A build from an empty ``build/`` reaches ``part_eco_5`` through four detailed routes of the
partition (the route and three ECO rounds, 1.5 to 2 hours each), which does not fit one
session beside the top. This run tries the folded flow (``PART_FOLD=1``, commit ``19cd3f8``):
the edits that the ECO rounds made on routed databases are made once after the tree
(``flow/tns_part/edits.tcl``, stage ``4_5_edits``), and global route's setup repair keeps a
margin (``PART_GRT_SETUP_MARGIN_PS=30``), so that one route and one ECO round on extracted
parasitics would be left. It starts from ``part_route_4``'s ``4_cts.odb`` (the same netlist
and tree as the partition of record; the stages before it were not run again) in a build
folder of its own, and was judged at global route. Not routed.

Edits after the tree (``4_5_edits``, 1,319 s on 1 thread)
---------------------------------------------------------

On placement parasitics with plain port delays, setup at SS and hold at FF (``edits`` lines
of the stage log; hold at SS reads the input ports against the fast corner's mean arrival
and is not a figure of this stage):

================================== ============= ==================
Step                               Setup SS (ps) Hold FF (ps)
================================== ============= ==================
``4_cts.odb`` as built             +0.2          -4.7
Port edits (no bare port;          -9.0 (8)      -18.4
port skew, 74 of 174 port
registers over 40 ps to 0, worst
63.3 to 38.3 ps, in three rounds)
Clock advance (``u_request_buffer   -5.6 (1)      -18.4
.read_pointer``, 3 registers, 2
levels up)
Useful skew by clock gate (30 of   -9.7 (2)      -24.9
38 gates with a side under 30 ps
moved: 14 fed one buffer earlier,
16 behind a new BUFx4)
================================== ============= ==================

36 instances added or changed. The port-skew moves cost 9 ps of setup at placement; the
clock-gate moves balanced each gate's two sides but left the worst path where it was.

Global route (``5_1_grt``, 4,156 s on 2 threads beside two routes)
------------------------------------------------------------------

=============================== ================= =================
Figure (global route estimates)  ``part_route_4``  ``part_fold_1``
=============================== ================= =================
Setup WNS at SS before repair    -110.7 ps         -268.2 ps
Setup WNS at SS after repair     -7.2 ps           -8.2 ps
Setup TNS, endpoints             -52.7 ps, 18      -12.4 ps, 2
Hold                             met (+10.0 ps)    met (+6.4 ps)
Overflow                         0                 0
Cells, utilization               59,530            60,425, 50.8%
=============================== ================= =================

The setup repair with a 30 ps margin ended at -6.0 ps on its own count (5 endpoints; 988
buffers inserted, 666 cells resized), so the margin was not reached: repair stops about where
it stopped without one. Before repair, global route read the edited database 158 ps worse than
the unedited one; where that comes from was not traced (the changed clock nets are among the
candidates, since a clock gate fed one buffer earlier takes a longer clock wire).

What it shows
-------------

At global route the folded flow gives the same worst slack as the flow of record (-8.2
against -7.2 ps) with fewer failing endpoints. ``part_route_4`` went from -7.2 ps at global route
to -39.0 ps at sign-off, and the ECO rounds gained their 15 to 25 ps on extracted parasitics
after a route, so the fold does not remove the need for a repair after the route; what it
saves is the second and third rounds' routes. With one route and one kept-wire ECO round
(``part_eco_6``: its kept-wire route's first pass took as long as a full route's), the
partition alone would take about five hours on 8 threads, which with the top's four still
does not fit one session. ``PART_FOLD`` stays 0.
