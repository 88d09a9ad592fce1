# Heliotrope-TNS

Heliotrope-TNS is the grouped top-N selector of a query offload processor. It takes four rows a
cycle (32-bit sort key, 32-bit row ID, 11-bit group) from the filter unit, keeps the N best rows
of each of 2,048 groups, and on each configuration packet sends every non-empty group's list to
the result DMA. It is built in ASAP7 at 1.0 GHz as eight hardened partitions (`tns_part`, each
with eight 256x64 buffer banks and four 256x128 retained-list macros) around a top level
(`tns_top`) with the ingress, four spine nodes, the egress, a 1149.1 TAP and March C- BIST.

![Routed top](runs/tns_top_eco3_routed.png)

The routed top (`top_eco_3`) with the partitions (`part_eco_7`) merged, from its GDS without
the M8 and M9 supply mesh: eight partitions around the spine, the top's wiring in the spine up
to M7.

## Status

The partition is signed off; the top is not, so the design is not, and release 1.0 has not
been made. The partition keeps four M6 tracks of every seven for itself and its abstract shows
its M6 shapes as drawn, so that at least one M6 track in three over it stays free for the top's
buses (36.0% on the routed partition, `check-abstract-part`). Its layout of record,
`part_fold_3` (the folded flow: one route, a kept-wire ECO round with useful skew, a closing
kept-wire round without it, and a data-slew step), gives **SIGNOFF PASS** at `tns_part` in a
full run, drc included (29 checks, `runs/part_fold_3.rst`), at commit `793edcc`. One own check
misses: register skew 155.2 ps at SS against 115 ps. The partition's flow at HEAD (useful skew
bounded by the spread, none in round F, M6 global-route adjustment 0.0) has been run through
round F's kept-wire route and round G's repairs (`part_fold_6`, `runs/part_fold_6.rst`): the
own check reads a register spread of 103.4 ps at SS and 78.4 ps typical after round F's route,
against 115 ps, with 0 route violations; round G's route, the data-slew step, the finish and
sign-off have not been run on it, so
the spread of a finished partition is not yet measured. `part_fold_4`, on all but the last of those changes, routed to 219.3 ps of spread, because global
route took one clock net round the macros, and it was stopped at the data-slew step
(`runs/part_fold_4.rst`). The top has not been routed on that partition or with the bump
array that both rails now share: `top_route_7` reached global route on its views. The top's
figures below are `top_eco_3`'s, whose RTL came before the ingress hash was rewritten. Figures
below name the run that gave them; runs are described in `runs/` and their table is
`runs/README.rst`.

The SRAM timing at SS and FF is estimated, because the platform's `fakeram_256x64` and
`fakeram_256x128` views are characterized at the typical corner only (`tt_1.0_25.0`) and read
at every corner, with the macros' cell delay derated (0.90 early, 1.10 late) and their setup
and hold checks at typical values. Setup and hold at SS and FF on this page rest on those views
at both levels (at the top through the partition's timing views), so they are estimates, marked
*(estimate)* in the table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Unit throughput, groups spread evenly | at least 3,960 rows/kcycle | 3,993 | top bench `workload`, sign-off, `5df2f93` |
| Unit throughput, groups in order | at least 3,960 rows/kcycle | 3,999 | top bench `in_order`, `5df2f93` |
| Partition throughput | at least 888 rows/kcycle | 889 | partition bench `workload`, `5df2f93` |
| Merge latency | at most 15 cycles | 8 | partition bench `latency`, `5df2f93` |
| BIST, all 96 macros | at most 20,000 cycles | 5,128 at the partition pins (final netlists of `top_route_3`, `part_route_2`) | `check-bist`, `658fff5` |
| Partition cells | 75,000 bar | 59,605 at synthesis, 60,641 at the finish | `part_synth_2`, `part_fold_3` |
| Partition die | at most 39,000 um2 | 38,955 (161.568 x 241.110 um) | `part_route_4` floorplan |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, drc included | `part_fold_3`, full sign-off run |
| Partition scan chains | 4, within 5%, at most 2,000 | 4 x 1,795, lockups DLLx1; shift simulation on the final netlist passes | `part_fold_3`, own checks |
| Partition setup, slow corner | at least 0 | +21.2 ps *(estimate)* | `part_fold_3`, sign-off |
| Partition hold | at least 0 | +8.4 ps at the worst corner *(estimate)* | `part_fold_3`, sign-off |
| Partition clock-pin slew at typical | at most 60 ps | 43.7 ps | `part_fold_3`, sign-off |
| Partition port registers from the mean | at most 50 ps | 30.2 ps (func, SS) | `part_fold_3`, sign-off |
| Partition slew | at most 0.32 ns | no pin over | `part_fold_3`, sign-off |
| Partition drc, LVS, routing, equivalence, crossings | clean | clean | `part_fold_3`, sign-off |
| Partition IR drop | at most 0.6% | 0.24% VDD, 0.21% VSS | `part_fold_3`, sign-off |
| Partition register skew (own check) | at most 115 ps | 155.2 ps SS, 121.2 ps typical: one clock branch late behind a clock net that global route took round the macros, part of it pulled in by useful skew (`runs/part_fold_4.rst`); HEAD's flow reads 103.4 ps SS and 78.4 ps typical after round F's route, not finished (`part_fold_6`) | `part_fold_3`, `scripts/layout_figures.tcl` |
| Free M6 tracks over the partition (own check) | at least one in three | 36.0% (1,358 of 3,767) in the final abstract | `part_fold_3`, `check-abstract-part` |
| Top setup, slow corner | at least 0 | -78.2 ps *(estimate)* on 45 endpoints, all `in_data` through the ingress hash (`top_eco_2`: -100.7 ps on 52) | `top_eco_3`, sign-off (`--only`), `081c1f1` |
| Top hold | at least 0 | -41.7 ps SS (12 endpoints), -37.1 ps TT (20), -38.0 ps FF (25), SS and FF *(estimate)*, all `in_data` into the ingress hash bits; output hold met (`top_eco_2`: -31.6 ps FF on 553) | `top_eco_3`, sign-off (`--only`) |
| Top port registers from the mean, clock-pin slew | at most 50 ps, 60 ps at typical | 36.9 ps (FF), 55.6 ps: met in every mode and corner (`top_eco_2`: 37.0 ps, 55.7 ps) | `top_eco_3`, sign-off (`--only clocks`) |
| Top slew | at most 0.32 ns | 5 pins over at SS, worst 0.421 ns (`top_eco_2`: 12 pins, 0.399 ns) | `top_eco_3`, sign-off (`--only`) |
| Top register skew and insertion (own check) | at most 115 ps and 1,000 ps | 152.8 ps and 1,028.8 ps at SS, `u_part7` 67.6 ps from the mean (limit 50) (`top_eco_2`: 143.7 ps, 1,016.3 ps) | `top_eco_3` with `part_eco_7`, `scripts/layout_figures.tcl` |
| Top scan chains (own check) | shift through all 36 chains | passes, every lockup DLLx1 | `top_eco_3` with `part_eco_7`, `scripts/scan_shift_sim.sh` |
| Top IR drop, bumps as sources | at most 1.8% | not measured with the bump array that both rails share (50 um between any two bumps); `top_eco_3` read 1.32% VDD, 1.19% VSS with a 50 um array for each rail and the two arrays 35 um apart, twice the bumps a 50 um process can place (`top_eco_2`: 1.88% / 1.70% with narrower M8 and M9 straps) | `top_eco_3`, sign-off (`--only ir`) |
| Top DRC, LVS | clean | clean | `top_route_2`, sign-off |
| Top die | at most 369,000 um2 | 364,418 (`top_route_2`); 368,526 (374.976 x 982.800 um) with the new partition and a 47.5 um spine | `top_place_6` floorplan |
| SLVT share | at most 35% of cells | 24.0% (partition, final), 3.4% (top) | `part_fold_3`, `top_eco_3` |
| Flat timing, all 10 mode and corner sessions | setup and hold at least 0 | *(estimate)* func: setup -280.7 ps SS (73 endpoints, top into `u_part3`'s request registers over a 9.7 kohm segment of `req_id[106]`, where sign-off with the partition's models passes), hold -41.7 ps SS and -38.0 ps FF (the ingress hash bits, as sign-off); capture the same, shift -2.6 ps hold at FF on one path; 6 of 10 sessions run (bist, tap not run) | `top_eco_3` with `part_eco_7`, `scripts/flat_timing.sh` |

Coverage of the RTL by the benches is 100% of lines at both levels and 99.3% (partition) and
99.2% (top) of branches, measured by `signoff`'s coverage check, which CI runs.

### Partition

`part_route_2`'s sign-off report (setup -313.6 ps at the slow corner on the count gates'
enables and merge stage 5 to 6, run record `part_route_2`) is the reason for the RTL changes of
`part_synth_2`: the merge stages compute their two exchange layers at one compare depth (proved
equal to the old network by `scripts/merge_equiv.sh`), the fill-count write is registered and
forwarded so that the count gates take their enables from a register (proved equal by
`scripts/counts_equiv.sh`), and the input strobes leave reset with the pin. The changed
pipeline had a design review (`doc/design_review.rst`, rows 17 to 29), whose findings were fixed
in commits `d515799` to `5b54fb0` except row 21 (about 20 kept cells with no load in M5).

The partition's RTL is **frozen** at commit `5b54fb0`; the top's RTL changed after it only in the ingress hash (commits `7b46f33` to `b2cb418`, same function, proved). The partition of record (`part_route_4` and its
ECO rounds `part_eco_3` to `part_eco_6`) was synthesized from commit `beef037` (RTL unchanged up to `7f56eb5`), whose RTL differs from the frozen one in two places that keep the
same logic at every register boundary: the fill read's forwarding sits beside the 256-way read
instead of in front of it, and the fill-write register takes a one-hot group only when a write
is made (row 17). `part_eco_6`'s sign-off ran its RTL match against the frozen RTL and passed
(every output and register next state proved equal, with `scan_en` at 0). A rebuild from HEAD
makes its netlist from the frozen RTL.

The partition's flow repairs setup and hold after the tree and again at global route
against plain port delays, mends hold at the ports one corner a session and clock-pin slew at
the typical corner, copies clock gates among their registers, hangs each lockup latch on its
chain's last leaf and stitches the chains again in clock-leaf order, groups its pins by port,
bars DLLx2 and DLLx3, and has M5 straps every 2.7 um. `part_route_4` routed to 0 violations
with setup at -39.0 ps. Its ECO (`part_eco_3`, `make eco-part`) buffers bare ports, moves the
port registers' leaf clocks toward the mean arrival, repairs slew, hold and setup on extracted
parasitics, and routes the design again along the ECO's guides (kept wires gave the router
hundreds of thousands of violations, which came from the ECO steps' own extraction; see below). `part_eco_3` signed off with setup at
-50.1 ps, 95 of its 120 misses launched by the request buffer's read pointer.

The second round (`part_eco_4`, `make reroute-part`, `flow/tns_part/reroute.tcl`) clocks the
read pointer two buffers higher, takes every wire off and goes through global route with its
repairs and a detailed route again: setup -35.1 ps, input hold -27.5 ps at FF (no input-hold
repair followed the re-route), 16 slew pins at SS (`runs/part_eco_4.rst`). One-corner repair
sessions at global route were tried and left out of the partition's flow: each routes the
design globally again, and there they read up to 273 ps worse than the session before had left
the same database.

The third round (`part_eco_5`, `make eco3-part`, then `make PART_ECO=3 final-part views-part`)
moves clock gates by useful skew (`skew_clock_gates` in `flow/common/eco_fixes.tcl`), repairs on
extracted parasitics, mends input hold at FF alone, and routes every signal net again along the
round's guides. `part_eco_5` signed off with drc and passed 26 checks; open were setup
-24.4 ps at SS on 16 endpoints and input hold at the request ports, -10.5 ps at FF; the round
had estimated +7.2 ps and +10.1 ps before its re-route (`runs/part_eco_5.rst`).

Kept-wire ECO routes had failed (millions of violations on untouched nets) because each ECO step
extracted parasitics in its own session and then wrote its database: extraction encodes every
wire anew. The steps now read parasitics extracted in a session of their own
(`flow/common/extract.tcl`). The fourth round (`part_eco_6`, `make eco4-part`, then
`make PART_ECO=4 final-part views-part`) moves clock gates by useful skew again, repairs with
30 ps of setup margin and 40 ps of input-hold margin, and routes its 1,444 changed nets with
every other net's wires and guides kept; the two nets on whose pins earlier tries had stopped
(DRT-1231) lose their wires too (`ECO4_UNWIRE_PINS`). It routed to 0 violations in 6,793 s on
8 threads. Its sign-off had setup met in every mode and corner (+3.2 ps at SS), hold met at SS
and TT, and hold at FF missed on 4 endpoints by up to 3.4 ps (two scan shift paths in
`u_merge.stage4_retained`, two paths into a retained memory's data inputs); the request ports'
hold misses were gone (`runs/part_eco_6.rst`). A kept-wire route takes as long as a full one
here (its first pass prepares and searches the whole die), so it buys stable timing, not time.

`part_eco_7` was the last partition to pass sign-off. A step on `part_eco_6`'s routed database
(`make vt-part`, `flow/common/vt_hold.tcl`, then `make PART_ECO=5 final-part views-part`)
mends the last hold misses by threshold voltage alone: cells on each path under 5 ps of hold
slack take the next slower flavour of the same cell where every setup path through them keeps
5 ps, so no wire moves and no route follows. 22 cells changed (12 launching flip-flops LVT to
RVT, eight buffers, a NAND2 and an OR3); hold went to +5.2 ps at FF, setup stayed +3.2 ps at SS,
and the abstract and timing views are byte for byte `part_eco_6`'s. Its full sign-off run gives **SIGNOFF PASS** at `tns_part`, drc included (28 checks). Own checks on
its final database: scan shift passes, register skew 108.5 ps at SS (limit 115), SLVT 23.8%
(`runs/part_eco_7.rst`).

The partition's default flow is the folded one (`PART_FOLD=1`, `make fold-part`): the ECO
rounds' port and clock edits once after the tree (`flow/tns_part/edits.tcl`; its useful-skew
moves stay inside the registers' arrival range that a 90 ps spread allows), global route's
repair with a 30 ps setup margin and an M6 adjustment of 0.0 (the M6 track grid already leaves
out the tracks kept for the top), the route, and then on the routed database two kept-wire ECO
rounds without useful skew (rounds F and G: clock-pin slew, then electrical,
register-to-register hold and setup repair, input hold at FF), and a data-slew step (`flow/common/data_slew_stage.tcl`: pins over 300 ps at SS or FF, each
corner read alone, get a buffer at their centroid, then a kept-wire route). Every step of the
closing round reads the extraction with global-route estimates for nets left without wires. The
partition's M6 grid has four of every seven tracks, and the abstract carries the M6 shapes as
drawn (`flow/common/abstract.tcl`) with every lower layer obstructed whole. `part_fold_2` is
the build through round F (`runs/part_fold_2.rst`); `part_fold_3` adds round G and the
data-slew step on that build, on 12 threads: round G's route 1,827 s and the slew step's 1,686 s,
each to 0 violations (`runs/part_fold_3.rst`). Both ran with round F's useful skew unbounded and
the M6 adjustment at 0.25, the flow at `793edcc`, which rebuilds them. The route, ECO rounds 1 to 4 and the
threshold-voltage step that made `part_eco_7` stay in the tree with `PART_FOLD=0` (`make
route-part eco-part reroute-part eco3-part eco4-part vt-part`), outside the default build and
CI; they ran at `acb9606`.

### Top

The top of record is `top_eco_3`: the top's ECO (`make eco-top final-top gds`, `TOP_ECO=1` being
the default) on `top_route_4`'s routed database, routed to 0 violations and finished with
`part_eco_7`'s views and GDS, not signed off (`runs/top_eco_3.rst`, described at the end of this
section). `top_eco_2` came before it from an older ECO flow (`runs/top_eco_2.rst`).
`top_route_4` is HEAD's top flow from the tree on `part_eco_5`'s views, routed to 0 violations
(8,182 s on 13 threads) and finished with `part_eco_6`'s views and GDS (the same abstract)
(`runs/top_route_4.rst`). `top_route_2` and
`top_route_3` are older routed tops from flows that HEAD no longer has. The earlier rounds took the top with HEAD's flow through global route three times
(`top_place_5` and `top_place_6` on `part_route_4`'s views):

- `top_place_5` repaired setup with the slow corner alone after the tree (one plain port delay
  had made every input look 320 ps late at the fast corner in `top_place_4`) and read -183.1 ps
  at global route on the ingress hash. Its pin plan picture showed why: the pin placer, given
  an ordered group a lane, had put 109 to 135 of the read `in_data` bits at the spine's head,
  982 um from the ingress.
- `top_place_6` places the stream pins one by one (`flow/tns_top/pins.tcl`,
  `runs/tns_top_pins.png`): the read `in_data` bits on every second M5 track at the spine's
  foot in lane and bit order, `out_*` at its head. Setup after the slow-corner stage went from
  -171.0 to -0.1 ps, -52.6 ps at global route (the queues' slot-gate enables), and -11.2 ps on
  one endpoint after a new setup repair at global route with the slow corner alone
  (now `flow/common/grt_corner.tcl`). Hold was met at global route before that last repair, with
  the ports left out; a one-corner timing session afterwards read -78.1 ps at FF on 702
  endpoints, the worst from `in_data` into the ingress skid registers, and 164 ps of clock-pin
  slew at typical on the `tck` tree.

- `top_place_7` (`part_eco_3`'s views, before `part_eco_4`) adds the top's missing stages: the port registers'
  clocks moved toward the mean after the tree, the clock-slew stage ahead of the one-corner
  sessions with a slow driver's sinks buffered in groups of at most 40 um (the `tck` tree's
  worst clock pin 160.7 to 50.4 ps at typical), and hold at the input ports alone at FF and
  SS after the tree and after global route. The plain port delays of the flow's repairs now
  leave out the derate on the trunk that sign-off's reference register shares with the port
  registers (`plain_common_share`); without that, input hold read 86.4 ps short at FF and
  its hold buffers cost 300 ps of setup at SS. At global route: setup -11.5 ps at SS after
  its slow-corner repair, input hold +11.3 ps at FF and +35.6 ps at SS, no overflow.

`top_route_4` ran those stages again on `part_eco_5`'s views (6 threads): setup -11.5 ps at SS
after the slow-corner repair at global route, input hold +11.7 ps at FF, no overflow; then
the detailed route. Its finish report reads hold -49.3 ps at FF on 842 endpoints (from the
partitions' outputs into the spine nodes' registers among them): after global route the top's
flow mends hold only at its input ports, and it has no ECO stage after the route. Sign-off's
slack, clocks and electrical checks (`--only`, with `part_eco_6`'s views): setup -84.8 ps at SS
on 38 ingress inputs, hold -49.3 ps at FF on 716 endpoints, every clock pin's slew within its
limit, port registers up to 60.2 ps from the mean, 201 slew pins over at SS. With
`part_eco_7`'s GDS and passing sign-off run in the same build, sign-off's `levels` check
passes on the partition (`--only`, `runs/top_route_4.rst`). The top's own checks on it: scan
shift through all 36 chains passes with every lockup DLLx1; the layout figures fail (register
skew 164.5 ps and insertion up to 1,042.6 ps at SS).

The top's ECO on its routed database (`make TOP_ECO=1 eco-top`, `flow/tns_top/stages.mk`,
the partition's ECO script with `LEVEL=tns_top`) moves the port registers' clocks toward the
mean, repairs slew and hold with both corners loaded, setup with the slow corner alone, and
input and output hold at FF and SS, then routes every signal net again along its guides. Each
step reads the extraction of its input database with global-route estimates merged in for the
nets that an earlier step left without wires (`flow/common/spef_merge.py`): in its first run
(`top_eco_1`, `runs/top_eco_1.rst`) `read_spef` had left those nets with no wire at all, and
its setup step read +8.9 ps where the same database reads -20.4 ps with their estimates. The
repairs time the partition models' early arcs at 0.9 (`TOP_ECO_PART_EARLY_DERATE`), since the
models read a partition output's hold 20 ps (FF) to 40 ps (SS) better than flat timing.

`top_eco_2` (`runs/top_eco_2.rst`): the route took 10,140 s on 12 threads to no violation.
Sign-off (`--only slack,electrical,levels`, then `clocks` and `ir`) against `top_route_4`:
the clocks check passes (port registers 37.0 ps from the mean at worst), slew misses 201 to 12 pins,
hold at FF -49.3 to -31.6 ps, output hold met, the partition-to-node hold paths met (+32.2 ps
at FF), levels passes; setup -84.8 to -100.7 ps. Almost every miss left is on an `in_data`
path: the flow's plain input delays count on a clock-reconvergence credit
(`plain_common_share` 0.6) that sign-off gives no input path, so the flow read input hold 37
ps (FF) and input setup 56 ps (SS) too well; with no credit the flow's reading comes within 11
and 20 ps of sign-off's. And the fast-corner input hold step put hold buffers ahead of the
input bits' fan-out, on the setup paths into the ingress `beat` registers, which it cannot
see. A threshold-voltage step for the routed top (`make TOP_ECO=2 vt-top`,
`flow/common/vt_hold.tcl` with a new setup phase) ran but its database was not used: its setup
phase sped up hold buffers on input paths, whose hold it leaves out. A trial of the ECO steps
with no credit (`TOP_ECO_PLAIN_COMMON_SHARE=0`, no route) stopped in its fast-corner hold step
with RSZ-3009, its output hold stuck at -29.6 ps, where sign-off passes `top_eco_2`'s outputs
(+43.0 ps at FF).

`top_eco_3` (`runs/top_eco_3.rst`) changes the ECO on those findings. Its plain input delays
count from sign-off's own reference register (its late arrival at SS, its early one at FF) with
no credit (`TOP_ECO_PLAIN_INPUT_REFERENCE`); a new step after the setup step mends input hold
at FF at each short endpoint, or at the nearest pin on its short branch that setup at SS allows,
with BUFx2 chains (`flow/common/endpoint_hold.tcl`, both corners loaded, hold read at FF and
setup at SS); the fast-corner hold step that follows takes the outputs alone, so that no hold
buffer lands on an input stem or on a net into a partition without setup at SS in view; the
slew repair aims 25% under the limit; and the finish widens the M8 and M9 supply straps from
1.6 to 3.2 um (no signal runs above M7). The slow-corner hold step stopped in its incremental
global route with GRT-0183 (heap underflow) on its first buffer's net and is left out
(`TOP_ECO_HOLD_SLOW=0`). The route took 8,328 s on 14 threads to no violation. Sign-off
(`--only slack,electrical,levels` and `ir`): setup -100.7 to -78.2 ps (52 to 45 endpoints, now
all on the ingress hash), hold at FF -31.6 ps on 553 endpoints to -38.0 ps on 25 (all on the
hash bits; -41.7 ps on 12 at SS), no miss into the partitions, output hold met, slew 12 to 5
pins (worst 0.421 ns), levels passes, IR on VDD 1.88% to 1.32%, and the clocks check passes
(port registers 36.9 ps from the mean at FF, clock-pin slew 55.6 ps at typical). Own checks: scan shift through all 36 chains passes, SLVT 3.4%, the layout figures fail
as before (skew 152.8 ps, insertion 1,028.8 ps, `u_part7` 67.6 ps from the mean at SS), flat
timing in `func` misses setup into `u_part3`'s request registers (-280.7 ps at SS, over a
9,651 ohm segment of the top net `req_id[106]` that both extractions give, where sign-off with
the partition's models passes) and hold as sign-off.

After `top_eco_3` the ingress hash was rewritten with the same function
(`rtl/top/tns_group_hash.v`): a carry-save row and a three-level prefix adder, each output bit an
xor of group bits with one carry last, where synthesis had made a ripple chain of 12 cells.
From a group pin to a beat register it takes 286 ps at SS after synthesis (no wire) against
359 ps before. The ingress is proved equal to the old one (`scripts/ingress_equiv.sh`, in CI), the
top's function checks pass, and the change had a design review (`doc/design_review.rst`, rows 30
to 35, whose findings are fixed). The top's floorplan now removes the cells that the hash's kept
nets leave with no load.

`top_route_5` (`runs/top_route_5.rst`) is the top from synthesis on that RTL with HEAD's flow and
`part_eco_7`'s views: setup -57.4 ps at global route in the two-corner session (`top_route_4`:
-139.5 ps), -11.3 ps after its slow-corner repair, the hash no longer on the worst paths, and a
detailed route to no violation in 9,313 s on 14 threads. The ECO's edits step now levels the
node taps first (`flow/common/tap_balance.tcl`): nodes 2 and 3 came 20 and 29 ps early at SS
after this route (54 and 63 ps on `top_eco_3`, where levelling took the register skew from
164.5 to 111.3 ps in a trial). After the edits step the ECO read setup -31.5 ps at SS on 13
endpoints, hold -59.2 ps at SS and -34.8 ps at FF (`top_eco_3` at the same step: -61.5 ps,
-77.0 ps, -70.8 ps). The repair step stopped on seven nets that repair_design cannot
repair (RSZ-0074, a global route that misses a pin, and RSZ-3006), a different set on each routed
top; the ECO now leaves such nets alone by itself and runs the repair again, after which the
step read setup -42.0 ps at SS (22 endpoints) and hold -13.6 ps at SS and -17.5 ps at FF. The
remaining ECO steps did not run: the build of `top_route_5` was lost with the machine it ran on.

HEAD's flow builds the top on the partition's new M6 plan and abstract and with the bump array
that both rails share (`flow/tns_top/bumps.tcl`; the M9 straps moved by 1.66 um to land two of
each rail under every pad), so the next top layout starts from synthesis on the new
partition's views. On `part_fold_3`'s views, the signed-off partition's, the top reached global
route with setup at -19.9 ps at SS *(estimate)* after its repairs, input hold +10.4 ps at FF and
no overflow (`top_route_7`, not routed; `runs/top_route_7.rst`). The table keeps
`top_eco_3`'s sign-off figures until the top is signed off; its drop of
1.32% on VDD was measured with a bump array for each rail, and the drop with the shared array
has not been measured. What is left at the top: the detailed route and ECO on `top_route_7`,
finish and sign-off; the layout figures (insertion and the partitions' offsets, for which the
trial in `runs/top_route_5.rst` widens the trunk spacing); long request nets on M3 that flat
timing reads where sign-off with the partition's models passes; and the full sign-off run with
drc.

Open items, each with its figure, are in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common/` (clock gate, synchronizer, reset synchronizer), `part/`, `top/` |
| `sim/` | simulation models of the two macros with the platform's pins |
| `tb/` | self-checking testbenches of both levels |
| `model/` | reference model and request-queue model |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings, the Tcl of every later stage, views, own check rules |
| `scripts/` | own checks: chains, scan shift, BIST on the netlists, layout figures, SLVT share |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records, excerpts and pictures, `signoff.csv` |
| `tests/` | the model's tests, own check benches and their cases |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off and the
only source of a SIGNOFF PASS. Besides it: OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, KLayout, GNU make
and Python 3 with pytest. `.ci/run` installs pytest and make where they are missing.

## Use

```
make ci              # every check of a landing (the test command)
make place-part      # partition: synthesis, floorplan, placement, timing report, picture
make route-part      # partition clock tree and routing
make eco-part        # partition ECO on the routed database (port edits, repair, clock slew, route)
make reroute-part    # second ECO round: clock moves, every wire off, global and detailed route again
make eco3-part       # third ECO round: useful skew by clock gate, repair, input hold, every wire routed again
make eco4-part       # fourth ECO round on the third's routed database: the same steps, wider margins, kept wires
make fold-part       # folded flow (the default): edits after the tree, route, kept-wire ECO rounds F and G, data-slew step
make vt-part         # hold by threshold voltage alone on the fourth round's routed database (finish with PART_ECO=5)
make eco-top         # top ECO on its routed database: port-register clocks, slew, hold, setup, input hold at the endpoints, output hold, route
make final-part      # fill, final database, GDS, routed picture (PART_ECO=G by default; F, or 1 to 5 with PART_FOLD=0)
make views-part      # partition LEF and Liberty per corner, one corner a session
make place-top       # top: synthesis, floorplan, placement of the eight partitions
make runs/tns_top_pins.png runs/tns_part_pins.png   # pin plan pictures of both floorplans
make cts-top route-top final-top gds   # top trunk and trees, routing, ECO (TOP_ECO=1, the default), finish, GDS, picture
make views-top       # top LEF and Liberty per corner for chip integration
make -k signoff      # signoff's full run at both levels, then make own-checks
make -k own-checks   # scan shift, BIST from the TAP, four-state reset, layout figures, SLVT
make flat-timing     # flat timing of both levels' final netlists, every mode and corner
make coverage        # signoff's coverage check at both levels
make handoff         # views of both levels for chip integration, with a manifest and checks
make docs-tables     # pin and clock-insertion tables of doc/integration.rst from the final databases
```

`make handoff` gathers into `build/handoff/` the GDS (the top's with the partition merged), the
LEF abstract, Liberty at the three corners, the final netlist, SPEF for each corner and the SDC
of every mode, at both levels, with `MANIFEST.tsv` (file, level, view, corner or mode, build
folder, size, sha256, commit). `scripts/handoff_check.py` checks that a copy of the set is
complete, and each timing model is timed against its own level's netlist and parasitics. The
models of record were written before the views script read the parasitics again after the
constraints, so they are estimates until the views are built again.

The top's drc check alone needs about two hours on nine cores (the deck splits the GDS into
745 windows of about 1.4 core-minutes each, after some 12 minutes of preparation), so it is
best run on its own:
`signoff run signoff/tns_top.toml --only drc --out build/signoff/tns_top_drc`.

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its
inputs changes, and the top's stages follow the partition's views, so a change in the
partition remakes the top.
