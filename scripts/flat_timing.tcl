# Flat timing of the top in sta, every partition by its own netlist and parasitics, one mode at one corner
# Reads MODE, CORNER, TOP_NETLIST, PART_NETLIST, TOP_SPEF, PART_SPEF, OUT and optionally THREADS and
# MAX_UNANNOTATED from the environment.
set project $::env(PROJECT)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
  if { ![file readable $::env($name)] } {
    error "flat_timing: $name file $::env($name) is missing"
  }
}
set sdc_file $project/constraints/tns_top/$mode.sdc
if { ![file readable $sdc_file] } {
  error "flat_timing: no constraints for mode $mode"
}

proc step { name } {
  puts "flat_timing: $name at [expr { [clock seconds] - $::start }] s"
}
set start [clock seconds]
sta::set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 1 }]

# cells and netlists
suppress_msg 1212
source $project/flow/common/libraries_corner.tcl
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tns_top
step linked

set partitions {}
foreach instance [get_cells -filter "ref_name == tns_part" *] {
  lappend partitions [get_full_name $instance]
}
if { [llength $partitions] == 0 } {
  error "flat_timing: the top holds no tns_part instance"
}

# parasitics, the partition's once for each instance
read_spef $::env(TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(PART_SPEF)
}
step annotated

# Drivers without parasitics count only where they have a load. A net across a partition's edge
# is annotated in two halves, which the listing shows as loads missing from the driver's half.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $annotation]
     || ![regexp {Found \d+ partially unannotated drivers} $annotation] } {
  error "flat_timing: no parasitic annotation summary"
}

proc head_of { name } {
  return [lindex [split $name /] 0]
}

proc has_load { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set port [get_ports -quiet $name]
    set pin [expr { $port eq "" ? "NULL" : [sta::get_port_pin $port] }]
  }
  if { $pin eq "NULL" } {
    error "flat_timing: unannotated driver $name not found"
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_load] && ![$other is_hierarchical] } {
      set found 1
    }
  }
  $pins finish
  return $found
}

set unannotated {}
set partial {}
set crossing 0
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> part] } {
    set section [expr { $part eq "" ? "whole" : "partial" }]
  } elseif { [regexp {^ (\S+)$} $line -> driver] } {
    if { $section eq "whole" && [has_load $driver] } {
      lappend unannotated $driver
    }
  } elseif { [regexp {^  (\S+)$} $line -> load] } {
    if { [head_of $load] ne [head_of $driver] } {
      incr crossing
    } elseif { [lsearch -exact $partial $driver] < 0 } {
      lappend partial $driver
    }
  } elseif { [string trim $line] ne "" } {
    error "flat_timing: unexpected annotation line: $line"
  }
}

set listing [open $out.unannotated.txt w]
puts $listing [join [concat $unannotated $partial] \n]
close $listing
set limit [expr { [info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 10 }]
set missing [expr { [llength $unannotated] + [llength $partial] }]
if { $missing > $limit } {
  error "flat_timing: $missing drivers lack parasitics, more than $limit, see $out.unannotated.txt"
}
step checked

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where each partition is a macro. The partitions' flops would move it by their own
# tree's latency, so they are left out of all_registers while the constraints are read.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers { args } {
  global partitions macros
  set found [::sta::all_registers_flat {*}$args]
  if { "-clock_pins" ni $args } {
    return $found
  }
  set kept {}
  foreach pin $found {
    set name [get_full_name $pin]
    set inside [lsearch -exact $partitions [lindex [split $name /] 0]]
    if { $inside < 0 && [get_name [[$pin instance] cell]] ni $macros } {
      lappend kept $pin
    }
  }
  return $kept
}
read_sdc $sdc_file
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
step constrained

# Slack, violations and, among the worst endpoints, where they lie: top, partition or a crossing
proc place_of { pin } {
  global partitions
  set head [lindex [split [get_full_name $pin] /] 0]
  return [expr { $head in $partitions ? "part" : "top" }]
}

proc slack_figure { value } {
  if { abs($value) > 1e20 } {
    return "none"
  }
  return [format %.1f $value]
}

set report [open $out.txt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "partitions [llength $partitions]"
puts $report "unannotated_drivers [llength $unannotated]"
puts $report "partially_unannotated_drivers [llength $partial]"
puts $report "crossing_loads $crossing"
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts $report "budget_reference [string map {, " "} $key]"
}

foreach {check side} {setup max hold min} {
  puts $report "${check}_wns_ps [slack_figure [sta::worst_slack -$side]]"
  puts $report "${check}_tns_ps [format %.1f [sta::total_negative_slack -$side]]"
  puts $report "${check}_violations [sta::endpoint_violation_count $side]"
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set path [$path_end path]
    set route "[place_of [[$path start_path] pin]]-[place_of [$path_end pin]]"
    if { ![dict exists $worst $route] } {
      dict set worst $route [$path_end slack]
    }
  }
  dict for {route slack} $worst {
    puts $report [format "%s_worst_ps %s %.1f" $check $route [expr { $slack * 1e12 }]]
  }
}
puts $report "complete 1"
close $report
step measured

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $out.paths.txt
