top_eco_3: the top's ECO with input delays as sign-off reads them and input hold at the endpoints
=================================================================================================

The top's ECO (``make TOP_ECO=1 eco-top``, ``flow/tns_top/stages.mk``) again on
``top_route_4``'s routed database (``5_2_route.odb``), with ``part_eco_7``'s timing views, 14
threads, in a build of its own. The edits and repair steps ran at commit ``2d28dea``, the setup
step stopped there (below) and ran again at ``9cb14c9`` with the input hold step, and the slow
hold step stopped (below); the fast hold step again, the route, the finish, the GDS and the
extraction ran at ``081c1f1``. The scripts that made each step's database are the same at
``081c1f1``. Changes from ``top_eco_2`` (``runs/top_eco_2.rst``):

- **Input delays from the reference register's own arrival** (``TOP_ECO_PLAIN_INPUT_REFERENCE=1``,
  ``flow/common/port_delays.tcl``). The flow's plain input delays now count from the arrival of
  the register that sign-off's ``at_mean_arrival`` names (late for ``-max``, early for ``-min``,
  at the side's corner) with no reconvergence share, as sign-off reads them; the outputs keep the
  top's share of 0.6, with which sign-off passed ``top_eco_2``'s output hold. The reference
  read in the steps: ``u_node2.g_side[0].u_queue.g_slot[6].data[17]``, late 994.1 ps at SS,
  early 572.2 ps at FF (sign-off on ``top_eco_2``: 991.3 ps and 570.0 ps on its own reference).
- **Input hold mended at the endpoints** (new step ``5_3_input_hold``,
  ``flow/common/endpoint_hold.tcl``), after the setup step, with both corners loaded: hold is
  read at FF and setup at SS, each plain delay right at the corner it is read at. Each short
  endpoint gets a chain of BUFx2 in front of its own pin, or in front of the nearest cell input
  on its short path whose worst setup path at SS keeps 20 ps after 40 ps for each buffer; one
  chain a round on any one stretch of path. The fast-corner hold step that follows takes the
  output ports alone (``ECO_HOLD_INPUTS=0``): paths from the inputs and into the partitions stay
  with steps that see setup at SS. On ``top_eco_2`` that step, with the fast corner alone, had put
  hold buffers on the input stems ahead of the ingress hash (95 ps of setup at SS on the worst
  beat path) and on ``u_node3``'s request nets into ``u_part3`` (``req_id[106]`` among them,
  -45.9 ps at SS).
- **Slew margin 25%** in the repair step (``TOP_ECO_SLEW_MARGIN_PCT``; 10% before), since
  sign-off read 12 pins over 0.32 ns on ``top_eco_2`` (worst 0.399 ns), 39% over what the
  repair aimed at. It found 220 slew misses (``top_eco_2``: 93) and inserted 211 buffers (69).
  The setup step's incremental global route then stopped with GRT-0116 (congestion) after
  its repairs (159 s); it now accepts congestion, as the hold steps already did, and ran again.
- **M8 and M9 straps widened** from 1.6 to 3.2 um in the finish (``TOP_M89_STRAP_WIDEN_UM``,
  ``flow/tns_top/final.tcl``); no signal runs above M7, so no wire moves.

Trials before the run
---------------------

Input hold step, on the setup-step database of the no-share trial of ``runs/top_eco_2.rst``
(its own extraction, 8 threads; each about 8 minutes; FF hold and SS setup as the step reads
them, before and after its global route):

============================================ ============ =========== ==================
Trial                                        buffers      setup SS    hold FF
============================================ ============ =========== ==================
before                                       -            -72.1 ps    -45.5 ps
at each endpoint's own pin only, BUFx2       2,819        -72.0 ps;   -37.4 ps; 80 left
                                                          -46.0 at    (hash bits)
                                                          global
                                                          route
nearest pin that setup allows, HB4xp67 and   2,122        -115.2 ps;  -16.5 ps
BUFx2 (HB4xp67 taken as 30 ps FF, 75 ps SS)               -193.3 at
                                                          global
                                                          route
nearest pin that setup allows, BUFx2 alone,  2,800        -72.0 ps;   -37.4 ps; 63 left
one chain a round on a stretch of path                    -46.0 at    (hash bits)
(the step as committed)                                   global
                                                          route
============================================ ============ =========== ==================

In the second trial the worst setup path (``in_data[65]`` into ``u_ingress.beat[69]``) ran
through an HB4xp67 at 130.3 ps and another at 111.5 ps at SS behind the cells' weak output,
and through two chains in one round, each checked on its own; both are what the committed
step avoids. The 63 endpoints left are the ingress hash's output bits (``skid`` and ``beat``
bits 65 to 76 of each lane), which have a short path (the last XOR) and a long one (the
11-bit multiply-add) into one register: the pins on their short branches whose setup at SS
could take a buffer could not take the whole chain (best 161.6 ps for six buffers on
``u_ingress.skid[74]``). A step that puts as many buffers there as fit, round by round, is
the next thing to try; not done.

IR drop, on ``top_eco_2``'s final database with its M8 and M9 straps widened from 1.6 to 3.2 um
by an odb script (``signoff run ... --only ir -D build=...``, 1,205 s): VDD 1.32% (9.26 mV),
VSS 1.19% (8.30 mV), against 1.88% and 1.70% with the grid's straps, so the drop at the
partitions was mostly in M8 and M9. The finish now widens them.

ECO steps
---------

Each step's figures are the flow's (extraction for nets with wires, global-route estimates
for the rest, plain port delays, the partition derate); "at global route" is the step's last
reading with every net on global-route estimates. In the two-corner sessions hold at SS is
misread on input paths (their ``-min`` delays count from the FF arrival) and setup at FF on them
(``-max`` from the SS arrival); those figures are left out.

============================= ========= =====================================================
Step                          Time      Result
============================= ========= =====================================================
``5_3_edits``: port           292 s     as ``top_eco_2``: 86 of 760 port registers over 35 ps
registers' clocks toward the            from the mean at SS (worst 95.7 ps) before, none
mean                                    over (worst 30.2 ps) after 3 rounds, 21 instances new
                                        or moved; setup at global route -61.5 ps at SS (35
                                        endpoints; ``top_eco_2`` -14.2 ps with the share)
``5_3_grt``: slew and hold,   64 s +    220 slew misses at a 25% margin (44 resized, 211
both corners                  875 s     buffers in 180 nets); setup at SS -85.1 ps before,
                                        -136.0 ps after the slew repair; hold -55.9 ps SS and
                                        -64.3 ps FF to +10.3 and +10.0 ps (69 hold buffers);
                                        at global route setup -61.6 ps SS, hold -14.6 ps SS
                                        and -6.6 ps FF
``5_3_setup``: setup, SS      73 s +    -131.4 ps to -69.6 ps (12 endpoints; 24 buffers, 220
alone, 20 ps margin           159 s,    resized, 149 of them by Vt, 36 pin swaps); the
                              73 s +    worst stays ``u_ingress.beat[68]``, behind the
                              214 s     ingress hash (``RSZ-0062``). The first run stopped in
                                        its incremental global route with GRT-0116; the
                                        second, accepting congestion, read -47.0 ps on 9
                                        endpoints at global route
``5_3_input_hold``: input     79 s +    723 endpoints under 15 ps at FF, worst -45.1 ps;
hold at FF at the endpoints   619 s     after 8 rounds -37.5 ps, 2,853 BUFx2, 47 endpoints
                                        left (hash bits), setup at SS -72.1 to -72.0 ps; at
                                        global route setup -45.7 ps SS (16 endpoints), hold
                                        -44.1 ps FF
``5_3_hold_fast``: output     105 s +   -19.3 ps to +16.0 ps; +55.7 ps at global route (the
hold, FF alone                284 s     outputs only)
``5_3_hold``: input and       102 s +   19 endpoints under the margin at SS (worst -39.9 ps,
output hold, SS alone         153 s     ``u_ingress.skid[74]``); its first hold buffer stopped
                                        the incremental global route with GRT-0183 (heap
                                        underflow in 3D maze routing) on the buffer's new
                                        net. Left out (``TOP_ECO_HOLD_SLOW=0``): ``5_3_hold``
                                        is the fast-corner step's database, made again
                                        with that setting (80 s + 226 s, the same figures)
============================= ========= =====================================================

Route
-----

``5_3_route`` (14 threads, alone but for a partial-chain trial of the input hold step on one
thread): 7,455 changed nets with new guides, the wires of the 47,821 other signal nets taken
off, all routed along their guides. Violations after each pass 18,942, 3,026, 2,426, 59, 5, 5,
0 (``top_eco_2``: 18,539, 2,981, 2,127, 72, 5, 5, 0); 723,923 um of wire and 609,488 vias;
8,328 s in all (the router's own 2 h 13 min, 32.5 GB peak). No DRT-1231.

Finish and sign-off
-------------------

The finish (which widened 270 M8 and M9 straps by 1.6 um), GDS and extraction ran with
``TOP_ECO=1``: 150 s + 30 s + 63 s. Its report (flow constraints, ``scan_en`` free, both corners in one session): setup
-377.8 ps at SS on 2,502 endpoints (the ``scan_en`` fan-out, as before), hold -37.8 ps at FF on
25 endpoints (``top_eco_2``: 614) and -41.4 ps at SS; 54,822 cells, 8,010 flip-flops, 21,274
buffers, 7,654.4 um2 of cells, SLVT 3.4%. Picture: ``runs/tns_top_eco3_routed.png``.

``signoff run signoff/tns_top.toml -j 6 --only slack,electrical,levels``
(build/signoff/top_eco3_sel, 663 s, beside the ``ir`` and ``clocks`` runs), with ``part_eco_7``'s
views, GDS and passing run:

============================== ================================ ==================================
Item                           ``top_eco_2``                    ``top_eco_3``
============================== ================================ ==================================
setup, SS (func, capture,      -100.7 ps, 52 endpoints, -2.033  -78.2 ps, 45 endpoints, -1.127 ns:
bist, tap)                     ns: 45 ``in_data`` into ``beat``, ``in_data`` into the ingress ``beat``
                               7 ``u_node3`` into ``u_part3``   registers through the hash (worst
                                                                ``in_data[68]`` into ``beat[68]``);
                                                                none into the partitions
hold, every mode               -23.7 SS (77), -25.2 TT (345),   -41.7 ps SS (12 endpoints), -37.1
                               -31.6 ps FF (553), ``in_data``   TT (20), -38.0 ps FF (25), all
                               into ``skid``                    ``in_data`` into the hash bits of
                                                                the ingress ``skid`` registers
                                                                (worst ``in_data[69]`` into
                                                                ``skid[74]``)
output hold                    passes                           passes
slew over 0.32 ns              12 pins SS, 5 TT, 5 FF, worst    5 pins SS, 4 TT, 4 FF, worst 0.421
                               0.399 ns                         ns at ``wire13319/A``, then
                                                                ``wire13277/A`` (0.392 ns)
levels                         passes                           passes
============================== ================================ ==================================

Every miss left is on the ingress hash, the 11-bit multiply-add of each lane's group bits
(``rtl/top/tns_ingress.v``) between ``in_data`` and the ingress registers: its long path
misses setup at SS by up to 78.2 ps, and its bits' short paths miss hold by up to 41.7 ps,
often into one register. The flow read the same: setup -69.6 ps after the setup step, 47
hash endpoints left by the input hold step at up to -37.5 ps at FF. The slow-corner hold step
that would have taken the SS hold misses was left out (GRT-0183 above). Neither the repairs
nor hold buffers can meet both on a path whose short and long branches end in one register;
the hash's logic itself has to become shorter (for instance a carry-save form of the multiply
with a parallel-prefix final adder) or move behind the input registers, which is an RTL
change of the top with a design review and the top's layout again. Not done.

A trial of a partial chain (as many buffers as fit at the pin with the most setup slack on the
short path, when no pin takes the whole chain), on this run's setup-step database, one thread:
FF hold at global route -29.9 ps (the committed step: -44.1 ps), 36 endpoints left (47), setup at
SS at global route -50.8 ps (-45.7 ps), 2,929 buffers. Not committed.

``signoff run ... -j 4 --only ir`` (build/signoff/top_eco3_ir, 1,195 s), static, with the 798
bump points of each rail and each partition's power: VDD 1.32% (9.26 mV), VSS 1.19% (8.30 mV)
against 1.8%, the same figures as the trial on ``top_eco_2``'s database; with the partition's
0.26% the two levels add to 1.58% against 2.4%. The ``tns_top:ir`` row of ``signoff/pending``
is removed.

``signoff run ... -j 4 --only clocks`` (build/signoff/top_eco3_clocks, 4,312 s, beside the other
runs): passes, 31 of 31 items. Port registers from the mean 30.9 ps at SS, 34.1 ps at TT, 36.9
ps at FF against 50 (worst ``u_egress.out_valid``), clock-pin slew at typical 55.6 ps against
60 (0 of 7,868 pins over, 8,014 in bist and tap), ``tck`` port registers within 118.0 ps
against 1 ns.

Own checks
----------

On the finished database with ``part_eco_7`` (``scripts/layout_figures.tcl``,
``scripts/vt_share.py``, ``scripts/chain_description.py``, ``scripts/scan_shift_sim.sh``):

- Layout figures at SS: register insertion 876.0 to 1,028.8 ps (mean 946.8) against 1,000 ps,
  skew 152.8 ps against 115 (``top_eco_2``: 143.7), ``u_part7`` 67.6 ps ahead of the top's mean
  against 50; at typical: insertion up to 821.6 ps (passes), skew 140.8 ps, ``u_part7`` 52.6 ps.
  Utilization 15.0%. The tree is ``top_route_4``'s with the ECO's port-register edits; the new
  buffers on the data paths add load on no clock net, so the rise is from the route (not traced).
- SLVT 3.4% (limit 35%): 54,822 cells, 15,318 LVT, 37,666 RVT, 1,838 SLVT.
- Chains: 36 chains, 65,301 scan flip-flops, 1,795 to 1,966 a chain, every lockup DLLx1; scan
  shift through all 36 (7,882 shift cycles) passes, 7,861 flip-flops checked after the shift.
- Flat timing of both final netlists with their extracted parasitics (``scripts/flat_timing.sh``,
  2 sessions at once, about 19 minutes each):

  ======= ======= ========== ======== ========== ======== ========================================
  mode    corner  setup WNS  failing  hold WNS   failing  worst
  ======= ======= ========== ======== ========== ======== ========================================
  func    SS      -280.7 ps  73       -41.7 ps   57       setup ``u_node3...head[42]`` into
                                                          ``u_part3/req_id_q[10]``; hold the hash
                                                          bits
  func    FF      +74.4 ps   0        -38.0 ps   35       hold ``in_data[69]`` into ``skid[74]``
  shift   SS      +175.5 ps  0        +33.3 ps   0        passes
  shift   FF      +451.0 ps  0        -2.6 ps    1        hold ``u_dispatch.lane_slot[31]`` into
                                                          ``u_node0.g_side[1].u_queue.credit_back``
  capture SS      -280.7 ps  73       -41.7 ps   57       as func; partition-to-top hold -19.8 ps
  capture FF      +74.4 ps   0        -38.0 ps   35       as func; partition-to-top hold -6.4 ps
  ======= ======= ========== ======== ========== ======== ========================================

  Six of the ten sessions ran (func, shift and capture, a second batch of four beside the
  sign-off clocks check and CI); bist and tap were not run for time.

  The worst setup path runs from the top's INVx3 onto ``req_id[106]`` into ``u_part3``, whose
  stage to the partition's first hold buffer takes 701.4 ps at SS: the top net carries one
  9,651 ohm segment between two 4.2 fF nodes, in the flow's extraction and in sign-off's alike
  (the same net in ``top_eco_2``), while sign-off, with the partition's timing model, passes
  the endpoint. Why the two readings differ so much was not traced; the segment itself, 9.7 kohm
  on a net whose other segments are 17 to 434 ohm, looks like a wire on a thin layer or a
  badly extracted shape, and was not looked at in the layout. In capture mode flat timing also
  reads partition-to-top hold misses (-19.8 ps at SS, -6.4 ps at FF) that sign-off, with the
  partition's timing models, does not show (the models read a partition output's hold later
  than flat timing, ``runs/top_eco_2.rst``), and in shift mode one top path at -2.6 ps at FF.
