# Partition routing: ROUTE_STEP global, with electrical repair, or detailed. DB_IN and DB_OUT
# default to the flow's files (4_cts.odb to 5_1_grt.odb, 5_1_grt.odb to 5_2_route.odb); the
# second ECO round (flow/tns_part/reroute.tcl) names its own, and ROUTE_TAG marks its reports.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_part/settings.tcl
file mkdir $build/reports
set step $::env(ROUTE_STEP)

proc env_or { name default } {
  return [expr { [info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default }]
}
set db_in [env_or DB_IN [expr { $step eq "global" ? "$build/4_cts.odb" : "$build/5_1_grt.odb" }]]
set db_out [env_or DB_OUT [expr { $step eq "global" ? "$build/5_1_grt.odb" : "$build/5_2_route.odb" }]]
set tag [env_or ROUTE_TAG ""]
read_db $db_in
source $flow_dir/common/design_setup.tcl

# M2 and M3 carry most pin access and get more room. M6, whose track grid already leaves
# out the tracks kept for the top, takes the partition's own adjustment (m6_route_adjustment).
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.25
# The partition's M6 (flow/tns_part/settings.tcl, m6_route_adjustment)
if { [info exists m6_route_adjustment] } {
  set_global_routing_layer_adjustment M6 $m6_route_adjustment
}

if { $step eq "global" } {
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion$tag.rpt \
    -verbose

  # Electrical, setup and hold repair on global route parasitics, legalized and its nets
  # routed again
  set repair_parasitics global_routing
  source $flow_dir/common/repair.tcl
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair$tag.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_guides $build/route$tag.guide
  write_db $db_out

  set report_file $build/reports/grt_timing$tag.txt
  source $flow_dir/common/stage_report.tcl
  set summary_file $build/reports/grt_cells$tag.txt
  source $flow_dir/common/cell_summary.tcl
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  detailed_route -output_drc $build/reports/route_drc$tag.rpt -output_maze $build/maze$tag.log \
    -drc_report_iter_step 5 -verbose 1
  write_db $db_out
}
