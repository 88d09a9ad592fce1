top_place_7: the top with port hold, clock slew and port skew stages, through global route
=========================================================================================

``top_place_6``'s floorplan and placement (kept, not run again), with ``part_eco_3``'s timing
views in place of ``part_route_4``'s, then the tree and every later stage again with the flow of
commit ``55b26f3`` (built on 4 threads beside the partition's runs):

- after the tree, the port registers' clocks moved toward the mean at the slow corner
  (``fix_port_skew`` from ``flow/common/eco_fixes.tcl``, bar 35 ps): 2 of 760 port registers
  over it, worst 64.7 ps, then none (worst 29.1 ps) after four clock cells moved or added;
- the clock-slew stage ahead of the one-corner sessions, a slow driver's sinks now buffered in
  groups of at most 40 um (``clock_slew_span``);
- one-corner setup at SS, then hold at the input ports alone (``HOLD_SCOPE=ports``) at FF and at
  SS, after the tree and again after global route (``flow/common/port_hold.tcl``,
  ``flow/common/grt_corner.tcl``);
- plain port delays that leave out the derate on the clock path shared with sign-off's
  reference register (``plain_common_share`` 0.6, the trunk: 360 of 605 ps at FF).

Stage times: tree 97 s, two-corner repair 462 s, clock slew 79 s, slow-corner setup 262 s,
port hold 123 s and 101 s, global route with repair 2,453 s, its slow-corner setup 445 s, port
hold 254 s and 227 s.

===================================== ================= =================
Figure (flow estimates)               top_place_6       top_place_7
===================================== ================= =================
Clock-pin slew after its stage, TT    160.7 ps          50.4 ps
Setup after the slow-corner stage     -0.1 ps           -0.1 ps
Input hold at FF before port hold     not run           -50.0 ps
Setup at SS after port hold           not run           -94.0 ps
Setup at global route, SS             -52.6 ps (45)     -146.4 ps
Setup after its slow-corner repair    -11.2 ps (1)      -11.5 ps
Input hold at FF after port hold      -78.1 ps (702)    +11.3 ps
Hold at SS after port hold            not run           +35.6 ps
Overflow at global route              0                 0
Cells after global route              49,046            50,185
===================================== ================= =================

The global-route rows are the flow's: ``-146.4 ps`` is the two-corner session's own figure
(plain delays, no setup moves at the top), ``-11.5 ps`` the slow-corner session's after its
repair; the next session, which routes the design globally again, read -11.6 ps, so at the top
the fresh global route agrees with the session before it (at the partition it did not: record
``part_eco_4``).

Findings, each from this run's logs:

- The tck tree's sinks run the length of the spine. One buffer at their centroid (the old
  clock-slew stage) left 160.7 ps; buffers for groups of at most 40 um brought the worst
  clock pin to 50.4 ps at typical (48 cells added or resized).
- The first try of the port-hold sessions, with every path in scope and the plain delays as
  before, read the ingress registers' input hold at -86.4 ps at FF and, after 90 ps of hold
  buffers, left setup at -299.6 ps at SS (from -0.1). With the input ports alone in scope it
  was -311.2 ps. The plain port delays took the reference register's early arrival at FF
  (0.95 of the mean) against the capture register's late one, with no credit for the clock
  path they share, which sign-off's ``-reference_pin`` delays get; with that credit for the
  trunk, the same sessions read -50.0 ps before repair and -94.0 ps of setup at SS after it
  (1,274 hold buffers). The two-corner repair at global route added 2,448 more hold buffers
  and no setup moves; the slow-corner session then took setup back to -11.5 ps.
- At 16,637 buffers of 50,185 cells, hold buffers are most of the top's cells beside its
  registers (5,876 inserted after the tree alone); why the spine's paths need so much hold
  was not traced in this run.

Not run: detailed route, sign-off, flat timing. The partition views used are ``part_eco_3``'s,
which the partition's next round replaces. The top of record stays ``top_route_2``.

Again on ``part_eco_4``'s views
-------------------------------

The stages from the tree through global route ran again with ``part_eco_4``'s views
(``part_eco_4``'s pins are ``part_route_4``'s, so placement was kept), on 4 threads beside the
partition's route, from commit ``1e47833``: setup -29.0 ps at SS after the slow-corner
repair at global route (TNS -0.30 ns; -132.6 ps before the repairs there), input hold
+16.6 ps at FF and +44.1 ps at SS after the port-hold sessions, no overflow. The figures
differ from the first run's (-11.5 ps) in both the partition's views and the thread count, so
which of them moved setup is not known. Its detailed route (12 threads) was stopped after
ten minutes, to leave the machine to the partition's routes: a route of each level needs 25 to
31 GB, and they cannot run side by side in 47 GB.
