part_route_2: partition detailed route, finish, views and first sign-off run
============================================================================

The global-routed database of ``part_route_1`` was routed in detail on 8 threads, then given
fill and decap, extracted, streamed to GDS and cut into its views. The netlist is that of
``part_synth_1`` and the placement that of ``part_place_3``. The router converged in 6,504 s::

  [INFO DRT-0199]   Number of violations = 17608.
  [INFO DRT-0199]   Number of violations = 2071.
  [INFO DRT-0199]   Number of violations = 1468.
  [INFO DRT-0199]   Number of violations = 36.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

=============================== ============ ============ ==========================
Figure                          Global route Final        Source
=============================== ============ ============ ==========================
Setup WNS, func, slow (ps)      -360.4       -313.6       sign-off, extracted
Setup TNS, func, slow (ns)      -552.7       -491.4       sign-off, 3,807 endpoints
Setup WNS, func, typical (ps)   n/a          -41.2        sign-off
Hold WNS, func, slow (ps)       -113.6       -94.2        sign-off, 800 endpoints
Hold WNS, func, fast (ps)       -82.0        -69.9        sign-off, 1,681 endpoints
Routing violations              n/a          0            detailed route
Cells (without fill and taps)   58,321       58,321       final database
Cell area (um2)                 7,776        7,776        final database
Utilization, macros counted     50.6%        50.6%        core 37,550 um2
SLVT share                      25.0%        25.0%        own check
Register clock latency (ps)     n/a          324-428      slow, mean 370
=============================== ============ ============ ==========================

The worst setup path is still the one that ``part_route_1`` diagnosed: the request buffer's
read pointer through the fill-count read and the append decision into the enable of a count
array's clock gate. A change that opens those gates on any possible write passed the
partition bench and the mutants, but its layout run did not reach routing (below), so the RTL
stays as it was for this database. The typical-corner misses are merge stages (stage 5 to
stage 6, -41 ps). Hold misses are the request ports into their port registers, which sit
50 to 60 ps behind the mean clock arrival that the port budgets count from. No timing repair
ran after the tree, for the reason given in ``part_route_1``.

Sign-off (``signoff run signoff/tns_part.toml``, every check) gave these results besides slack:
LVS, DRC (the deck on 82 of the die's 408 windows, the sign-off command's draw), routing,
equivalence, crossings, grid, placement, macros, power, bench, coverage, mutants and
gate-level simulation pass. IR drop is 0.83% on VDD and 0.78% on VSS against
0.6%, worst at a clock buffer in the middle of the core (``wire21746``). Slew is over the
0.32 ns limit on 16 pins at the slow corner (worst 0.52 ns), all on long nets that no
repair saw after routing. The asap7 kit has no LVS deck: the check traced the GDS's metal
and vias to the cells' pins, and the macros stay black boxes with their LEF pins.

Setup and hold by mode and corner, in ps (sign-off, extracted, worst endpoint):

============== ======== ======== ======== ======== ======== ========
Mode           Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
============== ======== ======== ======== ======== ======== ========
func           -313.6   -41.2    +98.3    -94.2    -79.0    -69.9
capture        -313.6   -41.2    +98.3    -94.2    -79.0    -69.9
bist           -313.6   -41.2    +98.3    -94.2    -79.0    -69.9
shift (10 ns)  +4,893   +4,917   +4,934   -94.2    -79.0    -69.9
============== ======== ======== ======== ======== ======== ========

Outputs meet setup and hold at every corner (output hold at least +49.7 ps). Power is
83.5 mW with every macro at its BIST power. The second sign-off run, with the pending rows
above, ended ``SIGNOFF PARTIAL``: 23 checks pass, and ir, slack, clocks and electrical stay
open. It left out drc, which the first run had passed on the same GDS, and wrote the figures
to ``runs/signoff.csv``.

The views written from this database (one corner a session, ``views.sdc``) give a clock
insertion of 278 to 401 ps at the slow corner, 211 to 314 ps typical and 174 to 267 ps fast,
and clock-to-output of 455 to 538 ps at the slow corner.

A second layout run with the count-gate change was started with timing repair after the
tree. Its setup pass took about 9 s a move with 3,700 endpoints to mend, and the hold pass
that replaced it printed nothing after its first report for an hour, so the run was stopped.
The build folder's ``3_place.odb`` and ``4_cts.odb`` were later rebuilt from the current
scripts; the routed database above comes from the earlier placement and tree.

Not run: an ECO for the hold and slew misses, the flat timing of both levels.
