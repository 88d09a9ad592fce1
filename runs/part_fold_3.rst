part_fold_3: the folded flow's closing round on part_fold_2
===========================================================

``part_fold_2``'s routed database (``5_3f_eco.odb``, round F) taken on by a closing ECO round
with no useful-skew moves (round G) and a data-slew step with its own kept-wire route
(``5_3h``), both part of ``make fold-part``, then finished, on 12 threads in ``part_fold_2``'s
build folder, at the commit that adds them. Synthesis through round F are
``part_fold_2``'s (``runs/part_fold_2.rst``) and were not run again: their stamps did not change.

Stages
------

==================== ========= =============================================================
Stage                Time (s)  Result
==================== ========= =============================================================
extraction           34        parasitics of round F's routed database
clock slew           48        3 buffers, each for 6 to 8 leaves of a ``u_icg_split8`` copy
                               of merge stages 5 and 6 (``clkbuf_eco_0`` to ``_2``)
extraction           38        of the clock step's database
repair               243       hold at FF -31.4 ps before, +10.0 ps after (62 hold
                               buffers); setup at SS +4.4 ps before, +32.0 ps after (54
                               buffers, 18 cells resized); 249 cells new, resized or moved,
                               467 nets to route; on global-route estimates -4.2 ps at SS and
                               +0.7 ps at FF
extraction           46        of the repair step's database
input hold at FF     102       +32.3 ps before, +42.5 ps after, 4 cells
kept-wire route      1,827     474 nets routed, every other net's wires kept; 1,332
                               violations after the first pass, 0 after the fifth
data slew            146         pins over 300 ps at SS (5) or FF (15), each corner read in a
                               session of its own: two BUFx16f at their centroids
                               (``slewbuf_eco_0`` for 5 clock gates' test enables,
                               ``slewbuf_eco_1`` for 10 scan enables of merge stage 4)
kept-wire route      1,686     4 nets routed, every other net's wires kept; 415 violations
                               after the first pass, 0 after the sixth (beside the top's
                               stages)
finish and views     306       fill, GDS, extraction, three timing views (one corner a
                               session), abstract
==================== ========= =============================================================

Every step of round G read the extraction of its input database with global-route estimates
for the nets that an earlier step had left without wires (``ECO_ESTIMATE_UNWIRED=1``). Round F
had read its own useful-skew moves' clock nets with no wire: its repair step read hold at
-4.5 ps at SS where sign-off then read -30.9 ps at FF. Round G's repair step read -31.4 ps at
FF before its repair, within 0.5 ps of sign-off's reading of the same database.

The round's electrical repair put one BUFx16f (``wire11340``) beside the old driver of the
test-enable net of merge stage 4's fifteen clock gate copies. That net runs from
(73, 146) um to gates spread from y = 15 um to 145 um at x = 115 to 123 um. After the route,
sign-off (the full run on round G's database) read 325.1 ps at SS and 323.4 ps at FF at three of
those pins, against 0.32 ns; every other check but the pending rows' passed, slack included
(setup +21.1 ps at SS, hold +8.4 ps at FF, both estimates).

A first mend swapped the driver to a faster flavour of the same outline, with no route. RVT to
SLVT took SS to 318.7 ps, but sign-off then read 321.8 ps at FF on two pins, since the wire's
resistance sets the slew: at FF the driver was already strong. The swap is not in the flow. It
also showed that a session with the slow and the fast corner loaded together read the swapped
driver's slew at SS as 321.8 ps, where a session with the slow corner alone and sign-off read
318.7 ps, so the slew step reads one corner a session.

The step in the flow (``flow/common/data_slew_stage.tcl``) lists the input pins over 300 ps at
SS and at FF, each in a session of its own, and gives each driver's listed pins a buffer at
their centroid, fed from the old driver. Here: the five southern clock gates of that net, and
ten scan enables of merge stage 4 behind ``load_slew2101`` (305.8 ps at FF). The two buffers'
nets and their sources were routed again with every other wire kept.

The abstract leaves 36.0% of the M6 tracks over the partition free for the top
(``check-abstract-part``, 1,358 of 3,767), as ``part_fold_2``'s did.

Sign-off
--------

``signoff run signoff/tns_part.toml -j 8 --out build/signoff/tns_part`` on the finished
database (1,331 s, beside the top's placement and tree on 6 threads): **SIGNOFF PASS** at
``tns_part``, 29 checks passed, drc included; not applicable: frozen, antenna, rebuilt, levels,
faults.

========================== ============================ ============================
Figure                     ``part_fold_3``              ``part_fold_2``
========================== ============================ ============================
Setup at SS (estimate)     +21.2 ps                     -5.7 ps, 3 endpoints
Hold, worst corner         +8.4 ps                      -30.9 ps at FF, 5 endpoints
(estimate)
Clock-pin slew at TT       43.7 ps (limit 60)           70.9 ps, 16 of 7,184 pins
Port registers from the    30.2 ps at SS (limit 50)     33.1 ps
mean (func)
Slew                       no pin over 0.32 ns          no pin over
IR drop                    0.24% VDD, 0.21% VSS         0.25%
Power                      84.5 mW                      84.5 mW
Cells (finish), cell area  60,641, 8,084.5 um2          60,400, 8,064.9 um2
Wire length                466,536 um (M6 25,163 um)    466,661 um
========================== ============================ ============================

``runs/signoff.csv`` holds this run's figures for ``tns_part``.

Own checks on the final database: scan shift passes (4 chains, 7,198 shift cycles), SLVT 24.0%,
utilization 0.507, insertion 317.0 to 472.2 ps at SS (limit 500), free M6 tracks 36.0%. Register
skew misses: 155.2 ps at SS and 121.2 ps at TT against 115 ps (sign-off's own count 153.2 ps,
which it does not judge). The spread comes from the useful-skew moves of the flow's edits after
the tree and of round F, which round G keeps.

Not run: the top on these views beyond global route (``top_route_7``, ``runs/top_route_7.rst``).
