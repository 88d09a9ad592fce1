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
