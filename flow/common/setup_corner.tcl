# Setup repair with one corner loaded (SETUP_CORNER), the port delays counted from that
# corner's mean arrival. In a session with both corners, one plain number serves both, so at
# the fast corner every input looked 320 ps late at the top (top_place_4) and repair spent its
# moves there. Reads DB_IN, writes DB_OUT; placement parasitics. The two-corner repair that
# comes before it (flow/common/repair.tcl) leaves setup to this stage where
# setup_repair_moves is 0.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set level $::env(LEVEL)
set corner $::env(SETUP_CORNER)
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

# scan_en and test_mode are held in every sign-off mode (see repair.tcl)
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_last_gasp -repair_tns $setup_repair_tns -max_iterations $setup_corner_moves
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
write_db $::env(DB_OUT)
