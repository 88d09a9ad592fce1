# Merge stage paths of a synthesized partition at the slow corner, ideal clocks and no parasitics
# Usage: NETLIST=build/tns_part/1_synth.v REPORT=FILE FLOW_HOME=/opt/orfs/flow ASAP7_USE_VT="LVT RVT SLVT" \
#          PROJECT=$PWD openroad -no_init -exit scripts/merge_stage_timing.tcl
set project $::env(PROJECT)
source $project/flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design tns_part
source $project/flow/common/design_setup.tcl
read_sdc $project/constraints/tns_part/flow.sdc

proc registers { pattern } {
  set cells {}
  foreach cell [all_registers -cells] {
    if { [string match "u_merge.$pattern" [get_full_name $cell]] } {
      lappend cells $cell
    }
  }
  if { [llength $cells] == 0 } {
    error "merge_stage_timing: no register matches u_merge.$pattern"
  }
  return $cells
}

set report [open $::env(REPORT) w]
puts $report "stage slack_ps levels startpoint endpoint"
foreach {stage from to} {
  M1-M2 {stage1_bank*} {stage2_records*}
  M2-M3 {stage2_records*} {stage3_records*}
  M3-M4 {stage3_records*} {stage4_records*}
  M4-M5 {stage4_records* stage4_retained*} {stage5_records*}
  M5-M6 {stage5_records*} {stage6_records*}
  M6-M7 {stage6_records*} {final_*}
} {
  set starts {}
  foreach pattern $from {
    lappend starts {*}[registers $pattern]
  }
  set ends [registers $to]
  set paths [find_timing_paths -path_delay max -corner slow -from $starts -to $ends -group_path_count 1]
  if { [llength $paths] != 1 } {
    error "merge_stage_timing: no path for $stage"
  }
  set path_end [lindex $paths 0]
  set path [$path_end path]

  # Logic levels: cell outputs between the launch register's output and the endpoint
  set levels -1
  foreach pin [$path pins] {
    if { [get_property $pin direction] == "output" } {
      incr levels
    }
  }
  set start [get_full_name [[$path start_path] pin]]
  puts $report [format "%s %.1f %d %s %s" $stage [expr { [$path_end slack] * 1e12 }] $levels $start \
    [get_full_name [$path_end pin]]]
}
close $report
