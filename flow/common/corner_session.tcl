# A timing session with one corner loaded, shared by flow/common/port_hold.tcl,
# flow/common/setup_corner.tcl and flow/common/grt_corner.tcl. The port delays are counted
# from that corner's mean arrival: one plain number cannot serve two corners. The caller sets
# level, corner, db_in and parasitics (placement, or global_routing, which routes the design
# globally first, with congestion_report as its report).
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries_corner.tcl
source $flow_dir/$level/settings.tcl
if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
  read_liberty $::env(PART_LIB)
}
read_db $db_in
source $flow_dir/common/design_setup.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
if { $parasitics eq "global_routing" } {
  # As in the levels' route.tcl
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_layer 0.25
  # The partition's M6 (flow/tns_part/settings.tcl, m6_route_adjustment)
  if { [info exists m6_route_adjustment] } {
    set_global_routing_layer_adjustment M6 $m6_route_adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report
}

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -$parasitics
set ::clock_tree_built 1
set ::plain_setup_corner $corner
set ::plain_hold_corner $corner
source $flow_dir/common/port_delays.tcl
read_sdc $::env(SDC_FILE)
puts "port delays counted from mean arrivals $::arrival_means"
estimate_parasitics -$parasitics

# scan_en and test_mode are held in every sign-off mode, and shift runs at 10 ns
set_false_path -setup -from [get_ports {scan_en test_mode}]


# hold_scope, for the callers' hold repairs
source $flow_dir/common/hold_scope.tcl
