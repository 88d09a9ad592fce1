part_fold_6: HEAD's partition flow through round F's route
===========================================================

The partition from synthesis (``make NUM_CORES=12 fold-part``) at commit ``ed1aac7``, in an
empty build folder on a new machine of the same kind, on 12 threads. It ran through round F's
kept-wire route and round G's repair and input-hold steps, and was stopped as round G's
kept-wire route began, which on this machine would have run past the session's end. It has no
finish, views or sign-off.

Synthesis, floorplan, placement, the tree, the edits after the tree and global route gave the
same figures as ``part_fold_5`` (59,031 cells at synthesis; the edits moved 17 of 26 clock
gates, with the step's spread 83.5 ps before and 85.0 ps after; at global route's end setup
-21.5 ps at SS on 11 endpoints, hold met at +9.1 ps, 59,494 cells, overflow 0).

Stage times (``logs/times.txt``), on a machine slower than the one of ``part_fold_5``:
placement 434 s, tree and its repairs 916 s, edits 1,449 s, global route with repair 1,398 s,
detailed route 6,043 s, round F's edits, repair and input hold 877 s with extraction,
round F's kept-wire route 5,032 s, round G's edits, repair and input hold 854 s with extraction.

Register spread
---------------

``scripts/layout_figures.tcl`` (the own check of ``make check-layout-part``, one corner, no
derates), on each routed database with its extraction:

============================================= ============ ============ =============
Database (parasitics)                         Spread, SS   Spread, TT   Arrivals, SS
============================================= ============ ============ =============
``5_2_route.odb`` (round F's ``5_3f_edits``)  103.7 ps     78.8 ps      318.3 to 422.0
``5_3f_eco.odb`` (round G's ``5_3g_edits``)   103.4 ps     78.4 ps      319.2 to 422.6
============================================= ============ ============ =============

The limit is 115 ps. ``part_fold_4``, on the same tree with an M6 global-route adjustment of
0.25, read 219.3 ps at SS after round G; ``part_fold_3``, the partition of record, reads
155.2 ps. With the adjustment at 0.0 the clock net ``clknet_2_3_0_clk``, which crosses
``g_bank[6]`` and ``g_retained[1]``, is no longer routed round the macros' north end, and the
registers below ``clkbuf_leaf_24_clk`` no longer come late. Insertion at the registers is at
most 422.6 ps at SS against 500 ps. Utilization reads 0.5047.

Timing (flow estimates)
-----------------------

=========================================== =================== ====================
Step                                        SS setup            Hold
=========================================== =================== ====================
Round F, input (routed, extracted)          -10.1 ps (4)        -2.4 ps at FF
Round F, after setup and hold repair        +31.3 ps            +10.0 ps at FF
Round F, at its global route                +21.8 ps            +9.1 ps at FF
Round F, after input hold at FF             n/a                 +4.6 ps at FF
Round F's kept-wire route                   0 violations        (231 + 515 nets)
Round G, input (round F routed, extracted)  +10.3 ps (0)        +9.1 ps at FF
Round G, after repair                       +30.3 ps            +10.0 ps at FF
Round G, at its global route                +22.6 ps            +9.1 ps at FF
Round G, after input hold at FF             n/a                 +5.8 ps at FF
=========================================== =================== ====================

Setup and hold at SS and FF rest on the SRAM macros' typical-only views, so they are estimates.
Round F's repair added or changed 116 instances, its input-hold step 142; round G's 11 and 7.
Round G's input is round F's routed database with its extraction: setup and hold are met there
on the flow's reading, before round G's repairs. Round F's and round
G's clock-slew step found no register clock pin over 50 ps at typical on the extraction, so
they added no buffer; with every net on global-route estimates the same step read 64.4 ps at
``u_result.res_key[24]`` (the sign-off limit, 60 ps at typical, is judged on extraction).

Not run: round G's kept-wire route, the data-slew step, the finish, views,
sign-off and the other own checks. The register spread of the finished partition is therefore
not yet measured, and ``own:layout-part`` stays in ``signoff/pending``.
