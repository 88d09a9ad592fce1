# Clock-pin slew at the typical corner, where sign-off holds it to 60 ps, mended before
# routing with flow/common/clock_slew.tcl. Reads DB_IN, writes DB_OUT; LEVEL names the
# settings (clock_slew_target, and clock_slew_span where sinks spread), and at the top PART_LIB
# is the partition's typical model.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set corner typical
source $flow_dir/common/libraries_corner.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
  read_liberty $::env(PART_LIB)
}
read_db $::env(DB_IN)
source $flow_dir/common/design_setup.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

source $flow_dir/common/clock_slew.tcl
set cells [fix_clock_slew $clock_slew_target clkbuf_slew [expr { [info exists clock_slew_span] ? $clock_slew_span : 0 }]]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr { max($worst, [get_property $pin slew_max]) }]
}
puts [format "clock_slew: %d cells added or resized, worst clock-pin slew %.1f ps at typical" \
  [llength $cells] $worst]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(DB_OUT)
