top_pdn_trial: M7 supply straps against the top's IR drop
=========================================================

Question: how wide and how dense must the top's M7 supply straps be for the drop with the
partitions' power to stay under 1.8%? ``top_route_2`` read 3.12% on VDD and 2.95% on VSS
with its straps of 0.288 um every 10.8 um.

Method: ``scripts/pdn_trial.tcl`` reads the finished top (``top_route_2``, 6_final.odb),
rips up its supply grid, makes it again from ``flow/tns_top/pdn.tcl`` with other M7 straps,
and writes a trial database. Sign-off's ``power`` and ``ir`` checks then run on it
(``signoff run signoff/tns_top.toml -D build=build/tns_top_pdnN --only power,ir``), with the
798 + 798 bump feed points and each partition's 83.5 mW of ``signoff/tns_top.toml``. The
signal wires stay as routed, so the new straps may overlap them and a few M6 to M7 vias are
left out where a wire stands (PDN-0110 warnings: 165 in trial 0, 12 in trial 2); the trial
databases serve the drop alone and were not routed, checked for DRC or streamed.

Results (worst drop, static):

====== ============== ============= ========== ========== =============================
Trial  M7 width (um)  M7 pitch (um) VDD        VSS        Share of M7 in supply straps
====== ============== ============= ========== ========== =============================
0      0.288          10.8          3.12%      2.95%      5%
1      0.544          5.4           1.86%      2.21%      20%
3      0.544          3.6           1.94%      1.92%      30%
2      0.544          2.7           1.74%      1.64%      40%
====== ============== ============= ========== ========== =============================

Trial 0 rebuilds the grid of ``top_route_2`` and gives its figures to the last digit (3.1193%
and 2.9487%), so the trials measure the grid alone. The worst point stays at the partitions
(``u_part7`` on VDD, ``u_part0`` on VSS) in every trial; the top's own cells read at most
1.21% / 1.39% in trial 0 and 1.09% / 1.10% in trial 2 (from the voltage files of the runs).
0.544 um is the widest M7 in the layer's width table, so density is the remaining knob. Only
trial 2 passes, by 0.06 and 0.16 points; VDD at 3.6 um reads worse than at 5.4 um, so the
drop does not follow the strap count alone, and the margin is thin.

Decision: the top's flow takes 0.544 um every 2.7 um (``flow/tns_top/settings.tcl``) for the
next top run (``top_route_3``). It leaves 1.5 um of M7 between straps for the top's signals
(23 tracks of 0.064 um). Its global route judges whether the spine still routes; the drop is
judged again by sign-off on that run's own routed grid.

Not done: denser straps over the partitions alone (a macro grid of their own), and more
bump feed points; neither was tried.
