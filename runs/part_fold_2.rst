part_fold_2: the partition with free M6 tracks for the top, folded flow
=======================================================================

The partition from synthesis with ``make PART_FOLD=1 fold-part`` on 12 threads, at commit
``39367bb`` (the M6 plan), in an empty build folder. Its M6 track grid keeps four tracks of
every seven for the partition, and its abstract shows the M6 shapes as drawn
(``runs/check_floorplan.rst``). The synthesis is that of the frozen RTL (``5b54fb0``), so the
netlist differs from ``part_route_4``'s in the two places that the README names. It is the
first route of the folded flow (``part_fold_1`` was judged at global route only).

Stages
------

==================== ========= =============================================================
Stage                Time (s)  Result
==================== ========= =============================================================
synthesis            81        59,605 cells
floorplan            15        free M6 tracks at placement 36.0% (check passed)
placement            237       setup +15.5 ps in ``func`` at placement
tree, repair, hold   299       setup and hold met after the tree (flow constraints)
edits after the tree 176       15 instances, setup -4.8 ps at SS (4 endpoints)
global route         792       setup -131.2 ps at SS (20 endpoints, TNS -0.34 ns), overflow 0
detailed route       2,708     0 violations, 466,661 um, 632,484 vias
ECO edits            253       41 of 52 clock gates moved by useful skew, 23 port and clock edits
ECO repair           231       335 cells new, resized or moved
ECO input hold       131       155 cells, input hold at FF +40.1 ps before its route
ECO route            1,831     997 nets routed again, every other net's wires kept, 0 violations
finish and views     330       abstract, three timing views (one corner a session)
==================== ========= =============================================================

The global-route miss is two nets that the repair had buffered and the incremental global
route then took round a detour. The worst (-131.2 ps into ``u_merge.stage5_records[505]``)
is a single-load net from a placement buffer 114 um south of its flip-flop, whose guide runs
on M3 from y = 34 um up to 203 um and back down on M5 (49.7 fF, 712 ps of slew at the pin).
The next is -49.8 ps, the rest under 17 ps. The ECO round, which repairs on extracted
parasitics, was left to take them, since that is its job in the folded flow.

M6 carries 25,417 um of the partition's wiring (M3 175,833 um, M5 111,448 um).

Sign-off
--------

``signoff run signoff/tns_part.toml -j 8 --out build/signoff/tns_part`` at commit ``5448859``
(beside the top's stages on 4 threads): **SIGNOFF FAIL**, 26 checks passed, failed slack,
clocks and record. drc, lvs, routing (0 violations), equiv, crossings, electrical, grid, ir,
power (84.5 mW) and mutants pass.

========================== ============================ ==========================
Figure                     ``part_fold_2``              ``part_eco_7``
========================== ============================ ==========================
Setup at SS (estimate)     -5.7 ps, 3 endpoints, from   +3.2 ps
                           ``rst_n``
Hold at FF (estimate)      -30.9 ps, 5 endpoints        +5.2 ps
Hold at SS, TT             -14.1 ps (2), -25.3 ps (5)   +21.0 ps, +13.2 ps
Clock-pin slew at TT       70.9 ps, 16 of 7,184 pins    41.1 ps
Register skew (own check)  157.8 ps SS, 123.5 ps TT     108.5 ps SS, 85.2 ps TT
Cells, cell area           60,400, 8,064.9 um2          60,638, 8,124.0 um2
========================== ============================ ==========================

The hold misses are between registers of the merge pipeline (the worst
``u_merge.stage4_retained[383]`` into ``stage4_retained[373]``, a scan shift path). The round's
hold repair before its route reached only the input ports (``5_3f_hold``), and the repair step's
register-to-register hold read -4.5 ps at SS on estimates. The slew misses are the leaves of
one clock gate copy's tree (``clkbuf_2_1__f_u_merge.u_gate_stage6.u_icg_split8_gclk``, a BUFx12f
with ten registers), which the round's useful-skew moves (41 of 52 gates) left after the
tree's clock-slew stage.

A trial of the threshold-voltage step (``flow/common/vt_hold.tcl``, 5 ps margins) on the
round's routed database, outside the flow, swapped 92 cells and took hold at FF from -30.9 to
-17.8 ps and at SS to +15.5 ps, setup at SS staying at +4.3 ps on its count; the two left are
scan shift paths (``stage4_retained[373]/SI``, ``stage4_records[328]/SI``), which need delay
cells and a route. Not taken into the flow yet.

Own checks on the final database: utilization 0.507, insertion 317.0 to 474.9 ps at SS (limit
500), skew over the limit as above, SLVT 24.0%, scan shift simulation passes (4 chains, 7,198
shift cycles), free M6 tracks 36.0% (``check-abstract-part``).

Not run: the top on these views beyond global route, flat timing.
