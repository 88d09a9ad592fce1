part_eco_2: partition ECO routed again from scratch, and its sign-off
=====================================================================

The ECO of ``part_eco_1`` (hold, slew and clock-slew repair on the routed ``part_route_2``,
63,766 cells) had a database after its clock step (``5_3_eco_clk.odb``) but no detailed
route. This run took that database, in a folder beside the partition of record
(``build/tns_part_eco``), through the new route step of ``flow/tns_part/eco.tcl``
(``ECO_STEP=route``): every signal wire destroyed (54,595 nets), pin access, the route stage's
global route with its layer adjustments, and a detailed route from scratch. It was then
finished (``make PART=build/tns_part_eco PART_ECO=1``: fill, final database, GDS, extraction)
and judged by a full sign-off run on that folder (``signoff run signoff/tns_part.toml -D
build=build/tns_part_eco``, build/signoff/tns_part_eco).

Route
-----

Global route: 0 overflow, 607,894 um; on its estimates (flow constraints) setup -422.4 ps slow
(4,070 endpoints), hold -43.1 ps slow and -46.5 ps fast. The ECO session before had read
-217.7 / +9.8 / -6.3 ps on a global route over the old wires.

Detailed route on six threads, beside the top's DRC run and other jobs:

========= ============ ==========
Iteration Violations   Time (min)
========= ============ ==========
0         17,720       34.3
1         2,209        45.2
2         1,343        25.4
3         26           11.9
4 to 7    10, 4, 4, 0  3.0
========= ============ ==========

2 h 0 min in all, 24.9 GB peak; ``part_route_2``'s own route had read 17,608, 2,071, 1,468
and 36 in its first iterations. The script then stopped with an error after writing
``5_3_eco.odb``: its file had been edited while it ran, and OpenROAD reads a script as it goes,
so the lines after ``write_db`` were read at shifted offsets. The database was complete (the
router's last report reads 0 violations, and sign-off's routing check passes on it).

Sign-off on the candidate
-------------------------

============================== ============================ ==================================
Figure                         ``part_route_2`` (record)    ``part_eco_2`` (candidate)
============================== ============================ ==================================
Setup, func SS                 -313.6 ps, 3,807 ends        -477.9 ps, 3,817 ends, -564.4 ns
Setup, func TT                 -41.2 ps                     -178.2 ps, 516 ends
Setup, func FF                 +98.3 ps                     -16.3 ps, 53 ends
Hold SS / TT / FF              -94.2 / -79.0 / -69.9 ps     -32.5 / -32.4 / -38.1 ps
Slew over 0.32 ns (func SS)    16 pins, worst 0.52 ns       108 pins, worst 0.94 ns
Clock-pin slew at TT           132 ps, 41 pins              62.7 ps, 2 pins
Port skew (func SS)            54 ps                        62.8 ps, 15 of 176 registers
IR drop VDD / VSS              0.83% / 0.78%                0.73% / 0.68%
============================== ============================ ==================================

The worst setup path is now a merge-stage path (``u_merge.stage5_records[509]`` to
``stage6_records[346]``); the worst hold paths end on scan-in pins (``u_counts`` retained
bits, ``u_merge.stage5_n[3]``). LVS, routing, equivalence, crossings, the grid, power,
parasitics, corners, the RTL match, coverage, the bench, the macros, gate-level runs, the
constraint checks, DRC and mutants pass on it (24 checks; SIGNOFF FAIL with ir, slack,
clocks and electrical open and ``record`` failing, since its figures differ from those
recorded for ``part_route_2``). The run took 4,112 s on four cores.

Decision: not taken. Hold is better by 30 to 60 ps but not met, clock-pin slew nearly met, and
setup is 164 ps worse at
the slow corner and now misses at the fast one, with seven times the slew misses: the ECO's
setup repair had worked on mixed parasitics (``part_eco_1``), and the new global and detailed
route changed every net's wiring with no electrical or timing repair after it. The partition
of record stays ``part_route_2``; the top and the flat timing keep its views and netlist.

What the figures ask of the next ECO: repair after the new global route (electrical first,
then setup and hold on its estimates, as the route stage does), or an ECO that keeps the
old wires of untouched nets, so that only the repaired nets change.
