# Setup and hold repair against plain port delays, sourced by the tree and global-route
# stages with repair_parasitics set (placement or global_routing). Port hold is left to the
# one-corner sessions that follow, since one plain number cannot serve both corners there.
# The mean arrivals need the clock wires, so parasitics come ahead of the constraints
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -$repair_parasitics
set ::clock_tree_built 1
source $flow_dir/common/port_delays.tcl
read_sdc $::env(SDC_FILE)
puts "port delays counted from mean arrivals $::arrival_means"
estimate_parasitics -$repair_parasitics

# scan_en and test_mode are held in every sign-off mode, and shift runs at 10 ns, so their
# 1 ns setup paths are left out of the repair
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
repair_design
# REPAIR_SETUP_MARGIN_PS (default 0): the margin that global route's repair of the folded flow
# keeps for what the route and extraction take (PART_FOLD=1, Makefile)
set setup_margin [expr { [info exists ::env(REPAIR_SETUP_MARGIN_PS)] && $::env(REPAIR_SETUP_MARGIN_PS) ne "" ? $::env(REPAIR_SETUP_MARGIN_PS) : 0 }]
if { $setup_repair_moves > 0 } {
  repair_timing -setup -skip_last_gasp -repair_tns $setup_repair_tns -max_iterations $setup_repair_moves \
    -setup_margin $setup_margin
}
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $hold_margin
