Runs
====

One row for each run that decided something. Times are wall time on 8 threads. WNS, TNS and
hold are in ``func`` mode with ideal clocks up to placement and propagated clocks after the
tree, setup at the slow corner and hold at the fast corner, with 5% derates, 10% on the macros
and the 30 ps and 8 ps uncertainties.

======================== ================= ========= ========== ======== ======== ===== ======== ===========
Run                      Stage reached     WNS (ps)  TNS (ns)   Hold     Overflow DRC   Cells    Area (um2)
                                           estimate  estimate   estimate
======================== ================= ========= ========== ======== ======== ===== ======== ===========
``part_synth_1``         synthesis         n/a       n/a        n/a      n/a      n/a   51,570   6,218
``part_place_1``         detailed place    -143.7    -95.5      -9.8     not run  n/a   57,299   7,572
``part_place_2``         detailed place    -32.4     -35.0      -9.8     not run  n/a   57,299   7,572
``part_place_3``         detailed place    -35.7     -40.4      -9.8     not run  n/a   57,299   7,572
``top_synth_1``          synthesis         n/a       n/a        n/a      n/a      n/a   40,364   5,651
``top_place_1``          global place      not timed not timed  n/a      not run  n/a   38,348   n/a
``part_route_1`` (tree)  clock tree        -182.4    -213.2     -79.3    not run  n/a   58,321   7,776
``part_route_1`` (route) global route      -360.4    -552.7     -82.0    0        n/a   58,321   7,776
``part_route_2``         GDS, sign-off     -313.6    -491.4     -69.9    0        0     58,321   7,776
``part_route_3``         clock tree (stop) -149.3    n/a        -225.8   n/a      n/a   n/a      n/a
``top_route_1`` (tree)   clock tree        -137.2    -0.6       0.0      n/a      n/a   44,287   n/a
``top_route_1`` (route)  global route      -721.2    -1,115.1   -4.6     0        n/a   46,190   7,044
``part_eco_1``           ECO, global route -217.7    n/a        -6.3     n/a      n/a   63,766   n/a
``top_route_2``          GDS, sign-off     -120.2    -1.5       -47.3    0        0     46,190   7,044
``part_eco_2``           GDS, sign-off     -477.9    -564.4     -38.1    0        0     63,766   8,194
``top_route_3``          GDS, sign-off     -64.5     -0.8       -48.1    0        open  45,998   7,042
``part_synth_2``         synthesis         n/a       n/a        n/a      n/a      n/a   59,605   6,890
``part_cts_trial``       global route      -505.5    -635.9     -20.6    0        n/a   n/a      n/a
``part_route_4`` (tree)  clock tree        0.0       0.0        0.0      n/a      n/a   n/a      n/a
``part_route_4`` (route) global route      -7.2      -0.1       0.0      0        n/a   59,530   8,027
``part_route_4``         GDS, sign-off     -39.0     -1.2       -11.7    0        open  59,530   8,027
``top_place_4``          global route      -138.1    -2.9       0.0      0        n/a   n/a      n/a
``part_eco_3``           GDS, sign-off     -50.1     -2.1       -14.8    0        0     59,662   8,044
``top_place_5``          global route      -183.1    -3.5       0.0      0        n/a   50,590   n/a
``top_place_6``          global route      -52.6     -0.5       0.0      0        n/a   49,046   n/a
``top_place_6`` (setup)  global route      -11.2     -0.0       not run  0        n/a   n/a      n/a
``top_place_7``          global route      -11.5     -0.0       9.2      0        n/a   50,185   7,279
``part_eco_4``           GDS, sign-off     -35.1     -1.3       -27.5    0        0     59,762   8,053
``part_eco_5``           GDS, sign-off     -24.4     -0.1       -10.5    0        0     60,108   8,082
``part_fold_1``          global route      -8.2      -0.0       0.0      0        n/a   60,425   8,117
``part_eco_6``           GDS, sign-off     +3.2      0.0        -3.4     0        open  60,638   8,124
``top_route_4`` (route)  global route      -11.5     -0.0       11.7     0        n/a   50,084   n/a
``top_route_4``          GDS, finish       n/a       n/a        -49.3    0        n/a   50,084   7,272
``part_eco_7``           GDS, sign-off     +3.2      0.0        +5.2     0        0     60,638   8,124
``top_eco_1``            ECO, global route -43.6     n/a        +7.2     yes      n/a   n/a      n/a
``top_eco_2``            GDS, sign-off     -100.7    -2.0       -31.6    0        n/a   51,834   7,414
``top_eco_3``            GDS, sign-off     -78.2     -1.1       -38.0    0        n/a   54,822   7,654
``top_route_5`` (route)  global route      -11.3     -0.0       10.7     0        n/a   50,218   n/a
``top_route_5``          detailed route    -31.5     n/a        -34.8    0        0     n/a      n/a
``part_fold_2`` (route)  global route      -131.2    -0.3       +9.7     0        n/a   59,891   n/a
``part_fold_2``          GDS, sign-off     -5.7      -0.0       -30.9    0        0     60,400   8,065
``top_route_6`` (route)  global route      -3.7      -0.0       +10.1    0        n/a   50,384   n/a
``part_fold_3``          GDS, sign-off     +21.2     0.0        +8.4     0        0     60,641   8,084
``top_route_7`` (route)  global route      -19.9     n/a        +10.4    0        n/a   50,795   n/a
``part_fold_4`` (route)  global route      -297.4    -12.5      -81.7    0        n/a   n/a      n/a
``part_fold_4``          ECO (stopped)     +30.4     n/a        +5.5     0        n/a   n/a      n/a
``part_fold_5`` (route)  global route      -21.5     -0.1       +9.1     0        n/a   59,494   n/a
``part_fold_6``          ECO (stopped)     +22.6     n/a        +5.8     0        n/a   n/a      n/a
======================== ================= ========= ========== ======== ======== ===== ======== ===========

Setup and hold figures at SS and FF rest on the SRAM macros' typical-only views
(``fakeram_256x64`` and ``fakeram_256x128`` at ``tt_1.0_25.0``, read at every corner with only
their cell delay derated and their setup and hold checks at typical values), so they are
estimates, marked in the column headers.

Records: :doc:`part_synth_1`, :doc:`part_place_2`, :doc:`top_synth_1`, :doc:`queue_depth`,
:doc:`check_floorplan`, :doc:`own_checks`, :doc:`part_route_1`, :doc:`part_route_2`, :doc:`top_route_1`,
:doc:`part_eco_1`, :doc:`top_route_2`, :doc:`top_pdn_trial`,
:doc:`part_eco_2`, :doc:`top_route_3`, :doc:`part_pdn_trial`, :doc:`part_synth_2`,
:doc:`part_cts_trial`, :doc:`part_route_4`, :doc:`top_place_4`, :doc:`top_place_5`,
:doc:`top_place_6`, :doc:`part_eco_3`, :doc:`top_place_7`, :doc:`part_eco_4`, :doc:`part_eco_5`,
:doc:`part_fold_1`, :doc:`part_eco_6`, :doc:`top_route_4`, :doc:`part_eco_7`, :doc:`top_eco_1`,
:doc:`top_eco_2`, :doc:`top_eco_3`, :doc:`top_route_5`, :doc:`part_fold_2`, :doc:`top_route_6`,
:doc:`part_fold_3`, :doc:`top_route_7`, :doc:`part_fold_4`, :doc:`part_fold_5`,
:doc:`part_fold_6`.
``part_route_2`` figures are sign-off's, extracted (setup func slow, hold func fast); DRC
counts the rules that sign-off judges. ``part_route_3`` is the count-gate RTL change with
repair after the tree, stopped in hold repair (its hold figure is the flow's, with the port
budgets as plain numbers); it is described in ``part_route_2``. ``top_route_1`` figures are
the flow's: the tree row holds ``scan_en``, the route row leaves it free, so its setup is the
``scan_en`` fan-out that sign-off holds by case analysis.
``part_place_3`` is ``part_place_2`` rerun with the final constraints, same netlist.
``part_eco_1`` figures are the ECO session's with every net on global route estimates (flow
constraints); its detailed route did not converge, so it has no sign-off figures and the
partition of record stays ``part_route_2``. ``top_route_2`` figures are sign-off's, extracted
(setup func slow, hold func fast); its DRC passed in a run of its own (745 of the die's
3,724 windows, see the record). :doc:`top_pdn_trial` tried wider and denser M7 supply straps
on that database for the drop alone. ``part_eco_2`` is the ECO of ``part_eco_1`` routed again
from scratch and signed off as a candidate (sign-off's figures); it was not taken.
``top_route_3`` is the top again from the floorplan with the fixes of ``top_route_2``'s
results; sign-off without drc (figures sign-off's, extracted), so it is not the top of record.
``part_synth_2`` is the partition's RTL after the merge and count-gate changes. ``part_cts_trial``
tried the new tree and repair stages on the old netlist without setup repair (its record).
``part_route_4`` is the new RTL through the new stages; its tree and global-route rows are the
flow's figures with plain port delays after repair, its last row sign-off's without drc. ``top_place_4`` is the top with the new pin
plan and repair stages through global route, on the new partition's placed abstract and the old
partition's timing views. :doc:`part_pdn_trial` tried denser M5 straps on ``part_route_2``.
``top_place_7`` is the top with port skew, clock slew and port-hold stages through global route,
on ``part_eco_3``'s views; its figures are the flow's (setup from the slow-corner session at
global route, hold at FF the lower of the two-corner session's and the input-port session's).
``part_eco_4`` is ``part_eco_3`` routed again from global route with the read pointer's clock
moved up the tree; figures sign-off's, extracted, with drc. ``part_eco_5`` is its third ECO
round (useful skew by clock gate, repair, input hold at FF) routed again along the round's guides
(5,071 s on 12 threads); figures sign-off's, extracted, with drc.
``part_fold_1`` is the folded flow (the ECO rounds' edits after the tree, a 30 ps setup margin
at global route) from ``part_route_4``'s tree, judged at global route (flow's figures, plain
port delays). ``part_eco_6`` is the fourth ECO round on ``part_eco_5``, routed with its wires
kept (6,793 s on 8 threads); figures sign-off's, extracted, from a run stopped for memory
after its slack check, the rest of its checks in runs of their own (drc in the DRC column).
``part_eco_7`` is ``part_eco_6`` with 22 cells given a slower threshold voltage on the paths
under 5 ps of hold (no route); figures sign-off's from its full run, SIGNOFF PASS; it is the
partition of record.
``top_eco_1`` is the top's ECO on ``top_route_4``'s routed database (port-register clocks, slew,
hold and setup repair on extracted parasitics, input and output hold at FF and SS); figures the
flow's at the end of its last steps, with every changed net on global-route estimates (setup at
SS from the slow-corner port-hold session, hold at FF from the fast-corner one; the global route
ended congested); its kept-wire route stopped with DRT-1231 in its third pass.
``top_eco_2`` is the top's ECO again with global-route estimates on the nets without wires, the
partition models' early arcs derated to 0.9 in its repairs, and every signal net routed again
along its guides (10,140 s on 12 threads, no violation); figures sign-off's (``--only
slack,electrical,levels``, with ``part_eco_7``'s views): setup and hold misses are almost all on
``in_data`` paths, which the flow's plain input delays read 37 ps (hold, FF) and 56 ps (setup,
SS) too well; slew 12 pins at SS; the clocks check passes (``--only clocks``); IR 1.88% VDD,
1.70% VSS. It was the top of record before ``top_eco_3``.
``top_eco_3`` is the top's ECO with input delays read as sign-off reads them, input hold mended at
the endpoints, the fast-corner hold step kept to the outputs, a 25% slew margin and wider M8 and
M9 straps in the finish (8,328 s route on 14 threads, no violation); figures sign-off's
(``--only slack,electrical,levels``): every setup and hold miss left is on the ingress hash
(setup 45 endpoints, hold 25 at FF); slew 5 pins at SS; the clocks check passes; IR 1.32% VDD,
1.19% VSS. It is the last top signed off in part (``--only``); its RTL came before the
ingress hash was rewritten, so HEAD's flow no longer rebuilds it.
``top_route_5`` is the top from synthesis on the rewritten hash with HEAD's flow: its
global-route row is the flow's (as ``top_route_4``'s), its detailed-route row the ECO edits
step's reading of the routed database (setup at SS, hold at FF, input delays as sign-off reads
them), before the ECO's repairs and route. Its build was lost with the machine it ran on, and
HEAD's flow builds the top on the partition's new M6 plan and the new bump array, so it is not
rebuilt as it was.
``part_fold_2`` is the partition from synthesis with the M6 plan and the folded flow (one route
and one kept-wire ECO round); its global-route row is the flow's (slow-corner setup, fast-corner
hold), its last row sign-off's, without a pass (slack, clock-pin slew).
``part_fold_3`` is ``part_fold_2``'s build taken on by the closing ECO round (no useful skew)
and the data-slew step, each with a kept-wire route; its row is sign-off's full run, which
passes (hold at the worst corner). It is the partition of record.
``top_route_7`` is the top through global route on ``part_fold_3``'s views; its row is the
flow's after the port hold steps (setup at SS, input hold at FF), not routed.
``part_fold_4`` is the folded flow with bounded useful skew after the tree and none in round F,
stopped at the data-slew step on a clock pin; its global-route row is the flow's, its second row
round G's repair step's estimates before its kept-wire route (0 violations). Its routed register
spread is 219.3 ps at SS, from one clock net that global route took round the macros.
``part_fold_5`` is HEAD's partition flow, with the M6 global-route adjustment at 0.0, through
global route; its row is the flow's at the stage's end (setup at SS, hold at the worst corner),
not routed.
``part_fold_6`` is HEAD's partition flow from synthesis through round F's kept-wire route (0
violations) and round G's repair and input-hold steps, stopped before round G's route; its row
is round G's estimates at its global route (setup at SS) and after its input-hold step (hold at
FF). The own check reads its register spread after round F's route at 103.4 ps at SS (78.4 ps
typical). The finish and sign-off were not run.
``top_route_6`` is the top through global route on ``part_fold_2``'s views with the shared bump
array; its row is the flow's after the port hold steps (setup at SS, input hold at SS), not routed.
``top_route_4`` is the top from the tree on ``part_eco_5``'s views with HEAD's flow, routed
(8,182 s on 13 threads) and finished with ``part_eco_6``'s views; its global-route row is the
flow's (slow-corner session, input hold at FF), its finish row the finish report's hold at FF
(its setup there is the ``scan_en`` fan-out, which sign-off holds); it was the top of record
before ``top_eco_2``.
