top_route_6: the top at global route on the partition with free M6 tracks
=========================================================================

The top from synthesis through global route and its repairs (``make
build/tns_top/5_1_grt_hold.odb``, 4 threads) at commit ``5448859``, on ``part_fold_2``'s views
and abstract, with the bump array that both rails share and the M9 straps moved by 1.66 um.
It ran beside the partition's sign-off and was judged at global route only; it was not routed,
because the partition under it is not signed off.

Stage times: synthesis 48 s, floorplan 17 s, placement 415 s, tree 49 s, two-corner repair
253 s, clock slew 39 s, slow-corner setup 133 s, port hold 56 s and 59 s, global route with
repair 1,788 s, its slow-corner setup 189 s, port hold 97 s and 113 s.

================================= ================= =================
Figure (flow estimates)           ``top_route_5``   ``top_route_6``
================================= ================= =================
Setup at global route             -57.4 ps          -84.6 ps
(two-corner session)
Setup after its slow-corner       -11.3 ps          +2.3 ps
repair
Setup at SS after port hold       n/a               -3.7 ps
Input hold at FF after port hold  +10.7 ps          +12.0 ps
Overflow at global route          0                 0
Cells after global route          50,218            50,384
================================= ================= =================

With the partition's M6 shapes as drawn, global route sees 2,508,684 M6 resources on the top
(usage 0.22%); the bloated abstract had obstructed M6 over every partition. The top's
nets still run mostly on M3 (34.6% of its resources) and M5 (22.7%); the layer plan does not
yet steer long nets onto the free M6 tracks. The power grid with the moved M9 straps gave the
same PDN warnings as a trial floorplan with the old offset (360 of PDN-0110, M6 to M7 vias left
out at the partitions' edges).
