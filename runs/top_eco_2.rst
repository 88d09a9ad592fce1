top_eco_2: the top's ECO with estimated parasitics on unwired nets, and its route
====================================================================================

The top's ECO (``make TOP_ECO=1 eco-top``, ``flow/tns_top/stages.mk``) on ``top_route_4``'s
routed database (``5_2_route.odb``), with ``part_eco_7``'s timing views, at commit ``31c5725``
(12 threads). Three changes from ``top_eco_1`` (``runs/top_eco_1.rst``):

- **Nets without wires get global-route estimates** (``ECO_ESTIMATE_UNWIRED=1``,
  ``flow/common/spef_merge.py``). Each step reads the extraction of its input database, in
  which the nets that an earlier step changed have no wires. A timing session on
  ``top_eco_1``'s setup-step database showed the cause of the gap listed there: after
  ``read_spef`` such a net (``_00010_``, an ingress ``beat`` register's output with a new hold
  buffer) had a wire capacitance of 0.000, since ``read_spef`` drops the parasitics of every
  net that its file does not name, global-route estimates included. The same database read
  setup +23.8 ps and hold -31.6 ps at SS that way, and -20.4 ps and -5.1 ps with the
  estimates of its 2,745 unwired nets merged into the extraction. The merge script stopped
  twice on its first real inputs (the estimate is written in FF and KOHM, the extraction in PF
  and OHM; the database escapes some bus names' brackets) and now converts and compares; its
  tests are ``tests/test_spef_merge.py``. The partition's rounds of record keep the extraction
  alone (``ECO_ESTIMATE_UNWIRED`` unset), so that they rebuild as they ran.
- **The partition models' early arcs are derated to 0.9 in the repairs**
  (``TOP_ECO_PART_EARLY_DERATE``). On ``top_route_4`` with ``part_eco_7``, hold from
  ``u_part1/bist_fail[6]`` into ``u_node1.bist_fail[6]`` read -28.3 ps at SS and -49.3 ps at FF
  in sign-off, and -68.0 ps and -69.0 ps in flat timing of both netlists. The two reports share
  the capture clock (729.7 ps at FF) and the clock-reconvergence credit (36.7 ps); from the
  partition's clock tap to its output pin the launch takes 291.8 ps with the fast model (5.6 ps
  of wire and the model's 286.2 ps arc) and 272.6 ps in flat timing, so the models read a
  partition output's hold later than flat timing does, by 20 ps at FF and 40 ps at SS on this
  path. Why the model's
  arc is longer was not traced. Sign-off is not changed by the setting.
- **The route takes every signal net's wires off** (``TOP_ECO_ROUTE_ALL=1``) and routes
  along the guides, the changed nets along their incremental ones. ``top_eco_1``'s kept-wire
  route was no faster a pass than ``top_route_4``'s full route (43 and 44 minutes for its first
  two passes, against 31 and 44) and stopped in its third with DRT-1231 on a net that it kept.

ECO steps
---------

Each step's figures are the flow's: extraction for nets with wires, global-route estimates for
the rest, plain port delays; "at global route" is the step's last reading with every net on
global-route estimates. The derate makes the register hold figures pessimistic against
sign-off.

============================ ========= ======================================================
Step                         Time      Result
============================ ========= ======================================================
``5_3_edits``: port          78 s +    port registers at SS: 86 of 760 over 35 ps from the
registers' clocks toward the 304 s     mean, worst 95.7 ps, before; none over, worst 30.2 ps,
mean                                   after 3 rounds (21 instances new or moved); setup at
                                       global route -14.2 ps SS
``5_3_grt``: slew and hold,  67 s +    93 slew misses (23 resized, 69 buffers); hold with the
both corners, 10 ps margin   752 s     derate -55.9 ps SS and -64.3 ps FF before, +10.3 and
                                       +10.0 ps after, 68 hold buffers (``top_eco_1``: 186);
                                       at global route setup -14.2 ps SS, hold -14.6 ps SS
                                       and -6.6 ps FF (``top_eco_1``: setup -43.6 ps)
``5_3_setup``: setup, slow   81 s +    -68.3 ps to +7.3 ps (9 buffers, 51 resized, 34 of them
corner alone, 20 ps margin   201 s     by Vt, 16 pin swaps); at global route -11.5 ps on 4
                                       endpoints
``5_3_hold_fast``: input and 62 s +    -19.6 ps to +15.2 ps, 26 hold buffers; +7.1 ps at
output hold, FF alone        348 s     global route
``5_3_hold``: the same at SS 55 s +    +49.0 ps before, no change; setup -11.5 ps SS and
                             162 s     hold +9.0 ps at global route
============================ ========= ======================================================

Route
-----

``5_3_route`` (12 threads, a CI run beside it for its first 40 minutes): 3,613 changed nets
with new guides, the wires of the 48,674 other signal nets taken off, all routed along their
guides. Violations after each pass 18,539, 2,981, 2,127, 72, 5, 5, 0 (``top_route_4``:
18,418, 2,613, 2,205, 47, 4, 4, 2, 2, 2, 2, 0); 715,928 um of wire and 588,732 vias; 10,140 s
in all (the router's own 2 h 44 min, 30.2 GB peak). No DRT-1231.

Finish and sign-off
-------------------

The finish, GDS and extraction ran with ``TOP_ECO=1`` at commit ``d3a7603``, whose finish
scripts are those of ``31c5725``. Its report (flow constraints, ``scan_en`` free, both corners
in one session): setup -376.2 ps at SS on 2,522 endpoints (the ``scan_en`` fan-out, as in
``top_route_4``), hold -32.8 ps at FF on 614 endpoints and -25.3 ps at SS; 51,834 cells,
8,010 flip-flops, 18,286 buffers, 7,413.5 um2 of cells, SLVT 3.3%.

``signoff run signoff/tns_top.toml -j 8 --only slack,electrical,levels``
(build/signoff/top_eco2_sel, 617 s), with ``part_eco_7``'s views, GDS and passing run:

============================== ============================== ===================================
Item                           ``top_route_4``                ``top_eco_2``
============================== ============================== ===================================
setup, SS (func, capture,      -84.8 ps, 38 endpoints         -100.7 ps, 52 endpoints (-2.033 ns):
bist, tap)                                                    45 from ``in_data`` into the ingress
                                                              ``beat`` registers, 7 from
                                                              ``u_node3`` into ``u_part3``'s
                                                              request pins (worst -45.9 ps)
hold, every mode               -38.7 SS, -41.4 TT, -49.3 ps   -23.7 ps SS (77 endpoints), -25.2
                               FF (716), partition outputs    TT (345), -31.6 FF (553), all but
                               into the spine nodes among     three at FF from ``in_data`` into
                               them                           the ingress ``skid`` registers;
                                                              the three: two register endpoints
                                                              (worst -13.9 ps, a scan path into
                                                              ``u_node3``) and ``scan_in``
                                                              (-5.5 ps); ``u_part1/bist_fail[6]``
                                                              into
                                                              ``u_node1`` +32.2 ps at FF
output hold                    -5.3 ps FF on 65 ``out_data``  passes
slew over 0.32 ns              201 pins SS, 113 TT, 129 FF    12 pins SS, 5 TT, 5 FF, worst
                                                              0.399 ns at ``output13051/A``
levels                         passes                         passes
============================== ============================== ===================================

``signoff run ... --only ir`` (build/signoff/top_eco2_ir, 1,425 s), static, with the 798 bump
points of ``power_sources.toml`` and each partition's power (677 mW in all): VDD 1.88%
(13.2 mV) at ``u_part7`` against 1.8%, VSS 1.70% at ``u_part0``, which passes.

``signoff run ... -j 4 --only clocks`` (build/signoff/top_eco2_clocks, 4,706 s): every item
passes but one, the ``tns_top:clocks`` row of ``signoff/pending``, under which nothing fails any
more; the row is removed. Port registers from the mean: 33.2 ps at SS, 34.1 ps at TT, 37.0 ps at
FF against 50 (``top_route_4``: 60.2, 55.6 and 54.3 ps), 0 of 701 over; clock-pin slew at typical
55.7 ps at worst against 60, 0 of 7,868 pins over (8,014 in bist and tap); ``tck`` port
registers within 116.3 ps against 1 ns.

Why the input paths miss
------------------------

The flow's ECO steps read the input paths far better than sign-off: input hold +15.2 ps at
FF after the hold step, setup +7.3 ps at SS after the setup step. Sign-off counts each input
delay from a reference register's clock pin (``u_ingress.skid[100]`` at FF, early arrival
570.0 ps; ``u_node3.g_side[0].u_queue.g_slot[6].data[12]`` at SS, late arrival 991.3 ps) and
credits no clock reconvergence on these paths: the reports show 0.0000 on both. The flow's
plain port delays (``flow/common/port_delays.tcl``) count from the mean arrival scaled by
1.05 - 0.1 x ``plain_common_share`` (late) or 0.95 + 0.1 x share (early), and the top sets
``plain_common_share`` 0.6, which assumes that credit; at the top's 611 ps mean at FF and 925
ps at SS that reads input hold 37 ps and input setup 56 ps better than a delay without it.
Timing sessions of the flow on the finished database (extracted parasitics, one corner each)
read:

====================================================== ========== ========== ===========
Path                                                    share 0.6  share 0.0  sign-off
====================================================== ========== ========== ===========
``in_data[273]`` to ``u_ingress.skid[171]``, hold, FF   +15.8 ps   -20.9 ps   -31.6 ps
``in_data[320]`` to ``u_ingress.beat[222]``, setup, SS  -24.9 ps   -80.4 ps   -100.7 ps
====================================================== ========== ========== ===========

With no credit the flow comes within 11 ps (hold) and 20 ps (setup) of sign-off; the rest is
the reference registers' own distance from the mean. The share was set when sign-off did
credit the shared clock path (``top_place_7``, where without it input hold read 86.4 ps short
at FF); the sign-off reports of this run show no such credit. Not changed in this session: it
takes the ECO steps and a route again (about four hours).

The setup path also runs through three hold buffers that the FF-alone input hold step put on
``in_data[320]`` ahead of its fan-out (``hold24729``, ``hold23002``, ``hold20299``, 95 ps at
SS): that step sees no slow corner, so it cannot keep setup at SS. The same bits feed the
``skid`` registers directly, which need the hold delay, and the ``beat`` registers through the
ingress logic, which cannot spare it; the buffers belong on the ``skid`` branch alone.

Trial: the ECO steps with no reconvergence share
------------------------------------------------

The ECO steps again from ``top_route_4``'s routed database with ``TOP_ECO_PLAIN_COMMON_SHARE=0``
(commit ``bb5a686``, 8 threads, in a build of their own; no route). The edits and repair steps
read the inputs as sign-off does and made the same edits and repairs (the repair step's hold
repair leaves the ports out): setup at global route -41.8 ps at SS on 30 endpoints after the
repair step, against -14.2 ps with the share. The slow-corner setup step took setup from -68.3
to -49.4 ps (4 endpoints) and did not reach its margin; -26.9 ps on 8 endpoints at global
route. The fast-corner input and output hold step began with 768 endpoints under its margin
(worst -56.5 ps, ``out_data[72]``) and stopped after its 300th iteration with RSZ-3009
(``insert_buffer failed on drvr_pin hold20350/Y``), its worst endpoint ``out_data[9]`` held at
-29.6 ps from the 90th on. Sign-off read every
``out_data`` hold path of ``top_eco_2`` at +43.0 ps or better at FF, with the buffers that the
shared 0.6 led to, so whether sign-off credits the output paths, unlike the input paths, is
open; it was not traced. The trial leaves two findings for the next ECO: the share belongs to
inputs and outputs separately, and the input hold buffers must not sit on the setup paths.

Threshold-voltage step (not used)
---------------------------------

``make TOP_ECO=2 vt-top`` (``flow/common/vt_hold.tcl`` with its new setup phase, 56 s + 205 s)
ran on the routed database beside the finish. With the flow's constraints and the partition
derate it read setup at SS from -45.9 to -30.3 ps (25 swaps to faster flavours) and register
hold at FF from -13.9 to -5.1 ps (5 swaps to slower ones; one scan path into
``u_node3.g_side[1].u_queue.head[5]`` left at -5.1 ps). Its database was not finished or
signed off: its setup phase made hold buffers on input paths faster (``hold23002``,
``hold24734`` among them), whose hold its own check leaves out, as the input ports are false
paths for hold in that session, and sign-off already misses input hold at FF. A weakness of
the setup phase, listed here: it should leave cells on input-port hold paths alone.

Own checks
----------

On the finished database with ``part_eco_7`` (``scripts/layout_figures.tcl``,
``scripts/vt_share.py``, ``scripts/chain_description.py``):

- Layout figures at SS: register insertion 872.6 to 1,016.3 ps (mean 943.6) against 1,000 ps,
  skew 143.7 ps against 115 (``top_route_4``: 164.5), ``u_part7`` 68.7 ps ahead of the top's
  mean against 50; at typical: insertion up to 811.7 ps (passes), skew 133.2 ps, ``u_part7``
  53.5 ps. Utilization 14.5%.
- SLVT 3.3% (limit 35%).
- Chains: 36 chains, 65,301 scan flip-flops, 1,795 to 1,966 a chain, every lockup DLLx1.
- Flat timing of both final netlists with their extracted parasitics (``scripts/flat_timing.sh``,
  ``func`` at SS and FF only; the other eight sessions not run): hold -23.7 ps at SS (132
  endpoints) and -31.6 ps at FF (563), the worst from ``in_data`` into the ingress ``skid``
  registers, as in sign-off; the partition-to-node paths that missed by 68 to 69 ps on
  ``top_route_4`` no longer show. Setup at FF +71.4 ps; at SS -285.2 ps on 79 endpoints, the
  worst from ``u_node3.g_side[0].u_queue.head[42]`` into ``u_part3/req_id_q[10]``, where sign-off
  reads -45.9 ps at ``u_part3/req_id[10]``. The top net ``req_id[106]`` between them runs
  77 um on M3 as one extracted resistor of 9,651 ohm, with 55 fF of coupling (to ``net987``
  and ``net12357``) on its far node, beside the partition pin; flat timing reads 701.7 ps from
  the driver's output to the output of the partition's first input buffer. Both readings take
  the same extraction (sign-off's ``parasitics/SS.spef`` is the same file); why they differ by
  240 ps was not traced. The net itself wants a higher layer: about 60 fF behind 9.7 kohm is
  several hundred picoseconds, whichever reading holds.
- Scan shift simulation of the final netlists from the generated chain description
  (``scripts/scan_shift_sim.sh``): PASS, 36 chains, 7,882 shift cycles, 7,861 flip-flops of
  the snapshot checked, none wrong.
