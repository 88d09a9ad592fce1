part_cts_trial: the partition's new tree and repair stages on the part_route_2 netlist
=====================================================================================

The new clock-tree and repair stages were tried on the placed database of the RTL that
``part_route_2`` used (``build/tns_part/3_place.odb``), before the RTL changes of
``part_synth_2``. Each stage ran as the flow runs it; setup repair was left out of some trials,
as said below, because it could not finish in the time at hand.

Tree. Clock gates over 100 registers were copied per cluster of 40 (the eight merge-stage
gates of 520 to 538 registers each became 16 copies, 120 copies in all), leaves of at most 20
registers within 30 um, levels balanced, macro and leaf buffers fed from sources within 40 um.
At the typical corner on placement parasitics the registers' arrivals spread from 232.8 to
314.3 ps (81.5 ps); adding the gates and their copies to the balance rounds gave 245.2 to
325.8 ps (80.6 ps), so the spread does not come from the gates. Inside the merge stages the
arrivals spread over 70 ps, and the port registers stood up to 40 ps behind the mean.

Scan. Stitched by location before the tree, 2,297 shift paths missed hold at the fast corner
after it, by up to 70 ps. Stitched again in clock-leaf order after the tree, 717 missed
(chains kept their flops) and 679 (one path over all leaves cut into four chains of 1,782);
hold repair then took 683 s and 1,201 buffers.

Ports. Hold at the ports, one corner a session with that corner's mean arrival: 156 endpoints
at the fast corner (worst -72.6 ps) took 665 buffers; the slow corner's session then found none
(worst +13.2 ps). The typical corner's clock-pin slew stage added 8 buffers and left 46.0 ps as
the worst clock-pin slew on placement parasitics.

Global route: no overflow (M5 at 26.7% with the denser supply straps), 1,198 s with electrical
and hold repair. Without setup repair the worst path read -505.5 ps at the slow corner:
``u_merge.stage5_records[258]`` to ``stage6_records[219]``, with 319 ps in one long-wire buffer
and the launch clock 100 ps later than the capture clock (two copies of the merge-stage gates
in different branches)::

   2   32.3   46.8  319.0  861.6 v wire23756/Y (BUFx16f_ASAP7_75t_R)
   ...
                            -505.5   slack (VIOLATED)

Setup repair. Every move timed most of the design again (``Search::findRequireds`` from
``repairSetup`` in each sample of the running process), about 3 s a move at 6 threads on
60,000 cells: a pass over 3,605 endpoints had made 150 moves after seven minutes, and a repair
at the top's global route made no reported move in 40 minutes. The flow therefore bounds setup
repair to 400 moves a stage (``setup_repair_moves``) and counts on the RTL for the margin.

Not run: setup repair to its end, detailed route, sign-off. These databases were not kept.
