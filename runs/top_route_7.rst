top_route_7: the top at global route on the signed-off partition
================================================================

The top from floorplan through global route and its repairs (``make
build/tns_top/5_1_grt_hold.odb``, 6 threads) on ``part_fold_3``'s views and abstract, with the
bump array that both rails share. Synthesis is ``top_route_6``'s (its stamp did not change). It
ran beside the partition's sign-off and was judged at global route only; it was not routed in
this session, since a route of the top takes about 2.5 hours on 14 threads and 33 GB.

Two earlier tries in the same build folder were stopped and are not records. The first, on the
partition's views before its data-slew step, reached the detailed route, which the kernel
stopped for lack of memory after 27 minutes beside the partition's data-slew route (the two
routes need about 58 GB; the machine has 47 GB). The second placed the top while a second make
was writing the partition's new timing views, so that its placement stamp named the older views;
it was stopped in its detailed route. This run started again from placement, so every stage's
stamp names the views it read.

Stage times: floorplan 15 s (the stopped try's; this run reused it), placement 435 s, tree 40 s,
two-corner repair 204 s, clock slew 33 s, slow-corner setup 151 s, port hold 54 s and 51 s,
global route with repair 1,595 s, its slow-corner setup 108 s, port hold 106 s and 104 s.

================================= ================= =================
Figure (flow estimates)           ``top_route_6``   ``top_route_7``
================================= ================= =================
Setup at global route             -84.6 ps          -47.2 ps
(two-corner session, SS)
Setup after its slow-corner       +2.3 ps           -16.6 ps
repair
Setup at SS after port hold       -3.7 ps           -19.9 ps
Input hold after port hold        +12.0 ps FF       +10.4 ps FF, +14.1 ps SS
Overflow at global route          0                 0
Cells after global route          50,384            50,795
================================= ================= =================

Setup and hold at SS and FF rest on the partition's timing views, which carry the SRAM macros'
typical-only arcs, so they are estimates. The top's ECO round after the route has repaired setup
misses of this size on earlier tops (``runs/top_route_5.rst``).

Not run: detailed route, ECO, finish, sign-off, flat timing.
