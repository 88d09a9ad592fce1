# Slack at both corners, clock tree figures and the worst paths of the current stage
# Needs report_file and parasitics already estimated or extracted.
set report [open $report_file w]
foreach corner {slow fast} {
  puts $report "setup_wns_ps_$corner [format %.1f [expr { min(0.0, [worst_slack -corner $corner -max]) }]]"
  puts $report "setup_tns_ps_$corner [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $report "hold_wns_ps_$corner [format %.1f [expr { min(0.0, [worst_slack -corner $corner -min]) }]]"
  puts $report "hold_tns_ps_$corner [format %.1f [total_negative_slack -corner $corner -min]]"
}
puts $report "setup_violations_slow [llength [find_timing_paths -path_delay max -corner slow \
  -group_path_count 100000 -slack_max 0]]"
puts $report "hold_violations_fast [llength [find_timing_paths -path_delay min -corner fast \
  -group_path_count 100000 -slack_max 0]]"

# Clock arrival at the registers and at the macros, the worst of the corners
set latencies {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    continue
  }
  if { [string match fakeram* [get_name [[$pin instance] cell]]] } {
    puts $report [format "macro_clock_ps %s %.1f" [get_full_name $pin] $arrival]
  } else {
    lappend latencies $arrival
  }
}
if { [llength $latencies] > 0 } {
  puts $report [format "clock_latency_ps min %.1f mean %.1f max %.1f" \
    [tcl::mathfunc::min {*}$latencies] \
    [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }] \
    [tcl::mathfunc::max {*}$latencies]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_file.paths
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $report_file.paths
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 >> $report_file.paths
}
