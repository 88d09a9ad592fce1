part_eco_7: hold at FF mended by threshold voltage alone
========================================================

``part_eco_6``'s routed database (``5_6_eco.odb``) through the new step ``make vt-part``
(``flow/common/vt_hold.tcl``, Makefile ``VT_HOLD_MARGIN_PS`` 5 and ``VT_SETUP_MARGIN_PS`` 5),
then ``make PART_ECO=5 final-part views-part``, at commit ``d0566e9``. The
step reads the database's parasitics, extracted in a session of their own, with both corners
loaded and the port delays as plain numbers; it takes on the paths between registers (the
ports have their own hold repair in the ECO rounds). For each endpoint under 5 ps of hold
slack it walks the data path from the endpoint back to the launching register and gives each
cell the next slower flavour of the same cell (SLVT to LVT, LVT to RVT), keeping a swap only if
every setup path through the cell keeps 5 ps at SS. Clock-network cells, clock gates and lockup
latches are never swapped. The flavours share outline and pins, so no wire changes and no
route follows; only the GDS changes.

Step
----

- Seen failing once: with a setup margin of 10 ps the step left the two scan shift paths at
  -3.4 and -2.3 ps (their launching registers' functional paths have less than 10 ps of setup
  after the swap) and stopped with its error (``vt_hold: 2 endpoints still miss hold``). The
  margin is 5 ps now: the step's setup at SS on ``part_eco_6`` (+3.2 ps) equals sign-off's.
- At 5 ps (148 s, 4 threads): 16 endpoints under the margin, 22 swaps (10 on buffers and gates
  in the paths: eight buffers, a NAND2 and an OR3; 12 launching flip-flops, SDFHx1 LVT to RVT), then none. Before: setup +3.2 ps
  at SS, hold -3.4 ps at FF and +16.1 ps at SS; after: +3.2, +5.2 and +21.0 ps. The swaps are
  listed one a line in ``build/tns_part/reports/vt_hold.txt``.
- Finish 191 s, GDS 16 s, extraction 68 s, timing views 109, 120 and about 100 s (one corner a
  session; views check: 0 failures), abstract 10 s. The abstract and the three timing views are
  byte for byte ``part_eco_6``'s (the swapped cells lie on no path to or from a port), so the
  top's views do not change. 60,638 cells, cell area 8,124.0 um2, utilization 50.8%.

Own checks on the final database
--------------------------------

Register skew 108.5 ps at SS (limit 115), 85.2 ps at typical; insertion 329.9 to 438.4 ps at
SS (limit 500); utilization 0.508; SLVT 23.8% (L 13,379, R 32,824, SL 14,435; limit 35%); chain
description from the final database, 4 chains of 1,795 with DLLx1 lockups; scan shift
simulation from that description passes (7,180 flip-flops, 7,198 shift cycles).

Sign-off
--------

``signoff run signoff/tns_part.toml -j 4 --record --out build/signoff/tns_part_pass`` at commit
``acb9606``, 4,888 s (beside the top's ECO steps, a CI run and, from its routing check on, the
top's detailed route): **SIGNOFF PASS tns_part**, 28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record (its 16 figures were written to ``runs/signoff.csv``).

- slack: 72 of 72 items. Setup +3.2 ps at SS, +138.5 ps at TT, +201.0 ps at FF in func, capture
  and bist (shift +4.12 ns); hold +21.0 ps at SS, +13.2 ps at TT, +5.2 ps at FF in every mode.
- clocks: port registers 45.1 ps from the mean, clock-pin slew 41.1 ps at typical, register
  skew 102.5 ps in sign-off's count; electrical 25 of 25; ir 0.26% (1.8 mV); drc 3 of 3 (85 of
  425 windows, 40,445 markers in the 13 rules that stock blocks break too, not judged); routing
  6 of 6 (0 router violations); lvs, equiv, rtl, crossings, gatesim (24 of 24), mutants (26 of
  30 and 19 of 20, the same five survivors as ``part_eco_5`` and ``part_eco_6``), bench,
  coverage, power (84.7 mW), goals and the rest pass.

An earlier full run on the same files (``--out build/signoff/tns_part``, commit ``d0566e9``,
4,631 s) ended SIGNOFF FAIL on one item only: slack passed every timing item, and failed
because ``signoff/pending`` still listed ``tns_part:slack`` ("nothing fails under the pending
row"). The row was removed (``acb9606``) and the run made again.

This is the first full sign-off pass of the partition. The top has not yet been signed off on
it: the top's ``levels`` check needs this run beside the top's in one build folder
(``runs/top_eco_1.rst``).
