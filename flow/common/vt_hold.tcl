# Setup and hold ECO by threshold voltage alone, on a routed database. With VT_SETUP_FIX=1 a
# setup phase comes first: cells on the data path of each endpoint whose setup slack at the slow
# corner is under VT_SETUP_MARGIN_PS take the next faster flavour (RVT to LVT, LVT to SLVT),
# kept only where every hold path through the cell keeps VT_HOLD_MARGIN_PS at both corners.
# Then the hold phase: cells on the data path of each
# endpoint whose hold slack is under VT_HOLD_MARGIN_PS take the next slower flavour of the same
# cell (SLVT to LVT, LVT to RVT). The flavours share their layout outline and pins, so no wire
# changes and no route follows; only the GDS changes. A swap stands only if every setup path
# through the cell keeps VT_SETUP_MARGIN_PS at the slow corner; the launching flip-flop is a
# candidate, clock-network cells and lockup latches are not.
# Reads from the environment: LEVEL (settings), DB_IN, DB_OUT, SPEF (extracted parasitics of
# DB_IN, flow/common/extract.tcl), SDC_FILE, VT_HOLD_MARGIN_PS, VT_SETUP_MARGIN_PS, and at the
# top PART_LIB_SLOW and PART_LIB_FAST. Writes DB_OUT and $BUILD_DIR/reports/vt_hold.txt (one
# line a swap). It stops with an error if an endpoint stays under the margin.
set flow_dir $::env(PROJECT)/flow
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
file mkdir $build/reports
source $flow_dir/common/libraries.tcl
foreach {corner name} {slow PART_LIB_SLOW fast PART_LIB_FAST} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    read_liberty -corner $corner $::env($name)
  }
}
source $flow_dir/$level/settings.tcl
read_db $::env(DB_IN)
source $flow_dir/common/design_setup.tcl

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
source $flow_dir/common/port_delays.tcl
read_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports {scan_en test_mode}]
# Paths between registers alone: one plain port delay cannot serve both corners (the input
# ports read -93.6 ps at the slow corner against the fast corner's mean), and the ports have
# their own hold repair in the ECO rounds
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
report_parasitic_annotation

set hold_margin $::env(VT_HOLD_MARGIN_PS)
set setup_margin $::env(VT_SETUP_MARGIN_PS)
# Flavour suffixes from the fastest to the slowest, among those the flow uses
set ladder {}
foreach tag {SL L R} vt {SLVT LVT RVT} {
  if { $vt in $::env(ASAP7_USE_VT) } {
    lappend ladder $tag
  }
}

proc corner_slack { corner side } {
  return [worst_slack -corner $corner -$side]
}
proc report_state { label } {
  puts [format "vt_hold %s: setup slow %.1f ps, hold fast %.1f ps, hold slow %.1f ps" $label \
    [corner_slack slow max] [corner_slack fast min] [corner_slack slow min]]
}

# A driver on the clock network (its output carries a clock), a clock gate or a lockup latch,
# which no swap may touch
proc is_clock_cell { pin } {
  if { [llength [get_property $pin clocks]] > 0 } {
    return 1
  }
  return [regexp {^(ICG|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]
}

# The next slower flavour of a master, or empty
proc slower_master { name } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem tag] } {
    return ""
  }
  set index [lsearch -exact $::ladder $tag]
  if { $index < 0 || $index + 1 >= [llength $::ladder] } {
    return ""
  }
  set next $stem[lindex $::ladder [expr { $index + 1 }]]
  if { [[ord::get_db] findMaster $next] eq "NULL" } {
    return ""
  }
  return $next
}

# Worst setup slack at the slow corner of the paths through the instance's outputs
proc setup_through { inst_name } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    foreach pe [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1] {
      set worst [expr { min($worst, [get_property $pe slack]) }]
    }
  }
  return $worst
}

# ECO_PART_EARLY_DERATE (the top): the partition models' early arcs at this factor, as in the
# top's ECO repairs (flow/tns_part/eco.tcl), since the models read a partition output's hold
# later than flat timing does
if { [info exists ::env(ECO_PART_EARLY_DERATE)] && $::env(ECO_PART_EARLY_DERATE) ne "" } {
  set part_cells [get_cells -quiet -filter "ref_name == tns_part" *]
  if { [llength $part_cells] == 0 } {
    error "vt_hold: ECO_PART_EARLY_DERATE set, but no tns_part instance"
  }
  set_timing_derate -early -cell_delay $::env(ECO_PART_EARLY_DERATE) $part_cells
  puts "vt_hold: early cell delays of [llength $part_cells] partitions derated to $::env(ECO_PART_EARLY_DERATE)"
}

# The next faster flavour of a master, or empty
proc faster_master { name } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem tag] } {
    return ""
  }
  set index [lsearch -exact $::ladder $tag]
  if { $index <= 0 } {
    return ""
  }
  set next $stem[lindex $::ladder [expr { $index - 1 }]]
  if { [[ord::get_db] findMaster $next] eq "NULL" } {
    return ""
  }
  return $next
}

# Worst hold slack at either corner of the paths through the instance's outputs
proc hold_through { inst_name } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    foreach corner {slow fast} {
      foreach pe [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1] {
        set worst [expr { min($worst, [get_property $pe slack]) }]
      }
    }
  }
  return $worst
}

# Data-path driver instances of a path, from the endpoint back to the launching register, each
# as {database instance, STA name}
proc path_drivers { pe } {
  set insts {}
  foreach point [lreverse [get_property $pe points]] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    if { [is_clock_cell $pin] } {
      break
    }
    # The database's instance (its name carries escapes that get_full_name adds again)
    # and STA's full name
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin eq "NULL" } {
      # a port or a partition pin: no cell of this level
      continue
    }
    set inst [$db_pin getInst]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if { [lsearch -exact [lmap item $insts { lindex $item 1 }] $inst_name] < 0 } {
      lappend insts [list $inst $inst_name]
    }
  }
  return $insts
}

set block [ord::get_db_block]
set setup_swaps 0
if { [info exists ::env(VT_SETUP_FIX)] && $::env(VT_SETUP_FIX) } {
  set setup_report [open $build/reports/vt_setup.txt w]
  puts $setup_report "# flow/common/vt_hold.tcl (setup phase) on $::env(DB_IN): instance, old master, new master, endpoint, setup slack before and after (ps, slow corner)"
  report_state "before the setup phase"
  set tried_fast {}
  for { set round 1 } { $round <= 6 } { incr round } {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]
    puts "vt_setup round $round: [llength $ends] endpoints under $setup_margin ps"
    if { [llength $ends] == 0 } {
      break
    }
    set progress 0
    set endpoints [lmap pe $ends { get_full_name [get_property $pe endpoint] }]
    foreach endpoint $endpoints {
      set pe [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow -group_path_count 1] 0]
      set slack [get_property $pe slack]
      if { $slack >= $setup_margin } {
        continue
      }
      foreach item [path_drivers $pe] {
        lassign $item inst inst_name
        set old [[$inst getMaster] getName]
        set new [faster_master $old]
        if { $new eq "" || [dict exists $tried_fast $inst_name,$new] } {
          continue
        }
        dict set tried_fast $inst_name,$new 1
        $inst swapMaster [[ord::get_db] findMaster $new]
        set hold [hold_through $inst_name]
        set after [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow -group_path_count 1] 0] slack]
        if { $hold < $hold_margin || $after <= $slack } {
          $inst swapMaster [[ord::get_db] findMaster $old]
          puts [format "vt_setup: %s to %s left out, hold through it %.1f ps, setup %.1f to %.1f ps" \
            $inst_name $new $hold $slack $after]
          continue
        }
        puts $setup_report [format "%s %s %s %s %.1f %.1f" $inst_name $old $new $endpoint $slack $after]
        incr setup_swaps
        set progress 1
        set slack $after
        if { $slack >= $setup_margin } {
          break
        }
      }
    }
    if { !$progress } {
      break
    }
  }
  close $setup_report
  report_state "after $setup_swaps setup swaps"
}

set report [open $build/reports/vt_hold.txt w]
puts $report "# flow/common/vt_hold.tcl on $::env(DB_IN): instance, old master, new master, endpoint, hold slack before and after (ps, fast corner)"
report_state "before"
set start_setup [corner_slack slow max]
set swaps 0
set tried {}
for { set round 1 } { $round <= 6 } { incr round } {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1]
  puts "vt_hold round $round: [llength $ends] endpoints under $hold_margin ps"
  if { [llength $ends] == 0 } {
    break
  }
  set progress 0
  # Names only: a swap invalidates the path objects
  set endpoints [lmap pe $ends { get_full_name [get_property $pe endpoint] }]
  foreach endpoint $endpoints {
    set pe [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1] 0]
    set slack [get_property $pe slack]
    if { $slack >= $hold_margin } {
      continue
    }
    # Data-path driver instances, from the endpoint back to the launching register
    foreach item [path_drivers $pe] {
      lassign $item inst inst_name
      set old [[$inst getMaster] getName]
      set new [slower_master $old]
      if { $new eq "" || [dict exists $tried $inst_name,$new] } {
        continue
      }
      dict set tried $inst_name,$new 1
      $inst swapMaster [[ord::get_db] findMaster $new]
      set setup [setup_through $inst_name]
      if { $setup < $setup_margin } {
        $inst swapMaster [[ord::get_db] findMaster $old]
        puts [format "vt_hold: %s to %s left out, setup through it %.1f ps" $inst_name $new $setup]
        continue
      }
      set after [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1] 0] slack]
      puts $report [format "%s %s %s %s %.1f %.1f" $inst_name $old $new $endpoint $slack $after]
      incr swaps
      set progress 1
      set slack $after
      if { $slack >= $hold_margin } {
        break
      }
    }
  }
  if { !$progress } {
    break
  }
}
report_state "after $swaps swaps"
set left [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
foreach pe $left {
  puts [format "vt_hold: hold still missed by %.1f ps at %s" [get_property $pe slack] \
    [get_full_name [get_property $pe endpoint]]]
}
close $report
if { [corner_slack slow max] < min(0.0, $start_setup) } {
  error "vt_hold: setup at the slow corner got worse"
}
write_db $::env(DB_OUT)
# VT_ALLOW_LEFT=1 (the top): endpoints left under the margin are listed above and the database
# stands; at the top, a path from a partition output straight into a register has no cell of
# this level to swap
if { [llength $left] > 0 && !([info exists ::env(VT_ALLOW_LEFT)] && $::env(VT_ALLOW_LEFT)) } {
  error "vt_hold: [llength $left] endpoints still miss hold"
}
