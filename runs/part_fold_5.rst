part_fold_5: HEAD's partition flow at global route
==================================================

The partition from the floorplan through global route with its repairs
(``make NUM_CORES=12 build/tns_part/5_1_grt.odb``) at commit ``89ec722``, with the M6
global-route adjustment at 0.0, in ``part_fold_4``'s build folder. Synthesis is
``part_fold_4``'s (its stamp did not change). The floorplan, placement, tree and edits after the
tree are the same as ``part_fold_4``'s. The edits after the tree again moved 17 of 26 clock
gates, with the step's spread 83.5 ps before and 85.0 ps after the moves and setup -4.8 ps at SS.
It was judged at global route only.

Stage times: floorplan, placement and tree as ``part_fold_4``, edits 901 s, global route with
repair 636 s.

===================================== ===================== =====================
Figure (flow estimates, global route)  ``part_fold_4``       ``part_fold_5``
===================================== ===================== =====================
Setup at SS before repair              -404.5 ps             -73.4 ps
Setup at SS after setup repair         -18.6 ps (52)         +30.1 ps (margin met)
Setup at SS at the stage's end         -297.4 ps (300),      -21.5 ps (11),
                                       TNS -12.5 ns          TNS -0.1 ns
Hold at FF at the stage's end          -81.7 ps              met (+9.1 ps, worst
                                                             corner)
Register clock arrival, worst corner   376.1 to 614.6 ps     377.2 to 493.1 ps
Overflow                               0                     0
Cells                                  61,465                59,494
===================================== ===================== =====================

Setup and hold at SS and FF rest on the SRAM macros' typical-only views, so they are estimates.
The register clock arrivals are the stage report's, on global-route estimates. They are not the
own check's figure, which reads one corner with no derates.

Not run: detailed route, ECO rounds, finish, sign-off.
