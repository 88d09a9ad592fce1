top_route_3: the top again from the floorplan, with the fixes that top_route_2 called for
=========================================================================================

The top was built again from its synthesis netlist (the same as ``top_route_1`` and
``top_route_2``) in a folder beside the top of record (``build/tns_top_r3``, ``make
TOP=build/tns_top_r3``), with the partition of record (``part_route_2``: its abstract as
rewritten by ``make views-part``, and its slow and fast views). The top's flow carried four
changes against ``top_route_2``:

- M7 supply straps of 0.544 um every 2.7 um in place of 0.288 um every 10.8 um
  (``top_pdn_trial``: 1.74% / 1.64% of drop on ``top_route_2``'s database);
- ``repair_tie_fanout`` after the port buffers, one tie cell beside each constant output's
  buffer (29 TIEHI and 48 TIELO inserted), where one TIELO had driven 48 buffers across the
  spine at 1.1 ns of slew;
- DLLx2 and DLLx3 barred from the repairs, so that the lockup latches stay DLLx1;
- the two ingress clock gates (``u_beat_gate`` and ``u_skid_gate``, 308 registers each) split
  into eight copies each of at most 40 nearby registers before the tree
  (``flow/tns_top/gate_split.tcl``); the queues' gates (73 to 80 registers) stay whole.

Stages
------

=========== ============ ====================================================================
Stage       Time (s)     Figures (flow constraints)
=========== ============ ====================================================================
floorplan   26           12 M6 to M7 vias left out at the partitions' halo edge (PDN-0110)
placement   1,052        worst setup -343.4 ps (as ``top_route_1``), chains 1,965 x 3 + 1,966
tree        81           2 gates split into 16
repair      865          setup slow -4.5 ps, 1 endpoint (``top_route_1``: -137.2 ps, 7)
global      669          0 overflow; M7 demand 6.66% of a resource cut by the straps to 661,056
                         (``top_route_1``: 4.67% of 1,021,759); 807,012 um
=========== ============ ====================================================================

The tree stage's setup figure holds ``scan_en`` by case analysis, as in ``top_route_1``; the
global route's leaves it free, so its -763.4 ps (``top_route_1``: -721.2 ps) is the
``scan_en`` fan-out that sign-off holds. The balance of the four node taps against the
partitions ended within -6.6 to +10.7 ps.

Detailed route
--------------

On eleven threads, beside other jobs (a partition sign-off run and a clean-clone CI run for
part of the time):

========= ============ ==========
Iteration Violations   Time (min)
========= ============ ==========
0         17,069       40.8
1         2,476        54.2
2         1,829        30.4
3         54           19.0
4 to 6    1, 1, 0      5.3
========= ============ ==========

Total 9,302 s (2 h 35 min), 30.8 GB peak: converged to 0 violations, as ``top_route_2`` did
(17,141, 2,516, 1,749, 42, 1, 1, 0 in 9,646 s on eight threads).

Finish
------

Fill, final database (213 s), GDS with the partition's layout merged (45 s) and extraction
(74 s). 45,998 cells (7,042.1 um2), SLVT 4.8%. The four top lockup latches are DLLx1, and 77
tie cells stand beside the constant outputs' buffers. The flow's own extracted report
(``constraints/tns_top/flow.sdc``, ``scan_en`` free): setup -721.1 ps slow (the ``scan_en``
fan-out), hold -41.3 ps slow and -48.1 ps fast, 302 hold endpoints at fast, register to
register in the spine nodes' queues as in ``top_route_2``; 67 pins over the 320 ps slew limit
(``top_route_2``: 102), the worst 392.7 ps (``top_route_2``: 1,107 ps).

Picture: ``runs/tns_top_r3_routed.png``, from the GDS without the M8 and M9 mesh, by the same
script as the top of record's (``klayout -zz -rd gds=build/tns_top_r3/6_final.gds -rd
image=runs/tns_top_r3_routed.png -rd width=300 -rd skip="80 90" -r flow/gds_image.py``). The
M7 straps every 2.7 um now cover the partitions and the spine alike.

Sign-off
--------

``signoff run signoff/tns_top.toml -D build=build/tns_top_r3`` with every check that reads the
layout but drc (gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults; build/signoff/tns_top_r3), six cores, beside flat timing
and other jobs. The RTL-only checks (design, bench, coverage, mutants) passed the same day on
the unchanged RTL (CI).

- Pass: size, placement, structure, grid, equivalence (the gate copies included), macros,
  crossings, power, the RTL match, gate-level runs (24), parasitics, corners, LVS.
- ir: the drop passes at both rails against 1.8%, with each partition's 83.5 mW: 1.74% on
  VDD at ``u_part7`` and 1.64% on VSS at ``u_part0`` (read from the run's voltage files), the
  figures that the grid trial had given on ``top_route_2``'s database. The check fails only on
  the pending row of ``top_route_2``'s drop, which nothing fails under here.
- slack, open: setup -64.5 ps at SS (func, capture, bist, tap), 43 endpoints, -0.81 ns, worst
  ``in_data[192]`` to ``u_ingress.beat[145]``: the beat-gate enable path (-120.2 ps in
  ``top_route_2``) no longer leads. Hold -41.3 ps SS (25), -40.6 ps TT (83), -48.1 ps FF
  (323 endpoints, -2.84 ns), register to register in the spine nodes' queues as before, and
  output hold -9.4 ps FF on ``out_data`` (41 of 118).
- electrical, open: 63 pins over 0.32 ns at SS (24 TT, 27 FF), worst 0.393 ns at an output
  buffer (``top_route_2``: 94 pins, 1.107 ns).
- clocks, open: port registers up to 64.5 ps from the mean at SS (81 of 701; ``top_route_2``:
  71.2 ps), clock-pin slew at typical 132.3 ps in func (87 pins; was 114.9 ps) and 168.5 ps in
  bist and tap (119 pins, worst ``u_tap.instruction[1]``; was 153.4 ps).
- sdc, constrained and exceptions pass; levels stays open (no passing run of the partition);
  goals ERROR, since the bench, whose figures the goals read, was left out of this run.
- routing: ERROR in this run, not a finding of the layout: one of the check's router tiles
  was stopped by the kernel for memory (-9) while flat timing (17.5 GB) and a DRC run shared
  the machine. Run again alone (``--only routing``, build/signoff/tns_top_r3_routing): PASS,
  701,410 um of wire (as sign-off reports it, 7.0141e+05). The drc run was stopped the same way before its first window.

The run ended SIGNOFF FAIL after 5,076 s: 16 checks pass; routing, ir (its stale pending row)
and goals fail for the reasons above; slack, clocks, electrical and levels are open.

Own checks on this database (``make -k TOP=build/tns_top_r3 CHECKS=build/checks_r3``, with
the partition's final database): chains 36, 64,885 of 64,885 flops described, the four top
lockups DLLx1; scan shift PASS through all 36 chains (7,882 cycles); BIST from the TAP PASS,
96 macros in 5,200 cycles; SLVT 4.8%, PASS. ``check-layout-top`` fails at the slow corner:
skew 129.1 ps (limit 115; ``top_route_2``: 141.0), ``u_part3`` 69.7 ps ahead of the top's mean
(limit 50; was 53.4), insertion at most 1,052.3 ps (limit 1,000; was 961.5).

Flat timing (``scripts/flat_timing.sh`` on this top's final netlist and the partition's, func
mode only, two sessions side by side, build/tns_top_r3/flat)::

  mode  corner  setup_wns  setup_tns_ns failing  hold_wns  hold_tns_ns failing  worst hold by kind
  func  slow      -313.6      -3932.1    30499     -73.1        -67.7    5831  part-part -73.1, top-top -41.3, part-top -29.8
  func  fast        98.3          0.0        0     -61.7       -164.3   13272  part-part -61.7, top-top -48.1, part-top -47.5

The partitions' own misses lead as before; across the partition edge the worst hold is
-47.5 ps at fast (``top_route_2``: -48.4 ps).

Not run: drc (about 2 h 15 min on eight cores, which the session had no longer left), flat
timing in the other four modes, and its views. So ``top_route_2`` stays the top of record.
