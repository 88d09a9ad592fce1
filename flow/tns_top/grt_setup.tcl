# Setup repair at global route with the slow corner alone: the global-route stage makes no setup
# moves at the top, since one plain port delay cannot serve both corners (top_place_4), and
# top_place_6 read -52.6 ps there on the request queues' slot-gate enables. Reads 5_1_grt.odb,
# routes it globally again, repairs setup on global-route parasitics against the slow corner's
# plain port delays, legalizes, routes the changed nets again, writes 5_1_grt_setup.odb.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set corner slow
source $flow_dir/common/libraries_corner.tcl
source $flow_dir/tns_top/settings.tcl
if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
  read_liberty $::env(PART_LIB)
}
file mkdir $build/reports
read_db $build/5_1_grt.odb
source $flow_dir/common/design_setup.tcl

# As in flow/tns_top/route.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_setup.rpt

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
set ::plain_setup_corner $corner
set ::plain_hold_corner $corner
source $flow_dir/common/port_delays.tcl
read_sdc $::env(SDC_FILE)
puts "port delays counted from mean arrivals $::arrival_means"
estimate_parasitics -global_routing

set_false_path -setup -from [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_last_gasp -repair_tns $setup_repair_tns -max_iterations $setup_corner_moves
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_setup_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
write_guides $build/route_setup.guide
write_db $build/5_1_grt_setup.odb
