# Heliotrope-TNS partition, as implemented
include = "signoff/tns_part.limits.toml"
design = "designs/tns_part.json"

# The partition's build folder; -D build=FOLDER judges a candidate built beside it
[vars]
build = "build/tns_part"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tns_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tns_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tns_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tns_part/bist.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port budget: the top takes 600 ps of the cycle on each side of every port.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.6]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The RTL declares the scan ports, and the flow swaps in scan flip-flops and stitches them after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it; scan_en low gives the functional netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch (DLLx1) that holds its last bit for half a cycle against the next clock tree"
