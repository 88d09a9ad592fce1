# Top routing to M7: ROUTE_STEP global, with electrical, setup and hold repair, or detailed
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_top/settings.tcl
file mkdir $build/reports
set step $::env(ROUTE_STEP)
foreach corner {slow fast} {
  set variable PART_LIB_[string toupper $corner]
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    read_liberty -corner $corner $::env($variable)
  }
}

# The detailed route reads the global route after its one-corner setup and hold repairs
# (flow/common/grt_corner.tcl)
read_db [expr { $step eq "global" ? "$build/4_cts.odb" : "$build/5_1_grt_hold.odb" }]
source $flow_dir/common/design_setup.tcl

# The spine holds every top cell, so M2 and M3 get room for pin access. Over the
# partitions only M7 is free.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.25

if { $step eq "global" } {
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt \
    -verbose

  # Electrical, setup and hold repair on global route parasitics against plain port delays,
  # legalized and its nets routed again. With the SDC's -reference_pin delays the hold repair
  # made no progress in 14 minutes.
  set repair_parasitics global_routing
  source $flow_dir/common/repair.tcl
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_guides $build/route.guide
  write_db $build/5_1_grt.odb

  set report_file $build/reports/grt_timing.txt
  source $flow_dir/common/stage_report.tcl
  set summary_file $build/reports/grt_cells.txt
  source $flow_dir/common/cell_summary.tcl
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  # A report after every pass (route_drc.rpt-N.rpt), so that the first passes' violations,
  # which set the router's time, can be placed
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1
  write_db $build/5_2_route.odb
}
