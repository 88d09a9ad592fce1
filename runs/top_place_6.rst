top_place_6: the top with its stream pins placed one by one, through global route
===============================================================================

``top_place_5`` with one change, the pins (``flow/tns_top/pins.tcl``, commit ``49e14cf`` and
the two after it; built with ``f8d59d8``): the 308 read ``in_data`` bits with ``in_valid`` and ``in_ready`` on every
second M5 track at the spine's foot in lane and bit order, ``out_*`` likewise at its head, the
TAP, reset, scan and unread ``in_data`` pins on the south edge west of the spine, and placement
keeps the floorplan's pins (``runs/tns_top_pins.png``). Same partition views (``part_route_4``),
same RTL, 6 threads. Stage times: floorplan 23 s, placement 675 s, tree 76 s, two-corner repair
300 s, slow-corner setup 194 s, clock-pin slew 62 s, global route with repair 2,194 s.

===================================== ================= =================
Figure (flow estimates)               top_place_5       top_place_6
===================================== ================= =================
Setup before the slow-corner stage    -558.3 ps         -315.2 ps
Setup after the slow-corner stage     -171.0 ps         -0.1 ps
Setup at global route, SS             -183.1 ps (61)    -52.6 ps (45)
Setup after its slow-corner repair    not run           -11.2 ps (1)
Setup TNS at global route, SS         -3.5 ns           -0.49 ns
Hold at global route, SS / FF         0.0 / 0.0         0.0 / 0.0
Hold buffers at global route          n/a               2,636
Overflow at global route              0                 0
Cells after global route              50,590            49,046
Clock-pin slew after its stage, TT    72.3 ps           160.7 ps
===================================== ================= =================

With the rows entering at the spine's foot, the ingress hash meets timing: the slow-corner stage
ended at -0.1 ps, on a queue's slot-gate enable. At global route the worst paths are inside the
spine nodes' request queues, from a queue's ``write_index`` register through the slot decode to
the slot gates' enables (-52.6 ps, 45 endpoints), on nets whose slew global-route parasitics put
at 196 to 275 ps::

     17   15.5  195.9  144.7 1227.5 ^ u_node2.g_side[0].u_queue.write_index[0]$_SDFF_PN0_/QN
      3   17.1  274.5  121.3 1597.5 ^ _44039_/Y (NAND2x1_ASAP7_75t_R)
                     9.5 1831.7 v u_node2.g_side[0].u_queue.g_slot[1].u_gate.u_icg/ENA
                          -52.6   slack (VIOLATED)

The global-route stage makes no setup moves at the top (one plain port delay cannot serve both
corners there), so these paths had no setup repair on global-route parasitics. The flow now has
that repair as a stage of its own after global route (``flow/tns_top/grt_setup.tcl``, 476 s on
4 threads, ``f8b4004``): the slow corner alone, the design routed globally again, 600 moves at
most, the changed nets routed again incrementally. On this run it read -77.6 ps (65 endpoints,
TNS -0.65 ns) after its fresh global route and ended at -11.2 ps on a single endpoint
(``u_ingress.beat[68]``), with 24 buffers inserted, 4 removed, 80 cells resized (70 of them to
a faster Vt) and 15 pin swaps. Hold was not timed again in that stage.

A timing session with one corner loaded at a time on ``5_1_grt_setup.odb`` (global route run
again, plain port delays from that corner's mean, nothing repaired; a script outside the flow)
read, at the fast corner, setup +116.6 ps and hold -78.1 ps on 702 endpoints, the worst from
``in_data`` ports into the ingress skid registers; at typical, setup -7.3 ps, hold -87.1 ps
(668 endpoints) and a worst clock-pin slew of 164 ps at ``u_tap.dr_shift[69]/CLK`` on the
``tck`` tree. The top's repairs leave port hold out (one plain number cannot serve two
corners), and unlike the partition's flow the top's has no one-corner port-hold stage yet, so
the input ports' hold misses stand; how many of the 702 endpoints are inside the spine was not
counted. Before detailed routing the top needs that port-hold stage at both corners, and the
``tck`` tree's slew mended.
The clock-pin slew stage left 160.7 ps at typical on one pin (``top_place_5``: 72.3 ps); that
pin was not traced in this run.

Not run: detailed route, sign-off, flat timing. The top of record stays ``top_route_2``.
