# Setup repair at global route with the slow corner alone: the global-route stage makes no setup
# moves at the top, since one plain port delay cannot serve both corners (top_place_4), and
# top_place_6 read -52.6 ps there on the request queues' slot-gate enables. Reads 5_1_grt.odb,
# routes it globally again, repairs setup on global-route parasitics against the slow corner's
# plain port delays, legalizes, routes the changed nets again, writes 5_1_grt_setup.odb.
set build $::env(BUILD_DIR)
file mkdir $build/reports
set level tns_top
set corner slow
set db_in $build/5_1_grt.odb
set parasitics global_routing
set congestion_report $build/reports/congestion_setup.rpt
source $::env(PROJECT)/flow/common/corner_session.tcl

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
