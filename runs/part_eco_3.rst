part_eco_3: the ECO on part_route_4
===================================

The partition of ``part_route_4`` went through the ECO stage (``make eco-part``, then
``make PART_ECO=1 final-part views-part``) with the flow of this round, in the build folder of
``part_route_4`` (netlist from ``7f56eb5``; the RTL there is the frozen one, which differs from
``7f56eb5``'s only in two changes equal at every register boundary). The stage aims at what
``part_route_4``'s sign-off left open: setup -39.0 ps on merge stage 5 to 6, hold on two
``scan_in`` ports, port registers 58.3 ps from the mean at the slow corner, and 92 slew pins.

Edits step (``5_3_eco_edits``, 304 s on 8 threads)
---------------------------------------------------

``flow/common/eco_fixes.tcl`` on the extracted parasitics, with arrivals as sign-off's helper
(``/opt/signoff/sdc.tcl``) measures them:

- Bare ports. ``scan_in[1]`` and ``scan_in[3]`` met their chains' first flops with no buffer
  (the chains' restitching after the tree had joined the first flop to the port's own net),
  and ``scan_out[0]`` came straight from its lockup latch; sign-off's ``port_buffers`` item
  named exactly these three. Each bare ``scan_in`` now has four BUFx2 in series (the shift
  paths from those two ports missed hold by up to 31.6 ps), ``scan_out[0]`` and ``test_mode``
  one.
- Port-register skew. 174 port registers found in the database (inputs forward and outputs
  backward through buffers and logic to the first register). Three leaf drivers of early
  request registers (53.6 to 59.3 ps ahead of the mean of 371.4 ps) got a buffer in front;
  the leaf driver of the late ones (55.8 ps behind), which hung one BUFx8 below another leaf,
  now takes that leaf's input. Resizing the drivers first had moved nothing. ::

     eco port skew: round 0, mean 371.4 ps, 74 of 174 port registers over 40 ps, worst 58.3 ps
     eco port skew: clkbuf_leaf_1_clk_regs fed one buffer higher, its port registers' worst 55.8 -> 7.9 ps
     eco port skew: round 2, mean 371.4 ps, 0 of 174 port registers over 40 ps, worst 38.7 ps

  18 edits, 14 new cells (legalized alone, at most 0.8 um), 22 nets to route.

These edits have a step of their own: in the resizer's session, any resizer command after a
database edit stopped with EST-0104 (inconsistent parasitics), and a full global route there
left partial routes on the wired nets (RSZ-0074).

Repair step (``5_3_eco_repair``, 324 s)
---------------------------------------

On extracted parasitics with plain port delays::

   before slow setup -39.0 ps (165 endpoints) hold -11.0 ps
   before fast setup 60.5 ps (0 endpoints) hold -20.6 ps
   after repair_design slow setup -22.5 ps (147 endpoints) hold -11.0 ps
   after hold repair slow setup -22.5 ps (147 endpoints) hold 22.1 ps
   after hold repair fast setup 43.9 ps (0 endpoints) hold 10.0 ps
   after setup repair slow setup 5.5 ps (0 endpoints) hold 22.1 ps
   eco: 137 instances new, resized or moved; 0 more nets lose their wires; 287 nets to route

The hold misses at the start are the edits' (the moved port-register clocks). Electrical repair
with a 10% slew margin buffered 30 nets (40 buffers), hold took 53 buffers, setup 25 buffers
and 20 resized cells. On global-route estimates for every net afterwards the step read -37.4 ps
setup and +6.7 ps hold at FF; those estimates move both ways against extraction (the edits
step read -10.8 ps on them where extraction gave -39.0 ps). The clock step then found no clock
pin over 50 ps at typical (worst 47.6 ps).

Route step
----------

The step was meant to route only the 287 nets without wires. Twice the router counted about
775,000 violations a third of the way through its first pass (775,188 with every net's guides,
775,250 with only the unwired nets' guides) and 1,739,398 at four fifths, over wires that had
routed clean in ``part_route_4``; both runs were stopped. The step now takes every signal net's
wires off and routes them all again along the guides (``ECO_ROUTE_ALL=1``), as the routed stage
does. That run, on 14 threads:

::

   [INFO DRT-0199]   Number of violations = 16451.
   [INFO DRT-0199]   Number of violations = 2010.
   [INFO DRT-0199]   Number of violations = 1435.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:55:57, elapsed time = 01:35:25, memory = 20537.27 (MB), peak = 25912.27 (MB)

5,971 s in all (``part_route_4``'s route: 6,030 s on 12 threads, 16,730 violations after the
first pass). Finish 187 s, GDS 20 s, extraction 80 s, the three timing views 152 to 161 s, each
a session of its own, run side by side; the views check found no failure. 59,662 cells
(``part_route_4``: 59,530), 7,180 flip-flops.

Sign-off
--------

The full run (``signoff run signoff/tns_part.toml -j 12 --record``, about 33 minutes, from the
build folder at ``3ff9c08``) ends ``SIGNOFF FAIL``: 25 checks pass, slack and electrical stay
open, and clocks fails only because its pending row had nothing left under it (the row is now
removed). drc passes on its draw of 85 of the die's 425 windows, as do LVS, routing (0 opens,
0 violations, nothing above M6), equivalence and the RTL match (``scan_en`` = 0), crossings,
grid, macros, power, IR drop, bench, coverage, mutants, gatesim, sdc, constrained and
exceptions. ``runs/signoff.csv`` holds its figures.

=============================== ============== ================================
Figure (sign-off, extracted)    part_route_4   part_eco_3
=============================== ============== ================================
Setup WNS, func, SS (ps)        -39.0          -50.1
Setup endpoints, TNS            115, -1.24 ns  120, -2.07 ns
Hold WNS SS / TT / FF (ps)      -31.6 / -17.3  -3.9 / -11.4 / -14.8
                                / -11.7
Hold endpoints (FF)             2 (scan_in)    42 (req_key into req_key_q)
Slew misses SS / TT / FF        92 / 79 / 111  0 / 0 / 24
Ports without a buffer          3              0
Port registers from mean, SS    58.3 ps        33.9 ps (TT 24.7, FF 20.1)
Clock-pin slew at TT (ps)       42.6           42.2
IR drop VDD / VSS               0.24% / 0.21%  0.25% / 0.21%
Power (mW)                      84.5           84.5
drc                             not run        pass (85 of 425 windows)
Cells                           59,530         59,662
=============================== ============== ================================

What the ECO closed: the bare ports, the ``scan_in`` hold misses, the port-register skew and the
slew misses at SS and TT. What it left or made:

- Setup, -50.1 ps on 120 endpoints. The worst path now runs from the request buffer's read
  pointer through the 256-entry read to the buffer banks' ``ce_in`` (``g_bank[7]``, whose
  fakeram view is typical only and carries the 10% derate); merge stage 5 to 6 is among the
  rest. The repair step had ended at +5.5 ps on the extracted parasitics of the old wires, but
  the route step then routed every net again, so those wires are gone: the setup margin the
  repair bought was spent by the new routing.
- Hold at the request ports, -14.8 ps at FF on 42 endpoints. The three early leaves got a
  buffer in front (``eco_skew_*``, about 38 ps at FF), which moved their port registers' clocks
  toward the mean and took the same amount from the input hold of ``req_key`` and ``req_id``
  into them. The repair step leaves input hold out (port hold has its own one-corner sessions
  in the tree stage, which the ECO does not run), so nothing mended it. The ECO needs a port
  hold session per corner after its repair step.
- Slew at FF, 24 pins just over (0.3296 ns); the repair's 10% margin covered SS and TT.

Own checks on the final database: layout figures at SS utilization 0.506 (pass), insertion
293.8 to 426.4 ps (pass, limit 500), register skew 132.6 ps (fail, limit 115; 100.4 ps at
typical passes); SLVT 23.9% of cells (pass, limit 35%); chain description 4 chains of 1,795 flops
with DLLx1 lockups, and the scan shift simulation on the final netlist passes (7,198 shift
cycles, 7,180 flops checked, 0 wrong).

Mutants: the check passes (26 of 30, 19 of 20), with survivors in ``tns_part_exchange_group.v``
(``u_merge.g_select[3].u_group.ab_swap`` stuck at 0) and ``tns_part_record_compare.v``
(``greater_2[30]`` of a select's compare stuck at 1) besides the scoreboard's ``age`` bit listed
before; no test has yet been written for the two new ones (``doc/verification.rst``).

``part_eco_3`` is the partition of record: every check that ``part_route_4`` passed still
passes, drc has run and passes, clocks passes, the bare ports, the ``scan_in`` hold misses and
the slew misses at SS and TT are gone; setup is 11 ps worse and new hold misses stand at the
request ports. Next: a port-hold
session per corner in the ECO after its repair step, setup repair on the extracted parasitics
of a routed database whose route is kept (an incremental detailed route that works on this
kit, or an ECO whose changes fit the old wires), and the read-pointer path to the banks.
