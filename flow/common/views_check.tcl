# Timing model of one level and corner against the level's own netlist and parasitics (sta)
# Reads DESIGN, CORNER, MODEL, NETLIST, SPEF, INPUTS, OUTPUTS, LOAD_FF, TOLERANCE_PS and OUT, and
# at the top PART_LIB (the partition's model of the same corner), from the environment.
set flow_dir $::env(PROJECT)/flow
set design $::env(DESIGN)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_PS)
set load $::env(LOAD_FF)

# Delay and constraint tables of the model by pin, timing type and table: {index values}
proc read_model { file } {
  set tables {}
  set pin ""
  set type ""
  set table ""
  set index {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*pin\("?([^"]+)"?\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table] } {
      set index {}
    } elseif { $table ne "" && [regexp {index_2\(} $line] } {
      error "$pin $type $table has a second index, which this check does not interpolate"
    } elseif { $table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> numbers] } {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif { $table ne "" && [regexp {values\("([^"]+)"\)} $line -> numbers] } {
      dict set tables [list $pin $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
      set table ""
    }
  }
  close $channel
  return $tables
}

# Linear in the load, and beyond the table's ends along its last segment, as the timer does
proc lookup { tables key load } {
  if { ![dict exists $tables $key] } {
    error "the model has no [join $key { }]"
  }
  lassign [dict get $tables $key] index values
  if { [llength $index] == 0 } {
    return [lindex $values 0]
  }
  set last [expr { [llength $index] - 2 }]
  set segment 0
  while { $segment < $last && $load > [lindex $index [expr { $segment + 1 }]] } {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr { $segment + 1 }]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr { $segment + 1 }]]
  return [expr { $y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0) }]
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc worst_path { side edge direction port } {
  set ends [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side -group_path_count 1]
  if { [llength $ends] == 0 } {
    error "no $side path $direction $port ($edge)"
  }
  return [lindex $ends 0]
}

# Setup or hold requirement at an input, the way the model states it: data delay from the pin,
# less or plus the capture clock's delay, with the register's own check
proc input_requirement { side edge port } {
  set end [worst_path $side $edge from $port]
  set points [get_property $end points]
  set data [expr { [ps [$end data_arrival_time]] - [get_property [lindex $points 0] arrival] }]
  set clock [ps [$end target_clk_delay]]
  set margin [ps [$end margin]]
  if { $side eq "max" } {
    return [expr { $data - $clock + $margin }]
  }
  return [expr { $clock + $margin - $data }]
}

proc output_arrival { side edge port } {
  set end [worst_path $side $edge to $port]
  return [ps [$end data_arrival_time]]
}

# Least and most clock latency over the sinks (register clock pins, and at the top the
# partitions' clock pins, where the partition model takes over), by clock edge. Registers on
# tck, which these constraints stop, report nothing.
proc clock_latency { sinks } {
  set fall_time [ps [[lindex [get_clocks clk] 0] time fall]]
  set found {}
  foreach pin $sinks {
    # The helper swallows an error and returns its message
    set result [sta::with_output_to_variable report [list report_arrival -digits 3 $pin]]
    if { $result ne "" } {
      error "report_arrival of [get_full_name $pin]: $result"
    }
    foreach line [split $report \n] {
      if { [string trim $line] eq "" } {
        continue
      }
      if { ![regexp {^\(clk ([\^v])\) r (\S+) f (\S+)$} $line -> mark rising falling] } {
        error "unread line in report_arrival of [get_full_name $pin]: $line"
      }
      set edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set offset [expr { $edge eq "rise" ? 0 : $fall_time }]
      foreach pair [list $rising $falling] {
        if { $pair eq "---:---" } {
          continue
        }
        if { ![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $pair -> least most] } {
          error "unread arrival $pair of [get_full_name $pin]"
        }
        dict lappend found $edge [expr { $least - $offset }] [expr { $most - $offset }]
      }
    }
  }
  foreach edge {rise fall} {
    if { ![dict exists $found $edge] } {
      error "no sink of clk is reached on its $edge edge"
    }
  }
  return [dict map {edge values} $found {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }]
}

set failures 0
set compared 0
set lines {}
proc compare { what model layout {judged 1} } {
  set difference [expr { $model - $layout }]
  set verdict ok
  if { !$judged } {
    set verdict shown
  } elseif { abs($difference) > $::tolerance } {
    set verdict FAIL
    incr ::failures
  }
  if { $judged } {
    incr ::compared
  }
  lappend ::lines [format "%-32s model_ps %9.2f layout_ps %9.2f difference_ps %8.2f %s" \
    $what $model $layout $difference $verdict]
}

if { [catch {
  set tables [read_model $::env(MODEL)]

  source $flow_dir/common/libraries_corner.tcl
  if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
    read_liberty $::env(PART_LIB)
  }
  read_verilog $::env(NETLIST)
  link_design $design

  # The parasitics go after the constraints and the outputs' load, since a load set later is
  # not timed until the parasitics are read again
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT)/constraints/$design/views.sdc
  set_load $load [get_ports $::env(OUTPUTS)]
  read_spef $::env(SPEF)
  report_parasitic_annotation

  # The models are written at nominal delay and the level above derates their arcs, so the
  # layout is timed here without the constraints' derates.
  unset_timing_derate

  set sinks [all_registers -clock_pins]
  foreach cell [get_cells -quiet -filter "ref_name == tns_part" *] {
    lappend sinks [get_pins [get_full_name $cell]/clk]
  }
  puts "views_check: [llength $sinks] clock sinks"
  set latency [clock_latency $sinks]
  foreach edge {rise fall} table {cell_rise cell_fall} {
    lassign [dict get $latency $edge] least most
    compare "clk insertion least $edge" [lookup $tables [list clk min_clock_tree_path $table] 0] $least
    compare "clk insertion most $edge" [lookup $tables [list clk max_clock_tree_path $table] 0] $most
  }

  foreach port $::env(INPUTS) {
    foreach edge {rise fall} table {rise_constraint fall_constraint} {
      compare "$port setup $edge" [lookup $tables [list $port setup_rising $table] 0] \
        [input_requirement max $edge $port]
      compare "$port hold $edge" [lookup $tables [list $port hold_rising $table] 0] \
        [input_requirement min $edge $port]
    }
  }

  # The model has one table for an output, which the level above uses for the earliest change
  # too. Only the latest is judged, and the earliest is shown beside it, since no one table
  # can hold both.
  foreach port $::env(OUTPUTS) {
    foreach edge {rise fall} table {cell_rise cell_fall} {
      set model [lookup $tables [list $port rising_edge $table] $load]
      compare "$port latest $edge" $model [output_arrival max $edge $port]
      compare "$port earliest $edge" $model [output_arrival min $edge $port] 0
    }
  }
} message] } {
  puts "Error: views_check: $message"
  exit 1
}

set report [open $::env(OUT) w]
puts $report "$design $corner model [file tail $::env(MODEL)] against [file tail $::env(NETLIST)] and [file tail $::env(SPEF)], load $load fF, tolerance $tolerance ps"
foreach line $lines {
  puts $report $line
  puts "views_check: $line"
}
puts $report "compared $compared failures $failures"
close $report
puts "views_check: $design $corner compared $compared failures $failures"
if { $failures > 0 } {
  puts "Error: views_check: $failures of $compared figures differ by more than $tolerance ps, see $::env(OUT)"
  exit 1
}
