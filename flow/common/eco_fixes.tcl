# Targeted edits, made ahead of the resizer's repairs: on a routed database with the extracted
# parasitics loaded (flow/tns_part/eco.tcl, flow/tns_part/reroute.tcl), and fix_port_skew also
# in the top's repair after its tree (flow/tns_top/cts.tcl):
#   buffer_bare_ports  a buffer between each port and its logic where the chains' restitching
#                      left none (sign-off's port_buffers found scan_in[1], scan_in[3] and
#                      scan_out[0] bare in part_route_4), and on bare scan_in ports a chain of
#                      them, since the shift paths from scan_in missed hold there
#   fix_port_skew      the leaf drivers of port registers sized one step at a time until each
#                      port register's clock arrives within a bar of the mean at the slow corner
#                      (part_route_4: 74 of 177 port registers over 50 ps, at 313 and 427 ps
#                      against a mean of 371 ps)
#   advance_register_clocks
#                      named registers clocked from a new buffer fed some levels higher up
#                      the tree, so that their clock comes earlier (useful skew for a
#                      launching register whose paths miss setup at every endpoint)
# Each returns the names of the instances that it added or resized.

# Detailed placement that moves only the named cells: every other placed cell is LOCKED around it
proc legalize_only { names } {
  set movable {}
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isFixed] && ![dict exists $movable [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc eco_buffer_master { size } {
  return [[ord::get_db] findMaster BUF${size}_ASAP7_75t_[string map {VT ""} [lindex $::vts 0]]]
}

# Buffers and inverters stand between a port and its logic
proc eco_is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# A chain of count buffers at the pin's location; the first one's input joins net_in, the last
# one's output drives a new net, which is returned with the buffers' names.
proc eco_buffer_chain { name count net_in x y } {
  set block [ord::get_db_block]
  set names {}
  set previous $net_in
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [odb::dbInst_create $block [eco_buffer_master x2] ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend names [$buffer getName]
    set previous $net
  }
  return [list $previous $names]
}

proc buffer_bare_ports { scan_in_stages } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || $name eq "clk" } {
      continue
    }
    set bare 0
    if { [$bterm getIoType] eq "INPUT" } {
      foreach iterm [$net getITerms] {
        if { ![eco_is_buffer [$iterm getInst]] } {
          set bare 1
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && ![eco_is_buffer [$iterm getInst]] } {
          set bare 1
        }
      }
    }
    if { !$bare } {
      continue
    }
    # At the pin, pulled inside the core; the legaliser finds the sites
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) }]
    set base eco_port_[regsub -all {[^A-Za-z0-9]} $name _]
    if { [$bterm getIoType] eq "INPUT" } {
      set count [expr { [string match "scan_in*" $name] ? $scan_in_stages : 1 }]
      set loads [$net getITerms]
      lassign [eco_buffer_chain $base $count $net $x $y] out names
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
    } else {
      # The port moves to the buffer's output; the old net keeps its driver and loads. No net
      # is destroyed here: that left the resizer's parasitics inconsistent (EST-0104).
      set port_net [odb::dbNet_create $block ${base}_port]
      $bterm disconnect
      $bterm connect $port_net
      set buffer [odb::dbInst_create $block [eco_buffer_master x2] ${base}_0]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set names [list [$buffer getName]]
    }
    puts "eco ports: $name gets [llength $names] buffer(s): $names"
    lappend added {*}$names
  }
  return $added
}

# Registers that a data input reaches through logic, or that reach an output: the port
# registers of sign-off's port skew check, found in the database. Scan and test pins, and the
# TAP's pins at the top (tck's domain), are left out.
proc eco_is_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]] }]
}

proc port_register_clock_pins { } {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [regexp {^(clk|scan_in|scan_en|test_mode|scan_out|tck|tms|tdi|tdo|trst_n)} $name] } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set nets [list $net]
    set seen {}
    for { set depth 0 } { $depth < 40 && [llength $nets] > 0 } { incr depth } {
      set next {}
      foreach net $nets {
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if { $input != [$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [eco_is_sequential $inst] } {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if { $other_net eq "NULL" || [$other_net isSpecial] } {
              continue
            }
            if { ($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal]) } {
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  set pins {}
  dict for {name inst} $registers {
    if { [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" } {
      continue
    }
    # Database names carry the netlist's escapes already (u_x.g\[1\].q), as get_pins wants them
    set clock_pin [get_pins -quiet "$name/CLK"]
    if { [llength $clock_pin] == 1 } {
      lappend pins $clock_pin
    }
  }
  puts "eco port skew: [llength $pins] port registers"
  return $pins
}

# A clock pin's arrival at one corner, as sign-off's helper measures it (/opt/signoff/sdc.tcl,
# which the SDC sources): the rising edge, the clock's name, in ps
proc eco_clock_arrival { pin clock corner } {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $rising $clock $corner]]
}

# The deviations from the mean of the port registers that a leaf driver clocks
proc eco_driver_deviations { driver_inst pins clock corner mean } {
  # The driver's output net, whatever its pin's name (Y of a buffer, GCLK of a clock gate)
  set out "NULL"
  foreach iterm [$driver_inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set out [$iterm getNet]
    }
  }
  set deviations {}
  if { $out eq "NULL" } {
    return $deviations
  }
  foreach pin $pins {
    if { [[[sta::sta_to_db_pin $pin] getNet] getName] eq [$out getName] } {
      lappend deviations [expr { [eco_clock_arrival $pin $clock $corner] - $mean }]
    }
  }
  return $deviations
}

proc eco_worst_abs { values } {
  set worst 0.0
  foreach value $values {
    set worst [expr { max($worst, abs($value)) }]
  }
  return $worst
}

# Port registers whose clock arrives over bar_ps from the mean at the corner: a leaf driver
# whose port registers are all late takes its input one buffer further up the tree; one whose
# port registers are all early gets a buffer in front of it. A move stays only where it brings
# that driver's worst port register nearer the mean. Resizing the leaf drivers did not move
# them (the late ones sit one BUFx8 behind another leaf).
proc fix_port_skew { clock corner bar_ps rounds } {
  set block [ord::get_db_block]
  set pins [port_register_clock_pins]
  set changed {}
  set index 0
  for { set round 0 } { $round <= $rounds } { incr round } {
    worst_slack -max
    set mean [mean_clock_arrival $clock $corner]
    set drivers {}
    set over 0
    set worst 0.0
    foreach pin $pins {
      set deviation [expr { [eco_clock_arrival $pin $clock $corner] - $mean }]
      set worst [expr { max($worst, abs($deviation)) }]
      if { abs($deviation) > $bar_ps } {
        incr over
        set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        dict set drivers [$driver getName] $driver
        if { $round == 0 } {
          puts [format "eco port skew: %s %+.1f ps, leaf driver %s" [get_full_name $pin] $deviation [$driver getName]]
        }
      }
    }
    puts [format "eco port skew: round %d, mean %.1f ps, %d of %d port registers over %.0f ps, worst %.1f ps" \
      $round $mean $over [llength $pins] $bar_ps $worst]
    if { $round == $rounds || $over == 0 } {
      break
    }
    set moved 0
    dict for {name driver} $drivers {
      set before [eco_driver_deviations $driver $pins $clock $corner $mean]
      set late [llength [lsearch -all -inline -not [lmap d $before { expr { $d > 0 } }] 0]]
      if { $late != 0 && $late != [llength $before] } {
        puts "eco port skew: $name clocks early and late port registers, left as it is"
        continue
      }
      set input [$driver findITerm A]
      if { $input eq "NULL" || ![eco_is_buffer $driver] } {
        puts "eco port skew: $name is not a buffer, left as it is"
        continue
      }
      set input_net [$input getNet]
      if { $late } {
        # One level up: the input of the buffer that drives this one's input
        set upstream_pin [$input_net getFirstOutput]
        if { $upstream_pin eq "NULL" } {
          puts "eco port skew: $name is fed from a port, left as it is"
          continue
        }
        set upstream [$upstream_pin getInst]
        if { ![eco_is_buffer $upstream] } {
          puts "eco port skew: $name is fed by [$upstream getName], not a buffer, left as it is"
          continue
        }
        set target [[$upstream findITerm A] getNet]
        $input disconnect
        $input connect $target
        set undo [list hoist $target]
      } else {
        # Names that an earlier pass (the top's tree stage) left free
        while { [$block findInst eco_skew_$index] ne "NULL" || [$block findNet eco_skew_${index}_net] ne "NULL" } {
          incr index
        }
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_skew_$index]
        set net [odb::dbNet_create $block eco_skew_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set undo [list insert $buffer $net]
        incr index
      }
      worst_slack -max
      set after [eco_driver_deviations $driver $pins $clock $corner $mean]
      if { [eco_worst_abs $after] < [eco_worst_abs $before] } {
        puts [format "eco port skew: %s %s, its port registers' worst %.1f -> %.1f ps" $name \
          [expr { $late ? "fed one buffer higher" : "behind a new buffer" }] [eco_worst_abs $before] [eco_worst_abs $after]]
        lappend changed $name
        if { !$late } {
          lappend changed [[lindex $undo 1] getName]
        }
        incr moved
      } else {
        $input disconnect
        $input connect $input_net
        if { !$late } {
          odb::dbInst_destroy [lindex $undo 1]
          odb::dbNet_destroy [lindex $undo 2]
        }
        puts [format "eco port skew: %s not moved (%.1f -> %.1f ps)" $name [eco_worst_abs $before] [eco_worst_abs $after]]
      }
    }
    if { $moved == 0 } {
      break
    }
  }
  return [lsort -unique $changed]
}

# The registers whose instance names match one of patterns get their clock from a new buffer,
# fed from the clock net levels buffers above their present leaf net, placed at their pins'
# centroid; returns the new buffer's name. part_eco_3: u_request_buffer.read_pointer (3
# registers) launched the 95 worst of the 120 setup misses at SS (to the banks' ce_in and we_in,
# the pending slots, the counts), -50.1 ps, with its clock at 421.9 ps behind two buffers below
# a leaf at 320 ps; the banks clocked it at 374 to 412 ps.
proc advance_register_clocks { patterns levels name } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set iterms {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set clock_pin [$inst findITerm CLK]
        if { $clock_pin eq "NULL" } {
          error "eco advance: [$inst getName] has no CLK pin"
        }
        lappend iterms $clock_pin
        break
      }
    }
  }
  if { [llength $iterms] == 0 } {
    error "eco advance: no register matches $patterns"
  }
  set leaf [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    if { [[$iterm getNet] getName] ne [$leaf getName] } {
      error "eco advance: [[$iterm getInst] getName] is on [[$iterm getNet] getName], not on [$leaf getName]"
    }
  }
  # levels buffers up from the leaf net
  set source $leaf
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [[$source getFirstOutput] getInst]
    if { ![eco_is_buffer $driver] || [regexp {^INV} [[$driver getMaster] getName]] } {
      error "eco advance: [$driver getName] drives [$source getName] and is not a buffer"
    }
    set source [[$driver findITerm A] getNet]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set buffer [odb::dbInst_create $block [eco_buffer_master x8] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco advance: %d registers moved from %s to %s, fed from %s %d levels up, at (%.1f, %.1f)" \
    [llength $iterms] [$leaf getName] [$net getName] [$source getName] $levels \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  return [list $name]
}

# The clock pins below a clock net, through buffers, inverters and clock gates (also the top's
# tree balance, flow/tns_top/cts.tcl)
proc clock_sink_iterms { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend sinks {*}[clock_sink_iterms [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The registers below a clock gate
proc clock_gate_sinks { net } {
  return [lmap iterm [clock_sink_iterms $net] { $iterm getInst }]
}

# The earliest and latest clock arrival (ps) at the clock's flip-flops at the corner, macros
# left out, as scripts/layout_figures.tcl counts the spread
proc eco_register_arrival_range { clock corner } {
  # The helper reads the timing graph as it stands: bring it up to date after edits
  worst_slack -max
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    lappend arrivals [eco_clock_arrival $pin $clock $corner]
  }
  if { [llength $arrivals] == 0 } {
    error "eco skew: no flip-flop of $clock has a clock arrival"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The earliest and latest clock arrival (ps) at the registers below a clock gate
proc eco_gate_arrival_range { gate clock corner } {
  worst_slack -max
  set arrivals {}
  foreach sink [clock_gate_sinks [[$gate findITerm GCLK] getNet]] {
    foreach pin [get_pins -quiet "[$sink getName]/CLK"] {
      lappend arrivals [eco_clock_arrival $pin $clock $corner]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "eco skew: no register clock pin below [$gate getName]"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Worst setup slack (ps, the loaded corner's) of a pin list, or a large number without paths
proc eco_worst_setup { pins } {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# A clock gate's setup pins: in (its enable, its registers' D and SI) and out (their Q and QN)
proc clock_gate_pins { gate } {
  set in_pins [get_pins -quiet [$gate getName]/ENA]
  set out_pins {}
  # One name a query: a Tcl list of the escaped names (u_x.r\[1\]) matched nothing
  foreach sink [clock_gate_sinks [[$gate findITerm GCLK] getNet]] {
    set sink_name [$sink getName]
    foreach pin {D SI} {
      lappend in_pins {*}[get_pins -quiet "$sink_name/$pin"]
    }
    foreach pin {Q QN} {
      lappend out_pins {*}[get_pins -quiet "$sink_name/$pin"]
    }
  }
  if { [llength $out_pins] == 0 } {
    error "eco skew: no register output found below [$gate getName]"
  }
  return [list $in_pins $out_pins]
}

# Useful skew by clock gate. Gates whose name matches one of patterns and whose registers' worse
# side is under act_below_ps are taken worst first; for each, the worst setup slack into its
# registers (their D and SI pins, and the gate's own enable) is set against the worst out of
# them (Q, QN). Where the paths out are the worse, the gate's clock input is fed from its
# driver's input net (one buffer earlier); where the paths in are, a BUFx4 goes in front of
# it. The slacks are read again after each move, whose parasitics are those of the old nets,
# and a move that does not raise the worse side by min_gain_ps is undone; with reestimate set
# (placement parasitics only) the parasitics are estimated again after each move and each undo:
# without that, a trial read the registers behind a new buffer about 26 ps earlier at SS than
# the estimate after the step (runs/part_fold_4.rst). With spread_ps over 0, a move is also
# undone where it leaves the moved gate's registers outside the arrival range of the clock's
# flip-flops at the corner that a spread of spread_ps allows, or outside the range before the
# moves where that is already wider: the spread of the registers' arrivals is held to 115 ps
# (flow/layout_limits.tcl), and part_fold_3's moves, with no bound, took it to 155.2 ps at SS,
# where the registers that no move touched spread over 101.1 ps (runs/part_fold_4.rst). Hold on
# the moved paths needs a repair afterwards. Returns the new buffers' names.
# part_eco_3 at SS: the merge gates' paths out read -16.6 ps against +51.1 in
# (u_merge.u_gate_stage3.u_icg_split15), the paths in -16.6 against +43.6 out
# (u_merge.u_gate_stage4.u_icg_split6).
proc skew_clock_gates { patterns act_below_ps min_gain_ps name { spread_ps 0 } { reestimate 0 } { clock clk } { corner slow } } {
  set block [ord::get_db_block]
  if { $spread_ps > 0 } {
    lassign [eco_register_arrival_range $clock $corner] low high
    set spread_before [expr { $high - $low }]
    puts [format "eco skew: register arrivals %.1f to %.1f ps at %s (spread %.1f), bound %.1f ps" \
      $low $high $corner $spread_before $spread_ps]
  }
  set plans {}
  foreach inst [$block getInsts] {
    if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lassign [clock_gate_pins $inst] in_pins out_pins
        set worse [expr { min([eco_worst_setup $in_pins], [eco_worst_setup $out_pins]) }]
        if { $worse < $act_below_ps } {
          lappend plans [list $inst $worse]
        }
        break
      }
    }
  }
  puts "eco skew: [llength $plans] clock gates with a side under $act_below_ps ps"
  set added {}
  set moved 0
  set index 0
  foreach plan [lsort -real -index 1 $plans] {
    set gate [lindex $plan 0]
    set gate_name [$gate getName]
    lassign [clock_gate_pins $gate] in_pins out_pins
    set in_slack [eco_worst_setup $in_pins]
    set out_slack [eco_worst_setup $out_pins]
    set worse [expr { min($in_slack, $out_slack) }]
    set clock_iterm [$gate findITerm CLK]
    set old_net [$clock_iterm getNet]
    # A gate that an earlier round fed from the root's own net has no driving cell to pass
    set driver_iterm [$old_net getFirstOutput]
    set driver [expr { $driver_iterm eq "NULL" ? "NULL" : [$driver_iterm getInst] }]
    if { $out_slack < $in_slack } {
      if { $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect [[$driver findITerm A] getNet]
      set undo [list hoist]
    } else {
      # Names that an earlier round left are taken: dbNet_create returns NULL on them
      while { [$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_${index}_net] ne "NULL" } {
        incr index
      }
      set buffer [odb::dbInst_create $block [eco_buffer_master x4] ${name}_$index]
      set net [odb::dbNet_create $block ${name}_${index}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $old_net
      $clock_iterm disconnect
      $clock_iterm connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set undo [list insert $buffer $net]
    }
    if { $reestimate } {
      estimate_parasitics -placement
    }
    set new_in [eco_worst_setup $in_pins]
    set new_out [eco_worst_setup $out_pins]
    set new_worse [expr { min($new_in, $new_out) }]
    set within 1
    if { $spread_ps > 0 } {
      lassign [eco_gate_arrival_range $gate $clock $corner] gate_low gate_high
      set new_low [expr { min($low, $gate_low) }]
      set new_high [expr { max($high, $gate_high) }]
      set within [expr { $new_high - $new_low <= max($spread_ps, $high - $low) + 0.05 }]
      if { !$within } {
        puts [format "eco skew: %s left as it was: its registers at %.1f to %.1f ps would take the spread to %.1f ps" \
          $gate_name $gate_low $gate_high [expr { $new_high - $new_low }]]
      }
    }
    if { $within && $new_worse >= $worse + $min_gain_ps } {
      if { $spread_ps > 0 } {
        set low $new_low
        set high $new_high
      }
      puts [format "eco skew: %s %s: in %.1f -> %.1f, out %.1f -> %.1f ps" $gate_name \
        [expr { [lindex $undo 0] eq "hoist" ? "fed before [$driver getName]" : "behind [[lindex $undo 1] getName]" }] \
        $in_slack $new_in $out_slack $new_out]
      if { [lindex $undo 0] eq "insert" } {
        lappend added [[lindex $undo 1] getName]
      }
      incr moved
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $old_net
      if { [lindex $undo 0] eq "insert" } {
        odb::dbInst_destroy [lindex $undo 1]
        odb::dbNet_destroy [lindex $undo 2]
      }
      if { $reestimate } {
        estimate_parasitics -placement
      }
    }
  }
  puts "eco skew: $moved of [llength $plans] clock gates moved"
  if { $spread_ps > 0 } {
    lassign [eco_register_arrival_range $clock $corner] low high
    puts [format "eco skew: register arrivals %.1f to %.1f ps at %s after the moves (spread %.1f, %.1f before)" \
      $low $high $corner [expr { $high - $low }] $spread_before]
  }
  return $added
}
