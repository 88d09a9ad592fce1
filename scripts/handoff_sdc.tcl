# Constraints of one mode as read on a final database, written out as plain SDC
# Reads DESIGN, MODE, DB, SPEF_SLOW, SPEF_FAST and OUT, and at the top PART_LIB_SLOW and
# PART_LIB_FAST, from the environment.
set flow_dir $::env(PROJECT)/flow
set design $::env(DESIGN)
set mode $::env(MODE)
set source_sdc constraints/$design/$mode.sdc

source $flow_dir/common/libraries.tcl
foreach corner {slow fast} {
  set variable PART_LIB_[string toupper $corner]
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    read_liberty -corner $corner $::env($variable)
  }
}
read_db $::env(DB)

# Both corners' parasitics ahead of the constraints, so that the port delays count from the
# register nearest the mean clock arrival at both corners, as sign-off's sessions pick it
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/$source_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  error "handoff_sdc: the session's time unit is not ps"
}
write_sdc -no_timestamp -digits 4 $::env(OUT).body

# Title lines, then the constraints as the timer holds them
set body [open $::env(OUT).body]
set text [read $body]
close $body
file delete $::env(OUT).body
set out [open $::env(OUT) w]
puts $out "# $design, $mode mode: $source_sdc as read on $::env(DB) with clocks propagated"
puts $out "# Written by scripts/handoff_sdc.tcl. Times in ps. The reasons for every exception are in the source file."
puts -nonewline $out $text
close $out
