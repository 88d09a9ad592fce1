top_route_5: the top from synthesis with the ingress hash as a prefix adder
=========================================================================

The whole top again from synthesis (``make`` with the defaults, ``TOP_ECO=1``), with
``part_eco_7``'s views, 10 threads up to global route and 14 for the detailed route, in a build
of its own. Synthesis through global route ran at commit ``b2cb418``; the detailed route and
the ECO steps at ``8cc1540``, whose scripts for the earlier stages are the same. Changes from
``top_route_4`` and ``top_eco_3`` (``runs/top_eco_3.rst``):

- **Ingress hash** (``rtl/top/tns_group_hash.v``). ``top_eco_3`` missed setup at SS by 78.2 ps
  on 45 endpoints, every one from ``in_data`` through the hash into the beat registers, and hold
  by up to 41.7 ps on the short paths into the same registers. The multiply modulo 2048 was
  left to synthesis, which made a ripple chain of 12 cells (15 in the routed netlist, three of
  them buffers). It is now a carry-save row and a three-level prefix adder, each output bit an
  xor of group bits with one carry last, with kept nets so that synthesis starts from that
  form. Timed at SS after synthesis, without wires, from a group pin to a beat register:
  359 ps through 12 cells before, 286 ps through 8 cells (two of them buffers) now. The
  ingress is proved equal to commit ``757d8ef``'s (``scripts/ingress_equiv.sh``, 992
  equivalences; it fails on ``tests/cases/tns_group_hash_wrong_carry.v``), and sign-off
  ``--only lock,design,bench,mutants,coverage`` passes on the top.
- **Cells with no load removed** in the top's floorplan (``eliminate_dead_logic``). The kept nets
  reach the netlist whether or not the mapped logic reads them: 56 cells (64 with the first
  version of the module, 20 of them XNORs on ``in_data`` nets).
- **Node taps levelled after routing** (ECO edits step, ``flow/common/tap_balance.tcl``), see
  below.

Stage times and figures
-----------------------

Synthesis 96 s, floorplan 25 s, placement 690 s, tree 65 s, two-corner repair 377 s, clock
slew 59 s, slow-corner setup 232 s, port hold 92 s and 93 s, global route with repair 1,847 s,
its slow-corner setup 273 s, port hold 150 s and 162 s.

================================= ================= =================
Figure (flow estimates)           ``top_route_4``   ``top_route_5``
================================= ================= =================
Tree balance: partition latency   417.7 ps          415.8 ps
Setup at global route, SS         -139.5 ps         -57.4 ps
(two-corner session)
Setup after its slow-corner       -11.5 ps          -11.3 ps
repair
Input hold at FF after port hold  +11.7 ps          +10.7 ps
Overflow at global route          0 (4 extra        0 (5 extra
                                  iterations)       iterations)
Cells after global route          50,084            50,218
================================= ================= =================

The two-corner session reads the input delays with the top's reconvergence share, so its input
paths read about 56 ps better than sign-off (``runs/top_eco_2.rst``); the ECO steps read them
as sign-off does. At global route its worst paths are no longer the hash but the dispatcher's
decision into the beat register's clock gates (``u_ingress.beat[227]`` to
``u_ingress.u_beat_gate.u_icg``, -57.4 ps), which the slow-corner session repairs; its worst
after repair is ``u_node1.u_merge.chain_out_valid`` into ``u_node2``'s chain gate (-11.3 ps).

Node taps
---------

``top_eco_3`` read the partitions of nodes 2 and 3 58 to 68 ps ahead of the top's register mean
at SS (own limit 50 ps) and a register skew of 152.8 ps (115 ps). The tree stage balances each
node's registers against its own partitions, with placement estimates, and read the four nodes'
partition pins within 16 ps; after routing, nodes 2 and 3 came 54 and 63 ps early. The ECO's
edits step now measures the partition clock pins of each node at SS and puts a chain of BUFx2
on the trunk net in front of both taps of a node that is over 15 ps early
(``TOP_ECO_TAP_BALANCE_PS``). A trial on ``top_eco_3``'s routed database (``5_2_route.odb``,
its extraction, the edits step alone):

==================================== =================== ===================
Figure at SS                         before              with the taps
                                                         levelled
==================================== =================== ===================
Partition pins, nodes 0 to 3         549.1, 551.4,       549.1, 551.4,
                                     497.5, 488.7 ps     543.2, 540.6 ps
Port registers over 35 ps from the   86 of 760           2 of 760
mean before the port-skew edits
Register arrival min / mean / max,   878.1 / 948.1 /     908.8 / 954.6 /
no derate (new nets without wire)    1,042.6 ps          1,020.1 ps
Register skew                        164.5 ps            111.3 ps
==================================== =================== ===================

The insertion stays over the own limit of 1,000 ps: the trunk from the south-edge pin to the
farthest partition pin is about 980 um and 12 BUFx12f stages, and the partition adds 416 ps.
A second trial fed late leaf drivers from one buffer higher (registers over 40 ps after the
mean); it moved 10 drivers, but each move loaded the higher net and slowed the drivers already
there, and the figures taken without wires on the changed nets could not show a gain, so it is
not in the flow.

Trial for the next layout: trunk spacing and M3
-----------------------------------------------

``top_eco_3``'s routed top has 249 nets with over 120 um of M2 and M3; the request nets into
``u_part3`` carry 290 to 340 um of M3 each (``req_id[106]``: 308 um, the 9,651-ohm segment
that flat timing stumbles on), and ``top_route_5``'s global route again puts 34% of M3's
capacity to use against 22% of M5's and 10% of M7's. The trunk buffers sit every 100 um on
M7, about 43 ps a stage at SS. A trial from ``top_route_5``'s placement (2 threads, beside the
detailed route, not committed) took the trunk to one BUFx12f every 200 um and the global
router's M3 reduction from 0.35 to 0.6, through global route with its repair:

================================= ================= =================
Figure (flow estimates)           ``top_route_5``   trial
================================= ================= =================
Trunk stages to node 0            12                7
Partition pins at the tree stage  562.5 to 575.8 ps 548.7 to 568.6 ps
(M5 wire estimates)
The same with M7 wire estimates   450.9 to 459.4 ps 406.6 to 419.5 ps
Wire on M3, M5, M7 at global      585k, 339k, 65k   382k, 494k, 110k
route (demand)
Setup at global route, SS         -57.4 ps          -68.1 ps
(two-corner session)
Register clock mean at global     1,009.4 ps        1,000.1 ps
route
================================= ================= =================

The routed trunk delay of ``top_eco_3`` lies near the M5 estimate, so the gain of the wider
spacing is between about 12 and 43 ps; the trial's worst setup paths at global route are the
lane bus into the queues' slot gates. Neither change is routed yet.

Detailed route
--------------

9,313 s on 14 threads (the router's own 2 h 31 min, 32.8 GB peak; the trial above ran beside
it on 2 threads for most of that time), to no violation: 18,497, 2,651, 2,071, 62, 2, 2 and 0
after each pass (``top_route_4``: 18,418 then 2,613), 721,083 um of wire and 580,967 vias.

ECO steps
---------

The ECO's steps (``make TOP_ECO=1 build/tns_top/5_3_hold.odb``, 8 threads) on the routed
database, each on its own extraction. The edits step read the partition pins of nodes 0 to 3
at 545.8, 541.1, 525.9 and 517.0 ps at SS and put one and two BUFx2 in front of nodes 2 and 3
(then 545.8, 541.1, 542.5 and 551.4 ps); 16 port registers were over 35 ps from the mean
before the port-skew edits (worst 86.6 ps) and none after (34.3 ps). At the end of that step,
with the sign-off reading of the input delays:

================================= ================= =================
Figure after the edits step       ``top_eco_3``     ``top_route_5``
================================= ================= =================
Setup at SS                       -61.5 ps (32      -31.5 ps (13
                                  endpoints)        endpoints)
Hold at SS                        -77.0 ps          -59.2 ps
Hold at FF                        -70.8 ps          -34.8 ps
================================= ================= =================

The repair step (slew with a 25% margin, then hold with both corners loaded) first stopped on
nets whose global route misses one of their pins (RSZ-0074: ``net8394``, ``net9553``,
``_32499_``, ``beat[227]``, ``net18713``, ``_32348_``) and on a net whose load was a cell left
alone (RSZ-3006, ``net8611``). The fixed list of ``top_route_4``'s net names that the ECO used
to leave alone named other nets here; the ECO now leaves each such net alone by itself and runs
the repair again. The step then ran to its end (856 s):

================================= ================= =================
Figure (flow estimates)           before the step   after its global
                                                    route
================================= ================= =================
Setup at SS                       -46.7 ps (15)     -42.0 ps (22)
Hold at SS                        -77.4 ps          -13.6 ps
Hold at FF                        -49.2 ps          -17.5 ps
Cells new, resized or moved       n/a               1,406
Nets to route                     n/a               2,698
================================= ================= =================

The stage runner read the handled stops as errors and removed the step's database; the ECO now
prints them as handled. The edits and repair steps ran again at ``a6a7662`` (258 s and 744 s on
8 threads) with the same figures, and their databases are kept. The setup, input hold and
output hold steps, the ECO route, the finish and sign-off have not run on ``top_route_5``.
