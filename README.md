# Heliotrope-TNS

Heliotrope-TNS is the grouped top-N selector of a query offload processor. It takes four rows a
cycle (32-bit sort key, 32-bit row ID, 11-bit group) from the filter unit, keeps the N best rows
of each of 2,048 groups, and on each configuration packet sends every non-empty group's list to
the result DMA. It is built in ASAP7 at 1.0 GHz as eight hardened partitions (`tns_part`, each
with eight 256x64 buffer banks and four 256x128 retained-list macros) around a top level
(`tns_top`) with the ingress, four spine nodes, the egress, a 1149.1 TAP and March C- BIST.

![Placed partition](runs/tns_part_placed.png)

The placed partition, 160.4 x 239.5 um: macro columns A to D, streets between them, ports on
the west edge (run `part_place_3`).

## Status

The design is **not signed off**. The RTL, both testbenches, the constraints of every mode and
the flow through placement exist at both levels. The partition's clock tree and global route
have run once (`part_route_1`) and miss setup by 360 ps, for causes that lie mainly in the
RTL's append path. No GDS has been signed off, no full sign-off run has been made, and the RTL
is not frozen. Open items are listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Unit throughput, groups spread evenly | at least 3,960 rows/kcycle | 3,991 | top bench `workload` |
| Unit throughput, groups in order | at least 3,960 rows/kcycle | 3,999 | top bench `in_order` |
| Partition throughput | at least 888 rows/kcycle | see `runs/README.rst` | partition bench `workload` |
| Merge latency | at most 15 cycles | 8 | partition bench `latency` |
| BIST, all 96 macros | at most 20,000 cycles | 5,220 | top bench `bist` (RTL) |
| Partition cells | 50,000 planned, 75,000 bar | 51,570 at synthesis | `part_synth_1` |
| Top cells | 34,000 planned, 51,000 bar | 40,364 at synthesis | `top_synth_1` |
| Partition setup at placement, slow corner | WNS at least -50 ps | -35.7 ps | `part_place_3` |
| Partition scan chains | 4, within 5%, at most 2,000 | 4 x 1,782 | `part_place_3` |
| Top scan flip-flops | at most 4 x 2,000 | 7,862 (not stitched) | `top_synth_1` |
| Partition utilization | 50% | 50.1% | `part_place_3` |
| SLVT share | at most 35% of cells | 25.3% (partition, placed) | `part_place_3` |
| Partition setup after global route, slow corner | WNS at least 0 | -360.4 ps | `part_route_1` |
| Partition hold after global route, fast corner | at least 0 | -82.0 ps | `part_route_1` |
| Sign-off timing, IR drop, DRC, LVS | every mode, both corners | not run | |

The BIST figure comes from RTL simulation with our own macro models, not from the final netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common/` (clock gate, synchronizer, reset synchronizer), `part/`, `top/` |
| `sim/` | simulation models of the two macros with the platform's pins |
| `tb/` | self-checking testbenches of both levels |
| `model/` | reference model and request-queue model |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the Tcl of every later stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |
| `tests/` | the model's tests and their cases |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, KLayout, GNU
make and Python 3 with pytest. `.ci/run` installs pytest where it is missing.

## Use

```
make ci              # every check of a landing (the test command)
make place-part      # partition: synthesis, floorplan, placement, timing report, picture
make place-top       # top: synthesis, floorplan, placement of the eight partitions
make check-floorplan # floorplan and scan rules on the placed databases
make check-place     # placed partition against constraints, macros and supplies
make route-part      # partition clock tree and routing (final-part adds fill and GDS)
make scan-sim-part   # scan shift through every chain of the partition
make xprop-rtl       # four-state check that no control output is unknown after reset
signoff run signoff/tns_part.toml --only design,bench --out build/signoff/part_function
```

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its
inputs changes. There is no `make signoff` target and no hand-off view target yet.
