# Heliotrope-TNS top level, as implemented
include = "signoff/tns_top.limits.toml"
design = "design.json"

[files]
synth = "build/tns_top/1_synth.v"
odb = "build/tns_top/6_final.odb"
gds = "build/tns_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tns_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tns_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tns_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tns_top/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tns_top/tap.sdc"]

# Shift runs the stream ports at 10 ns with the functional budgets.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# The scan ports keep the tester's 2 ns in every mode, and outside shift only their hold is timed.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 2.0]

# With tck stopped and the TAP in reset, tdo is static: it keeps the tester's 4 ns, counted on clk.
[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "tns_part"
lef = "build/tns_part/tns_part.lef"
gds = "build/tns_part/6_final.gds"
lib = { slow = "build/tns_part/tns_part_slow.lib", typical = "build/tns_part/tns_part_typical.lib", fast = "build/tns_part/tns_part_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "tap"]
reason = "core reset from outside, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode the tester drives the core reset directly, around the synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset straight to every TAP register; TMS is high at its release, so the controller stays in Test-Logic-Reset whatever the first edge does"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start*"]
to = ["u_bist_start.u_sync.stage1*"]
reason = "BIST start pulse, one tck period wide, into a two-flop synchronizer in clk that is never reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_node*.bist_done*"]
to = ["u_bist_status.u_sync.stage1*"]
reason = "each partition's done bit, registered in its node, into a two-flop synchronizer in tck"

[[crossing]]
scheme = "qualified"
from = ["u_node*.bist_fail*"]
gated_by = ["u_bist_status.u_sync.stage2*"]
reason = "fail bits are stable once done is set and are captured only where the synchronized done is high"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "capture", "bist", "tap"]
reason = "the tester holds scan_in while scan_en is low, and the partitions' scan multiplexers ignore it then; shift times it against clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it; scan_en low gives the functional netlist"

[[allow]]
what = "unread_input"
names = ["in_data"]
reason = "each lane's bits 125:75 are ignored by the lane layout"

[[allow]]
what = "constant_output"
names = ["out_data"]
reason = "bits 127:80 of every result record are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch (DLLx1) that holds its last bit for half a cycle against the next clock tree"
