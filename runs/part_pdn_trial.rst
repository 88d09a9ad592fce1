part_pdn_trial: M5 supply strap density against the partition's IR drop
=======================================================================

``part_route_2`` read 0.83% on VDD and 0.78% on VSS against the partition's 0.6%, worst at a
clock buffer in the middle of the core (``wire21746``, at 116.2, 143.6 um). The grid has M1
and M2 rails, M2 to M5 via stacks where the M5 straps cross the rails, M5 straps of 0.12 um
and M6 straps of 0.288 um, both every 5.4 um; the M6 straps are the partition's supply pins.

``scripts/pdn_trial.tcl`` read the finished partition (``build/tns_part/6_final.odb``), ripped up
its grid, made it again from ``flow/tns_part/pdn.tcl`` with the settings below, and wrote a
trial database. Sign-off's ``power`` and ``ir`` checks then ran on each
(``signoff run signoff/tns_part.toml -D build=build/tns_part_pdnN --only power,ir``, 806 s each).
The signal wires stayed as routed, so the trial databases serve the drop alone.

====== ============== ============== ========== ========== ======================
Trial  M5 pitch (um)  M6 pitch (um)  VDD        VSS        Worst point
====== ============== ============== ========== ========== ======================
0      5.4            5.4            0.834%     0.782%     wire21746
1      2.7            5.4            0.344%     0.318%     wire21746
2      2.7            2.7            0.339%     0.312%     wire21746
====== ============== ============== ========== ========== ======================

Trial 0 rebuilds the grid of ``part_route_2`` and gives its figures (0.83429% and 0.78243%), so
the trials measure the grid alone. Power was 83.4 mW in each. Halving the M5 pitch gives the
rails twice as many via stacks and half the rail length to the nearest stack, and takes the
drop to 0.34%. Denser M6 adds almost nothing, so the drop sits in the rails and the via stacks,
not in the straps.

Decision: the partition's flow takes M5 straps every 2.7 um (``m5_strap_pitch`` in
``flow/tns_part/settings.tcl``) and keeps M6 at 5.4 um. The straps take about 14% of the M5
tracks, against 7% before; the next partition run's global route judges whether that costs
routability. With the top's 1.74% / 1.64% (``top_route_3``), the two levels add to about 2.1%
against 2.4%.
