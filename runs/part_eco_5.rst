part_eco_5: the third ECO round, routed again along its guides
==============================================================

``part_eco_4``'s third ECO round (``make eco3-part``; useful skew by clock gate, repair on
extracted parasitics, input hold at FF alone, described in ``runs/part_eco_4.rst``) had failed
in its kept-wire route. This run routes the same database (``5_5_hold.odb``) with every signal
wire taken off, along the guides of the round's incremental global route
(``ECO3_ROUTE_ALL=1``, commit ``1e47833``), then finishes it with
``make PART_ECO=3 final-part views-part``. The round's steps before the route ran in the last
session with the extraction inside each step; HEAD's steps extract in a session of their own
(see below), which the fourth round showed to read the same figures, but the third round's
steps were not run again that way.

Route, finish and views
-----------------------

``5_5_route``: 5,071 s on 12 threads, 0 violations (16,284, 2,038, 1,373, 16, 6, 6, 0 after
each pass). Finish 180 s, GDS 13 s, extraction 72 s, the timing views 100, 91 and 85 s (one
corner a session; views check: 0 failures). 60,108 cells (7,180 flip-flops, 7,197 buffers),
cell area 8,082.3 um2, utilization 50.7%, SLVT 23.8%.

Sign-off
--------

``signoff run signoff/tns_part.toml -j 3 --record``, every check including drc, 5,170 s on 3
threads beside other jobs, from ``1e47833`` (the commits made during the run change flow
scripts only): **SIGNOFF FAIL**, 26 checks pass. ``electrical`` fails only because nothing
fails under its pending row any more (sign-off: "remove the row"); ``slack`` is open.

=============================== ============== ==============
Figure (sign-off, extracted)    part_eco_4     part_eco_5
=============================== ============== ==============
Setup WNS, func, SS (ps)        -35.1          -24.4
Setup endpoints, TNS            102, -1.27 ns  16, -0.083 ns
Worst setup path                walk_valid to  walk_valid to
                                bank ce_in     bank ce_in
Hold WNS SS / TT / FF (ps)      -18.7 / -25.8  met / -1.9
                                / -27.5        / -10.5
Hold endpoints TT / FF          46 / 63        6 / 55
Slew pins over SS / TT / FF     16 / 1 / 1     0 / 0 / 0
Port registers from mean        37.3 ps        45.4 ps
Clock-pin slew at TT            42.9 ps        41.5 ps
IR drop                         0.24%          0.26%
Power                           84.52 mW       84.62 mW
=============================== ============== ==============

Every hold miss is at the request ports again (``req_key``, ``req_id`` into their port
registers), as in ``part_eco_4``. drc, LVS, routing, equivalence and the RTL match against the
frozen RTL, crossings, clocks, IR, power, bench, coverage, mutants (the same survivors) and
gatesim pass.

Own checks on the final database (``scripts/layout_figures.tcl``, ``scripts/vt_share.py``,
``scripts/chain_description.py``, ``scripts/scan_shift_sim.sh``): scan shift simulation from
the generated chain description passes (4 chains of 1,795, 7,198 shift cycles), SLVT 23.8%,
insertion 324.8 to 440.1 ps at SS (limit 500), register skew 115.3 ps at SS against 115 (fails
by 0.3 ps; ``part_eco_4``: 124.3 ps) and 86.3 ps at typical.

Estimates against sign-off
--------------------------

The round had estimated setup +7.2 ps at SS and input hold +10.1 ps at FF (extracted
parasitics for the kept nets, global route for the changed ones); after the full re-route
sign-off read -24.4 ps and -10.5 ps. A full re-route moves both by 20 to 30 ps, more than the
round's repair margins (setup 5 ps, hold 10 ps), so the fourth round repairs with 30 ps and
40 ps, and keeps the wires it does not change.

Why the kept-wire route had failed
----------------------------------

Each ECO step extracted parasitics in its own session and then wrote its database.
``extract_parasitics`` encodes every net's wire anew: in a session that read ``5_5_eco.odb``
and extracted it, the wire of each of the 60,783 routed nets changed (its entry count, e.g.
79 to 14 for ``_00003_``; trial script outside the flow). A trial on ``5_5_eco.odb`` as routed,
with 19 nets' wires taken off and every other net keeping its wires and guides (a script
outside the flow, 12 threads), read 214 violations at three tenths of the first pass and 565
at its end (21.5 minutes), against 767,212 and 2,005,414 on the third round's database, whose
steps had extracted in-session. It was stopped in the second pass. Since commit ``038a70d``
the ECO steps read parasitics that ``flow/common/extract.tcl`` extracts in a session of its
own, which writes no database, and a kept-wire route keeps every net's guides.

Fourth round, not routed
------------------------

The fourth round (``make eco4-part``, the rounds after the second now written once as
``ECO_ROUND`` in the Makefile) ran on ``part_eco_5``'s routed database with the separate
extraction, repair margins of 30 ps (setup) and 40 ps (input hold at FF), and a kept-wire route
(``ECO4_ROUTE_ALL=0``), on 4 to 14 threads, from ``3d686b0`` to ``14c9bea``:

- ``5_6_edits`` (468 s): its first figures equal sign-off's (setup -24.4 ps at SS on 16
  endpoints), which shows that the separately extracted parasitics are read as before. Useful
  skew moved 11 of 34 clock gates; -14.4 ps at SS afterwards (global route for the 16 changed
  nets). Two earlier tries stopped in ``skew_clock_gates``: a new buffer took a name that the
  third round had left, and ``dbNet_create`` returned NULL (fixed in ``aa2da6c``).
- ``5_6_repair`` (398 s): -55.6 ps at SS before it, not -14.4: the mean clock arrival that the
  plain port delays count from fell from 373.7 to 356.2 ps, since the clock nets that the edits
  changed, the trunk among them, are estimated from global route, which reads them faster than
  their routed wires. The third round had the same fall (373.9 to 342.9 ps), which may be part of
  why its estimates missed sign-off by 30 ps. Setup +30.2 ps after the repair, -4.0 ps once
  legalized on global-route estimates; hold +17.5 ps SS. Two earlier tries stopped in
  ``repair_design`` with RSZ-0074: global route reached 5 of the 6 pins of ``net6593`` and 1 of
  the 2 of ``net10500``, both into ``_80640_``, which the third round had resized; the repairs now
  leave those nets alone (``ECO_KEEP_NETS``).
- ``5_6_hold`` (121 s): input hold at FF -14.1 to +40.4 ps (+6.8 ps on global-route estimates
  for every net). 530 cells new, 167 resized, 9 moved against ``part_eco_5``; 1,444 nets to
  route.
- ``5_6_route``, 1,444 nets to route, every other net keeping its wires and guides: 0 violations at a fifth of the first
  pass, 1,092 at three tenths, 3,044 at its end (22 minutes on 14 threads), 641 after the second
  pass; then, at the start of the third, DRT-1231 (a pin without access point) on
  ``u_merge.stage2_records[3]$_DFF_P_/SE``, a kept net's pin, and the run stopped (3,057 s).
  With that net's wires taken off (``ECO_UNWIRE_PINS``) the second try reached the same point
  (3,046 violations after the first pass, 641 after the second) and stopped with DRT-1231 on
  ``u_merge.stage5_records[46]$_DFF_P_/SI`` (3,121 s). No new, moved or resized cell lies within
  3 um of either flip-flop, and the router's pin access had scanned every cell (212,023 pins), so
  why these pins had no access point is not known: a probe (a script outside the flow) read one
  preferred access point on each of them in ``5_6_hold.odb``, before and after ``pin_access``
  over the whole database. Both pins are now listed; a third try was not
  started, since it could not have finished inside this session.

So the kept-wire route works up to its third pass, with violations in the thousands rather than
the millions, and the fourth round has no routed database. ``part_eco_5`` stays the partition
of record.
