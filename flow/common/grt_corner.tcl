# Repair at global route with one corner loaded (GRT_REPAIR setup or hold, CORNER), the port
# delays counted from that corner's mean arrival, since one plain port delay cannot serve both
# corners: the two-corner repair of the global-route stage makes no setup moves at the top
# (top_place_4) and leaves port hold out at both levels. top_place_6 read -52.6 ps at global
# route on the request queues' slot-gate enables before this stage's setup repair, -11.2 ps
# after it. Reads DB_IN, routes it globally again, repairs on global-route parasitics,
# legalizes, routes the changed nets again, writes DB_OUT. LEVEL names the settings; at the top
# PART_LIB is the partition's model of the corner. GRT_SETUP_MARGIN_PS (default 0) is the setup
# repair's margin, GRT_HOLD_MARGIN_PS (default the level's hold_margin) the hold repair's, and
# HOLD_SCOPE (flow/common/hold_scope.tcl) the paths that hold repair takes on.
# Each session routes the whole design globally again from scratch, and its figures move with
# that route: on the partition's second ECO round a session read 273 ps worse at SS than the
# one before had left the same database, and a net routed in 114 um came back at 384 um; the
# partition's flow therefore uses none of these sessions (Makefile, second ECO round).
set build $::env(BUILD_DIR)
file mkdir $build/reports
set level $::env(LEVEL)
set corner $::env(CORNER)
set repair $::env(GRT_REPAIR)
set db_in $::env(DB_IN)
set parasitics global_routing
set congestion_report $build/reports/congestion_${repair}_${corner}.rpt
source $::env(PROJECT)/flow/common/corner_session.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if { $repair eq "setup" } {
  set moves [expr { [info exists setup_corner_moves] ? $setup_corner_moves : $setup_repair_moves }]
  set margin [expr { [info exists ::env(GRT_SETUP_MARGIN_PS)] && $::env(GRT_SETUP_MARGIN_PS) ne "" ? $::env(GRT_SETUP_MARGIN_PS) : 0 }]
  repair_timing -setup -skip_last_gasp -repair_tns $setup_repair_tns -max_iterations $moves \
    -setup_margin $margin
} elseif { $repair eq "hold" } {
  set margin [expr { [info exists ::env(GRT_HOLD_MARGIN_PS)] && $::env(GRT_HOLD_MARGIN_PS) ne "" ? $::env(GRT_HOLD_MARGIN_PS) : $hold_margin }]
  hold_scope
  repair_timing -hold -hold_margin $margin
} else {
  error "grt_corner: GRT_REPAIR is $repair, not setup or hold"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_${repair}_${corner}_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay [expr { $repair eq "setup" ? "max" : "min" }] -group_path_count 3 \
  -format full_clock_expanded -digits 1
write_guides $build/route_${repair}_${corner}.guide
write_db $::env(DB_OUT)
