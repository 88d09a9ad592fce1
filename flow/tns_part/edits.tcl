# Partition edits after the tree and ahead of global route (PART_FOLD=1): the clock and port
# edits that the ECO rounds made on routed databases, made here once on the placed one, so
# that global route's repairs and a single route follow them and one ECO round after the
# route is left (make fold-part). Reads 4_cts.odb, writes 4_5_edits.odb. On placement
# parasitics and plain port delays, as the tree's repair (flow/common/repair.tcl):
#   buffer_bare_ports      a buffer at each bare port, a chain at bare scan_in ports (first round)
#   fix_port_skew          port registers' leaf drivers moved toward the mean arrival (first round)
#   advance_register_clocks  the registers named by ECO_ADVANCE clocked ECO_ADVANCE_LEVELS
#                          buffers higher (second round)
#   skew_clock_gates       useful skew by clock gate (third round), within ECO_SKEW_SPREAD_PS
# (flow/common/eco_fixes.tcl). Hold on the moved paths is left to global route's repair.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_part/settings.tcl
file mkdir $build/reports
proc env_or { name default } {
  return [expr { [info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default }]
}
read_db $::env(DB_IN)
source $flow_dir/common/design_setup.tcl
source $flow_dir/common/eco_fixes.tcl
set block [ord::get_db_block]

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_dir/common/port_delays.tcl
read_sdc $::env(SDC_FILE)
puts "port delays counted from mean arrivals $::arrival_means"
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

proc report_slack { label } {
  foreach corner {slow fast} {
    puts [format "edits %s %s setup %.1f ps (%d endpoints) hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] \
      [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0]] \
      [worst_slack -corner $corner -min]]
  }
}
report_slack before

set changed [buffer_bare_ports [env_or ECO_SCAN_IN_STAGES 4]]
lappend changed {*}[fix_port_skew clk slow [env_or ECO_PORT_SKEW_PS 40] 3]
legalize_only $changed
estimate_parasitics -placement
report_slack "after port edits"

set patterns [env_or ECO_ADVANCE ""]
if { [llength $patterns] > 0 } {
  set advanced [advance_register_clocks $patterns [env_or ECO_ADVANCE_LEVELS 2] eco_advance_0]
  legalize_only $advanced
  lappend changed {*}$advanced
  estimate_parasitics -placement
  report_slack "after clock advance"
}

set skewed [skew_clock_gates [env_or ECO_SKEW_GATES "u_merge.*"] [env_or ECO_SKEW_BELOW_PS 30] \
  [env_or ECO_SKEW_MIN_GAIN_PS 3] eco_skew_gate [env_or ECO_SKEW_SPREAD_PS 0] 1]
legalize_only $skewed
lappend changed {*}$skewed
estimate_parasitics -placement
report_slack "after clock gate skew"
puts "edits: [llength $changed] instances added or changed"
write_db $::env(DB_OUT)
