top_place_5: the top with setup repaired at the slow corner alone, through global route
=====================================================================================

The top was built again from synthesis with ``b234027`` (the flow of this round, RTL frozen at
``5b54fb0``) on the abstract and timing views of ``part_route_4``, to judge the change that
``top_place_4`` called for: setup repair with one corner loaded. After the tree, the two-corner
repairs now make no setup moves (``setup_repair_moves`` 0 at the top), and a stage of its own
(``4_2_setup_slow``, ``flow/common/setup_corner.tcl``) repairs setup with the slow corner alone,
its port delays counted from that corner's mean arrival. Stage times on 6 threads: synthesis
125 s, floorplan 33 s, placement 908 s, tree 110 s, two-corner repair 650 s, slow-corner setup
236 s, clock-pin slew 61 s, global route with electrical and hold repair 2,182 s.

================================== ================ =================
Figure (flow estimates)            top_place_4      top_place_5
================================== ================ =================
Setup after the tree, SS (ps)      -125.4           -558.3 (312 ep.)
Setup after the slow-alone stage   not run          -171.0 (600 moves)
Setup at global route, SS (ps)     -138.1 (59 ep.)  -183.1 (61 ep.)
Setup TNS at global route, SS (ns) -2.9             -3.5
Hold at global route, SS / FF      0.0 / 0.0        0.0 / 0.0
Overflow at global route           0                0
Clock-pin slew before routing, TT  68.0 ps          72.3 ps (30 cells)
Cells after global route           n/a              50,590 (8,010 flops)
================================== ================ =================

The -558.3 ps after the tree is the design before any setup move at this stage (the two-corner
repair only mends slew and hold now); ``top_place_4``'s -125.4 ps came after its unbounded
two-corner setup repair of 1,455 s. The slow-corner stage took the slow corner from -558.3 to
-171.0 ps (TNS -33.1 to -3.6 ns) in 236 s, where the two-corner repair had spent its moves on
the fast corner's false input lateness. At the fast corner the global-route report still reads
-265.7 ps: that is the plain port delays' artifact described in ``top_place_4`` (one number,
counted from the slow corner's mean of 953 ps, against a fast-corner mean of 624 ps), not a
path of the design.

What is left is one path family, the ingress hash, which repair does not shorten (the worst
path after the slow-corner stage)::

   1442.9 1442.9 v input external delay
      3.2 1446.1 v in_data[65] (in)
   ...  (15 cells: port buffer, lane decode and group hash, XNOR2 and XOR2 at the end)
     20.4 1994.5 ^ u_ingress.beat[68]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   ...
      0.4 1891.6 ^ u_ingress.beat[68]$_DFF_P_/CLK   (node 2's tap, behind a u_beat_gate copy)
                  -171.0   slack (VIOLATED)

The input budget is 0.45 ns after the mean clock arrival (``in_*`` in the locked limits), so
about 550 ps of the cycle remain for logic, setup (38 ps), uncertainty (30 ps) and derates, and
the capture register's clock comes 62 ps ahead of the mean. The hash is 550 ps of logic by
itself. Within the 50 ps port-register bar, the capture clock could gain at most about 110 ps,
which leaves about -70 ps. The RTL computes the hash ahead of the beat register on purpose
(``rtl/top/tns_ingress.v``: it keeps the hash out of the dispatcher's credit decision), so the
path needs a change of the ingress pipeline, with the design review and the latency and bench
updates that such a change carries. Until then the top is not routed again: the flow's rule is
to start detailed routing only with timing nearly met.

The pin plan picture of this run's floorplan (``flow/pin_plan.py``) showed a second cause. The
pin placer, given one ordered group a lane in the spine's south region, put only 199 of the 308
read ``in_data`` bits at the spine's foot in the floorplan, and 109 (each lane's group field,
bits 64 to 74, the kind bits and parts of the key) at the spine's head, 982 um away; the 204
unread bits went to the die's south-west corner. Placement placed the pins again, after which
135 read bits stood at the head, 13 at the foot outside the spine, and 48 of the 128
``out_data`` pins at the foot. So part of the ingress hash ran the length of the die. The floorplan now places the stream pins one by one
(``flow/tns_top/pins.tcl``): the read ``in_data`` bits with ``in_valid`` and ``in_ready`` on
every second M5 track at the foot in lane and bit order (31 um of the spine's 45.7 um), the
results likewise at the head, the rest west of the spine, and placement keeps them
(``runs/tns_top_pins.png``, from that floorplan).

Not run: detailed route, sign-off, flat timing. The top of record stays ``top_route_2``.
