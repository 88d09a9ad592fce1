# Timing of a placed database in one mode: setup at slow, hold at fast, the worst paths
# Reads DB, SDC_FILE, BUILD_DIR and REPORT_NAME from the environment.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
file mkdir $build/reports

read_db $::env(DB)
source $flow_dir/common/design_setup.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set name $::env(REPORT_NAME)
set report [open $build/reports/$name.txt w]
set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_wns [worst_slack -corner fast -min]
set hold_tns [total_negative_slack -corner fast -min]
puts $report "sdc [file tail $::env(SDC_FILE)]"
puts $report "setup_wns_ps [format %.1f [expr { min(0.0, $setup_wns) }]]"
puts $report "setup_worst_slack_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f $setup_tns]"
puts $report "hold_worst_slack_ps [format %.1f $hold_wns]"
puts $report "hold_tns_ps [format %.1f $hold_tns]"
puts $report "setup_violations [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0]]"

# Worst endpoints with their logic depth: slack, stages, start, end
proc path_row { path_end } {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set stages 0
  foreach pin [$path pins] {
    if { $pin == $start_pin } {
      break
    }
    if { [get_property $pin direction] == "output" } {
      incr stages
    }
  }
  return [list [expr { [$path_end slack] * 1e12 }] $stages [get_full_name $start_pin] \
    [get_full_name [$path_end pin]]]
}

puts $report ""
puts $report "worst endpoints: slack_ps stages startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%.1f %d %s %s" {*}[path_row $path_end]]
}

# The same by register group (bit indices and cell suffixes dropped), the worst path of each
puts $report ""
puts $report "worst register groups: slack_ps stages startpoint endpoint"
set seen {}
set listed 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  lassign [path_row $path_end] slack stages start end
  set key [regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+_/.*|/[A-Z]+$} "$start $end" ""]
  if { [dict exists $seen $key] } {
    continue
  }
  dict set seen $key 1
  puts $report [format "%.1f %d %s %s" $slack $stages $start $end]
  if { [incr listed] == 10 } {
    break
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/$name.paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $build/reports/$name.paths.txt
