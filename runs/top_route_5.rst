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

Detailed route
--------------

Running on 14 threads at this commit; figures follow in the next one.
