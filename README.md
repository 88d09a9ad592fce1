# Heliotrope-TNS

Heliotrope-TNS is the grouped top-N selector of a query offload processor. It takes four rows a
cycle (32-bit sort key, 32-bit row ID, 11-bit group) from the filter unit, keeps the N best rows
of each of 2,048 groups, and on each configuration packet sends every non-empty group's list to
the result DMA. It is built in ASAP7 at 1.0 GHz as eight hardened partitions (`tns_part`, each
with eight 256x64 buffer banks and four 256x128 retained-list macros) around a top level
(`tns_top`) with the ingress, four spine nodes, the egress, a 1149.1 TAP and March C- BIST.

![Routed partition](runs/tns_part_routed.png) ![Routed top](runs/tns_top_routed.png)

Left, the routed partition, 160.4 x 239.5 um, M1 to M6: macro columns A to D, streets between
them, ports on the west edge (run `part_route_2`). Right, the routed top, 373.2 x 976.3 um,
from its GDS without the M8 and M9 supply mesh: eight partitions around the spine, the top's
wiring in the spine up to M7 (run `top_route_2`).

## Status

The design is **not signed off**. Both levels are routed to GDS and have been through the
sign-off command.

- The partition (`part_route_2`) had a full sign-off run: LVS, DRC, equivalence, crossings,
  the grid, power, the benches, coverage, mutants and gate-level runs pass; setup at the slow
  corner (-313.6 ps), hold (-94.2 ps slow, -69.9 ps fast), clock-pin slew, electrical slew
  and IR drop stay open. An ECO (hold, slew and clock-slew repair on the routed database,
  `part_eco_1`), routed again from scratch (`part_eco_2`), met hold no better than -38 ps and
  lost 164 ps of setup with 108 slew misses, so it was not taken: the partition of record is
  still `part_route_2`.
- The top (`top_route_2`) was routed in detail with no violation, finished and streamed with
  the partition's layout merged, and had every sign-off check: LVS, DRC (745 of the die's
  3,724 windows, in a run of its own), routing, macros, power, gate-level runs, equivalence,
  the RTL match, crossings, the benches, coverage and mutants pass. IR drop with the bumps as
  sources is 3.12% against 1.8% once the partitions' power is counted. Setup at the slow
  corner (-120.2 ps at a clock gate's enable in the ingress), hold (-40.1 ps slow, -47.3 ps
  fast, scan-in and credit paths in the spine nodes' queues), clock-pin slew, port skew and
  electrical slew (one tie cell drives 48 constant outputs' buffers) stay open.
- The top's flow has since taken the fixes that these results call for, for its next run
  (`top_route_3`: routed to GDS with no violation; sign-off without drc gives an IR drop of
  1.74% / 1.64%, which passes, setup -64.5 ps and hold -48.1 ps; not yet the top of record, since
  its drc and flat timing have not run): M7 supply straps of 0.544 um every 2.7 um, which brought the
  drop to 1.74% / 1.64% on `top_route_2`'s database (`top_pdn_trial`); a tie cell for each
  constant output; lockup latches kept at DLLx1; and the two ingress clock gates split into
  copies of at most 40 registers before the tree. `top_route_2` was built by the top's flow
  as it stood before commit `104d21c`, so HEAD's top flow no longer rebuilds it as recorded.

Open items, each with its figure, are in `signoff/pending`.

The RTL is **frozen** at commit `74f0647`: `rtl/` and `sim/` have not changed
since then. The layout runs call for no further change of the logic: the
partition's worst paths read -35.7 ps after placement and -313.6 ps after extraction on two
path families of the same depth (the count gates' enables and merge stage 5 to 6), and the
top's on a clock gate whose clock pin the tree reaches 258 ps ahead of the registers that
it clocks and that compute its enable; these are left to layout (repair on routed parasitics,
the tree), not to logic. The count-gate change
that the partition's first run called for shortens one of the two families only; it passed
the bench and the mutants but is not taken.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Unit throughput, groups spread evenly | at least 3,960 rows/kcycle | 3,993 | top bench `workload`, sign-off |
| Unit throughput, groups in order | at least 3,960 rows/kcycle | 3,999 | top bench `in_order` |
| Partition throughput | at least 888 rows/kcycle | 889 | partition bench `workload` |
| Merge latency | at most 15 cycles | 8 | partition bench `latency` |
| BIST, all 96 macros | at most 20,000 cycles | 5,220 (RTL), 5,200 (final top and partition netlists) | top bench `bist`, `check-bist` |
| Partition cells | 50,000 planned, 75,000 bar | 51,570 at synthesis, 58,321 routed | `part_synth_1`, `part_route_2` |
| Top cells | 34,000 planned, 51,000 bar | 40,364 at synthesis, 46,190 routed | `top_synth_1`, `top_route_2` |
| Partition scan chains | 4, within 5%, at most 2,000 | 4 x 1,782 | `part_route_2` |
| Top scan chains | 4, within 5%, at most 2,000 | 1,965, 1,965, 1,965, 1,966; 36 chains shift clean on the final netlists | `top_route_2`, `check-scan-top` |
| Partition utilization | 50% | 50.6% | `part_route_2` |
| SLVT share | at most 35% of cells | 25.0% (partition), 4.7% (top) | `part_route_2`, `top_route_2` |
| Partition setup, slow corner | at least 0 | -313.6 ps | `part_route_2`, sign-off |
| Partition hold, fast corner | at least 0 | -69.9 ps (-94.2 ps slow) | `part_route_2`, sign-off |
| Partition IR drop | at most 0.6% | 0.83% | `part_route_2`, sign-off |
| Partition DRC, LVS | clean | clean | `part_route_2`, sign-off |
| Top setup, slow corner | at least 0 | -120.2 ps (func, capture, bist, tap) | `top_route_2`, sign-off |
| Top hold | at least 0 | -40.1 ps slow, -47.3 ps fast (every mode) | `top_route_2`, sign-off |
| Top IR drop, bumps as sources | at most 1.8% | 3.12% VDD, 2.95% VSS with the partitions' 83.5 mW each (0.28% with the top's cells alone); 1.74% / 1.64% with the next run's M7 straps on the same database | `top_route_2`, sign-off; `top_pdn_trial` |
| Top LVS, routing | clean | clean | `top_route_2`, sign-off |
| Top DRC, macros | clean | clean (745 of 3,724 windows); macros 0 differences | `top_route_2`, sign-off (runs of their own) |
| Top skew, partitions against the top's registers | 115 ps, 50 ps | 141.0 ps, -53.4 ps (slow) | `top_route_2`, `check-layout-top` |
| Flat timing, final netlists, all 10 mode and corner sessions | setup and hold at least 0 | setup -313.6 ps slow (inside the partitions), hold -73.1 ps slow, -61.7 ps fast; shift hold -37.6 ps fast | `top_route_2`, `scripts/flat_timing.sh` |

Coverage of the RTL by the benches is 100% of lines at both levels and 99.1% (partition) and
99.2% (top) of branches, measured by `signoff`'s coverage check, which CI runs.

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
make eco-part        # partition ECO on the routed database (repair, clock slew, route)
make final-part      # fill, final database, GDS, routed picture (PART_ECO=1: from the ECO)
make views-part      # partition LEF and Liberty per corner, one corner a session
make place-top       # top: synthesis, floorplan, placement of the eight partitions
make cts-top route-top final-top gds   # top trunk and trees, routing, finish, GDS, picture
make views-top       # top LEF and Liberty per corner for chip integration
make -k signoff      # signoff's full run at both levels, then make own-checks
make -k own-checks   # scan shift, BIST from the TAP, four-state reset, layout figures, SLVT
make flat-timing     # flat timing of both levels' final netlists, every mode and corner
make coverage        # signoff's coverage check at both levels
```

The top's drc check alone needs about two hours on nine cores (the deck splits the GDS into
745 windows of about 1.4 core-minutes each, after some 12 minutes of preparation), so it is
best run on its own:
`signoff run signoff/tns_top.toml --only drc --out build/signoff/tns_top_drc`.

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its
inputs changes, and the top's stages follow the partition's views, so a change in the
partition remakes the top.
