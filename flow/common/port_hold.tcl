# Hold at the ports, one corner a session (HOLD_CORNER), with the port delays counted from
# that corner's mean arrival: one plain number cannot serve two corners there. Reads DB_IN,
# writes DB_OUT; the fast corner's session comes first.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set level $::env(LEVEL)
set corner $::env(HOLD_CORNER)
source $flow_dir/common/libraries_corner.tcl
source $flow_dir/$level/settings.tcl
if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
  read_liberty $::env(PART_LIB)
}
read_db $::env(DB_IN)
source $flow_dir/common/design_setup.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set ::plain_setup_corner $corner
set ::plain_hold_corner $corner
source $flow_dir/common/port_delays.tcl
read_sdc $::env(SDC_FILE)
puts "port delays counted from mean arrivals $::arrival_means"
estimate_parasitics -placement

set_false_path -setup -from [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(DB_OUT)
