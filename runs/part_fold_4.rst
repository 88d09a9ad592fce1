part_fold_4: the folded flow with bounded useful skew (stopped at the data-slew step)
=====================================================================================

The partition's folded flow (``make NUM_CORES=12 fold-part``) from the tree stage's hold and
clock-slew steps on, at commits ``1987620`` and ``52637d9``, in ``part_fold_3``'s build folder:
synthesis, floorplan, placement and the tree's first two steps were ``part_fold_3``'s (their
stamps did not change). It tried three mends of the register spread that ``part_fold_3`` misses
(155.2 ps at SS against 115 ps):

- the edits after the tree keep each useful-skew move of a clock gate inside the registers'
  arrival range that a spread of 90 ps allows, or inside the range before the moves where that
  is wider (``skew_clock_gates``, ``ECO_SKEW_SPREAD_PS_LATE``), and estimate the parasitics
  again after each move and undo;
- round F moves no clock gate (``ECOF_EDITS=clock``, the closing round's clock-pin slew step);
- a clock-slew buffer is fed from its old driver's input where that driver is a buffer, so that
  its sinks keep the tree's depth (``flow/common/clock_slew.tcl``).

It stopped at the data-slew step, which refuses a clock pin (``clkbuf_leaf_24_clk/A``, 309.6 ps
at SS, 300.5 ps at FF) and ended with an error, as it is written to. It was not finished or
signed off, and it is not a layout of record.

Stages
------

==================== ========= =============================================================
Stage                Time (s)  Result
==================== ========= =============================================================
clock slew           26        4 buffers, each fed from its old driver's input; the lone far
                               register of ``u_merge.u_gate_stage6.u_icg_split5`` is within
                               5.4 ps of its gate's other registers on round F's extraction
                               (``part_fold_3``: 67 ps on its final one)
edits after the tree 630       17 of 26 clock gates moved, 4 left as they were by the bound;
                               setup at SS -4.8 ps (placement parasitics), as before
global route         1,570     before repair -404.5 ps at SS; after it -18.6 ps (52
                               endpoints); after hold repair and legalization -297.4 ps
                               (300 endpoints), hold -81.7 ps at FF, overflow 0
detailed route       2,500     0 violations
round F              2,825     clock-pin slew (2 buffers), repair on the extraction: setup at
                               SS -250.5 ps before, +30.1 ps after; input hold 73 buffers,
                               which stopped the step's incremental global route with GRT-0116
                               on the first try (``ECOF_ALLOW_CONGESTION=1`` since);
                               kept-wire route 2,152 s to 0 violations
round G              2,465     setup at SS -54.3 ps before its repair, +30.4 ps after, hold at
                               FF +5.5 ps (estimates); kept-wire route 1,998 s to 0 violations
data slew            7         stopped: one clock pin over 300 ps
==================== ========= =============================================================

Register spread (own check)
---------------------------

``scripts/layout_figures.tcl``, placement parasitics where no extraction exists:

========================== ================ ================ ================================
Database                   ``part_fold_3``  ``part_fold_4``  Parasitics
========================== ================ ================ ================================
tree (``4_cts``)           105.8 ps SS      89.1 ps SS       placement
edits (``4_5_edits``)      145.9 ps SS      90.9 ps SS,      placement
                                            68.4 ps TT
round F (``5_3f_eco``)     138.9 ps SS      219.5 ps SS,     placement (fold_3), extraction
                                            187.4 ps TT      (fold_4)
round G (``5_3g_eco``)     138.9 ps SS      219.3 ps SS,     placement (fold_3), extraction
                                            187.3 ps TT      (fold_4)
final                      155.2 ps SS      not made         extraction
========================== ================ ================ ================================

On the extraction the 300 registers below ``clkbuf_leaf_24_clk`` arrive at 490.6 to 536.8 ps at
SS, about 100 ps after the rest of the tree; without them the spread would be about 148 ps. The
leaf buffer sits at (116.5, 128.8) um, east of ``g_retained[1]``; its driver
``clkbuf_2_3_0_clk`` sits at (73.3, 145.0) um, west of ``g_bank[6]``. The macros obstruct M1 to
M4, so a horizontal wire across the two macro columns must use M6. Global route took the net
round the macros' north end instead: 130 guides, 386 um, none on M6; the extraction gives it
39.2 fF and 5,977 ohm (``part_fold_3``: 18.3 fF, 2,409 ohm, three M6 segments), and the
leaf buffer's input slew reaches 309.6 ps at SS. In ``part_fold_3`` round F's useful-skew moves
had hoisted several gates of that branch, which pulled part of it in (for example
``u_merge.stage4_retained[388]`` at 336.3 ps against 500.3 ps here) and hid the late branch.

Global route alone on this run's ``4_5_edits.odb`` (2 threads each, outside the flow, register
clock arrivals on global-route estimates at SS):

=============================== ===================== =====================
Figure                          M6 adjustment 0.25    M6 adjustment 0.0
=============================== ===================== =====================
``clknet_2_3_0_clk`` guides     130, 386 um, no M6    43, 181 um, 4 on M6
Register arrival spread         216.7 ps              112.4 ps
Setup at SS before any repair   -332.5 ps             -109.8 ps
=============================== ===================== =====================

The route step had kept the adjustment of M4 and M5 (0.25) for M6, on top of an M6 track grid
that already leaves out the three tracks in seven kept for the top. Commit ``89ec722`` sets the
partition's M6 adjustment to 0.0 in every global-route session (``m6_route_adjustment`` in
``flow/tns_part/settings.tcl``). That flow has not been routed.

What it shows
-------------

- Bounding the moves after the tree works on placement parasitics: 90.9 ps against 145.9 ps,
  with the same setup.
- Without round F's moves, rounds F and G still repaired setup to +30 ps on their estimates, so
  those moves are not what closes timing.
- The miss is mainly the routed clock tree: one branch detoured by global route. Bounding the
  moves cannot mend that.

Not run: finish, sign-off, the top on these views.
