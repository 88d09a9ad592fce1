top_eco_1: the top's ECO on its routed database
===============================================

The new top ECO (``make TOP_ECO=1 eco-top``, ``flow/tns_top/stages.mk``) on ``top_route_4``'s
routed database (``5_2_route.odb``), with ``part_eco_6``'s timing views (byte for byte the same
as ``part_eco_7``'s). It runs the partition's ECO script (``flow/tns_part/eco.tcl``) with
``LEVEL=tns_top``; each step reads parasitics extracted from its input database in a session
of its own, and the nets whose pins changed or whose cells moved lose their wires for the
kept-wire route at the end. Steps and their figures (the flow's: extracted parasitics for kept
wires, global-route estimates for the changed nets, plain port delays):

============================ ========= ======================================================
Step                         Time      Result
============================ ========= ======================================================
``5_3_edits``: port          89 s +    port registers' clocks at SS: 86 of 760 over 35 ps from
registers' clocks toward the  about    the mean, worst 95.7 ps, before; 0 over, worst 30.2 ps,
mean (``fix_port_skew``)      300 s    after 3 rounds (33 edits: leaf drivers fed one buffer
                                       higher or behind a new buffer)
``5_3_grt``: slew and hold,  88 s +    slew: 93 misses, 23 resized, 69 buffers; hold (register
both corners, setup left out 811 s     paths, 10 ps margin): 828 endpoints, 186 hold buffers;
                                       hold -50.0 ps FF and -64.4 ps SS before, +10.0 and
                                       +16.3 ps after
``5_3_setup``: setup, slow   69 s +    -68.3 ps on 27 endpoints (partition inputs
corner alone, 20 ps margin   222 s     ``u_part3/req_id``, ``u_part7/bist_start``, the ingress
                                       ``beat`` registers) to +8.9 ps: 9 buffers, 49 resized
                                       (33 by Vt), 15 pin swaps; the margin was not reached
``5_3_hold_fast``: input and 75 s +    -24.0 ps on 129 endpoints to +15.1 ps, 78 hold buffers
output hold, FF alone, 15 ps 411 s     (``out_data`` and ``in_data``)
``5_3_hold``: the same at SS 72 s +    -16.4 ps on 2 endpoints to +17.7 ps, one buffer; setup
                             152 s     at SS then -10.8 ps on one endpoint
============================ ========= ======================================================

Three nets on which global route reaches only some pins of the routed database (EST-0026;
``_32292_``, ``net8976``, ``net20017``) and their cells are left alone by the repairs
(``TOP_ECO_KEEP_NETS``). The steps were brought up in this run: the edits step first stopped on
a leaf driver fed from a port and on a clock gate as leaf driver, then on a buffer name that
the tree stage had already used; the two-corner setup repair read setup at FF 94.6 ps short on
input paths that sign-off passes (one plain input delay for both corners), so setup now has its
own slow-corner step; that step crashed the resizer in its buffer-removal move and runs without
it; a load of a kept net stopped the setup step when its resize was undone (ODB-0372), so the
kept nets' cells are kept too; the incremental global route after the input hold buffers ended
congested (GRT-0116) and is allowed to (``ECO_ALLOW_CONGESTION=1``) for the detailed route to
settle. The repair step's database was not made again after the last of these changes, which
touch only the kept cells and the steps after it.

Each step ends by reading timing with every changed net on global-route estimates: setup at SS
-14.2 ps after the edits, -43.6 ps on 16 endpoints after the repair step, -43.6 ps on 11 after
the setup step and on 15 after the last hold step; hold +7.2 ps at FF and +10.1 ps at SS after
the port hold steps (ports included). The setup step itself had read +8.9 ps at its end, before
that last reading. The gap is a weakness of the steps after the first, found here and not yet
mended: each reads parasitics extracted from its input database, in which the nets changed by
the steps before have no wires, and the likely cause is that those nets are timed in the step
without the global-route load that the end-of-step reading gives them; this was not traced
further. Until it is, a step's own figures on such a database read too well, and only the
end-of-step figures count.

Route
-----

``5_3_route`` (12 threads, from 05:56, beside the partition's sign-off run and a CI run in its
first hour): 3,390 nets to route, every other net keeping its wires and guides. Violations after
the first pass 4,196 (43 minutes, 29.8 GB peak), after the second 665 (44 minutes, 30.9 GB
peak); in the third pass, at 80% with 649, it stopped after 6,671 s in all with DRT-1231:
``u_node0.g_side[0].u_queue.g_slot[1].data[4]$_DFF_P_/D`` has no access point. That register
is on a net that the ECO kept, as on the partition's fourth round, where two such pins stopped
two routes one after the other and their nets' wires were then taken off. The pin is now listed
in ``TOP_ECO_UNWIRE_PINS`` (``flow/tns_top/stages.mk``), whose nets lose their wires before the
route. The route was not run again in this session (it takes about two hours), so the ECO has
no routed database, finish, GDS or sign-off, and ``top_route_4`` stays the top of record.

The chained script that was to run the finish and a sign-off after the route read the route's
status wrongly and ran ``signoff run signoff/tns_top.toml --only slack,electrical,levels``
(build/signoff/tns_top_eco1) on ``top_route_4``'s finished database instead; that run is
described in ``runs/top_route_4.rst``.
