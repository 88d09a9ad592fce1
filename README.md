# Heliotrope-TNS

Heliotrope-TNS is the grouped top-N selector of a query offload processor. It takes four rows a
cycle (32-bit sort key, 32-bit row ID, 11-bit group) from the filter unit, keeps the N best rows
of each of 2,048 groups, and on each configuration packet sends every non-empty group's list to
the result DMA. It is built in ASAP7 at 1.0 GHz as eight hardened partitions (`tns_part`, each
with eight 256x64 buffer banks and four 256x128 retained-list macros) around a top level
(`tns_top`) with the ingress, four spine nodes, the egress, a 1149.1 TAP and March C- BIST.

![Routed partition](runs/tns_part_routed.png) ![Top at global route](runs/tns_top_placed.png)

Left, the routed partition, 160.4 x 239.5 um, M1 to M6: macro columns A to D, streets between
them, ports on the west edge (run `part_route_2`). Right, the top at global route, 373.2 x
976.3 um: eight partitions around the spine, the top's cells in the spine (run `top_route_1`).

## Status

The design is **not signed off**. The partition is routed to GDS and has had a full sign-off
run (`part_route_2`): LVS, DRC, equivalence, crossings, the grid, power, the benches,
coverage, mutants and gate-level runs pass, while setup, hold, clock slew, electrical slew
and IR drop stay open. The top is placed with its chains stitched, its clock trunk built and
globally routed against the routed partition's views (`top_route_1`); its detailed route was
stopped in its first iteration, so the top has no GDS and no sign-off run beyond its
function and early constraint checks. Open items, each with its figure, are
in `signoff/pending`. The RTL is not frozen: the count-gate change that the partition's worst
path calls for passed the bench and the mutants, but its layout run stopped before routing
(`part_route_2`), so the RTL stays as the partition was routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Unit throughput, groups spread evenly | at least 3,960 rows/kcycle | 3,993 | top bench `workload`, sign-off |
| Unit throughput, groups in order | at least 3,960 rows/kcycle | 3,999 | top bench `in_order` |
| Partition throughput | at least 888 rows/kcycle | 889 | partition bench `workload` |
| Merge latency | at most 15 cycles | 8 | partition bench `latency` |
| BIST, all 96 macros | at most 20,000 cycles | 5,220 (RTL), 5,200 (routed partition, globally routed top netlists) | top bench `bist`, `check-bist` |
| Partition cells | 50,000 planned, 75,000 bar | 51,570 at synthesis, 58,321 routed | `part_synth_1`, `part_route_2` |
| Top cells | 34,000 planned, 51,000 bar | 40,364 at synthesis, 46,190 at global route | `top_synth_1`, `top_route_1` |
| Partition scan chains | 4, within 5%, at most 2,000 | 4 x 1,782 | `part_route_2` |
| Top scan chains | 4, within 5%, at most 2,000 | 1,965, 1,965, 1,965, 1,966 | `top_route_1` |
| Top hold at global route | at least 0 | -8.4 ps slow, -4.6 ps fast (flow) | `top_route_1` |
| Partition utilization | 50% | 50.6% | `part_route_2` |
| SLVT share | at most 35% of cells | 25.0% (partition), 4.7% (top at global route) | `part_route_2`, `top_route_1` |
| Partition setup, slow corner | at least 0 | -313.6 ps | `part_route_2`, sign-off |
| Partition hold, fast corner | at least 0 | -69.9 ps (-94.2 ps slow) | `part_route_2`, sign-off |
| Partition IR drop | at most 0.6% | 0.83% | `part_route_2`, sign-off |
| Partition DRC, LVS | clean | clean | `part_route_2`, sign-off |
| Flat timing, func (top parasitics estimated) | setup and hold at least 0 | setup -313.6 ps slow, hold -61.7 ps fast | `top_route_1` |
| Flat timing, shift (top parasitics estimated) | hold at least 0 | -29.8 ps fast | `top_route_1` |
| Top sign-off timing, IR drop, DRC, LVS | every mode, both corners | not run | |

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
make final-part      # fill, final database, GDS, routed picture
make views-part      # partition LEF and Liberty per corner, one corner a session
make place-top       # top: synthesis, floorplan, placement of the eight partitions
make -k signoff      # signoff's full run at both levels, then make own-checks
make -k own-checks   # scan shift, BIST from the TAP, four-state reset, layout figures, SLVT
make flat-timing     # flat timing of both levels' final netlists, every mode and corner
make coverage        # signoff's coverage check at both levels
```

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its
inputs changes, and the top's stages follow the partition's views, so a change in the
partition remakes the top.
