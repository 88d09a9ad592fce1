# Partition clock tree in two steps (CTS_STEP): tree builds the register tree and hangs the
# macros and the lockup latches on it, repair mends setup and hold against it
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set step $::env(CTS_STEP)
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_part/settings.tcl
file mkdir $build/reports

read_db $build/[dict get {tree 3_place repair 4_1_tree} $step].odb
source $flow_dir/common/design_setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Repair, then legalization of what it added
if { $step eq "repair" } {
  set repair_parasitics placement
  source $flow_dir/common/repair.tcl
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_db $build/4_2_repair.odb

  set report_file $build/reports/cts_timing.txt
  source $flow_dir/common/stage_report.tcl
  set summary_file $build/reports/cts_cells.txt
  source $flow_dir/common/cell_summary.tcl
  exit
}

read_sdc $::env(SDC_FILE)

# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net now and join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Gates whose registers spread over a street get a copy for each cluster of registers
source $flow_dir/common/gate_split.tcl
gate_split $gate_split_over $gate_split_sinks
detailed_placement

# Tree
repair_clock_inverters
set clock_buffer_drives {4 8 12f}
set clock_vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers 40 \
  -root_buf BUFx12f_ASAP7_75t_$clock_vt \
  -buf_list [lmap drive $clock_buffer_drives { string cat BUFx $drive _ASAP7_75t_ $clock_vt }]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Macro clocks: each macro gets a buffer of its own beside its clock pin, fed from the
# net of the ungated tree whose arrival plus the buffer and wire comes closest to the
# registers' mean latency. Walking stops at clock gates, whose branches can stop.
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set out [[$iterm getInst] findITerm Y]
      if { [$out getNet] != "NULL" } {
        lappend nets {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc arrival_ps { pin_name } {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr { [string is double -strict $arrival] ? $arrival : 0.0 }]
}

set latencies {}
foreach pin [all_registers -clock_pins] {
  if { ![string match fakeram* [get_name [[$pin instance] cell]]] } {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      lappend latencies $arrival
    }
  }
}
set mean_latency [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]

set sources {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [iterm_center $iterm] x y
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend sources [list $net $x $y [arrival_ps $pin_name]]
    }
  }
}

# A first guess of 35 ps for the buffer and 0.2 ps a micron of wire. Sources further than
# clock_source_reach are left out: such long clock wires broke the clock-pin slew limit.
proc pick_source { sources pin_x pin_y target dbu exclude } {
  set best ""
  foreach source $sources {
    lassign $source net x y arrival
    if { $net in $exclude } {
      continue
    }
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    if { $distance > $::clock_source_reach } {
      continue
    }
    set cost [expr { abs($arrival + 0.2 * $distance - $target) + 0.2 * $distance }]
    if { $best eq "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
set dbu [$block getDefUnits]
set balanced {}
foreach item $macro_clocks {
  set pin [lindex $item 0]
  lassign [iterm_center $pin] pin_x pin_y
  set source [pick_source $sources $pin_x $pin_y [expr { $mean_latency - 35.0 }] $dbu {}]
  if { $source eq "" } {
    set reach $::clock_source_reach
    set ::clock_source_reach 1e9
    set source [pick_source $sources $pin_x $pin_y [expr { $mean_latency - 35.0 }] $dbu {}]
    set ::clock_source_reach $reach
  }
  set macro [$pin getInst]
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend balanced [list $buffer [list "[$macro getName]/clk"]]
}
detailed_placement

# The leaves of the ungated tree too: those at the west edge, far from the root's branch
# points, came out up to 90 ps late, and they hold the port registers.
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set driver $inst
    } elseif { [regexp {^(SDF|DLL)} [[$inst getMaster] getName]] } {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  if { $driver ne "" && [llength $sinks] > 0 } {
    lappend balanced [list $driver $sinks]
  }
}

# The clock gates and their copies too, with the registers of their whole branch: their
# branches came out up to 100 ps apart, the merge stages' among them
proc branch_sinks { net } {
  set sinks {}
  foreach branch_net [tree_nets $net] {
    foreach iterm [$branch_net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(SDF|DLL)} [[$inst getMaster] getName]] } {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
    if { [llength $sinks] > 0 } {
      lappend balanced [list $inst $sinks]
    }
  }
}

# Three rounds that move each buffer's or gate's input by the error measured at its sinks
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  foreach item $balanced {
    lassign $item buffer sinks
    set arrivals [lmap sink $sinks { arrival_ps $sink }]
    set error [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean_latency }]
    if { abs($error) < 15.0 } {
      continue
    }
    lassign [expr { [string match ICG* [[$buffer getMaster] getName]] ? {CLK GCLK} : {A Y} }] in_pin out_pin
    set input [$buffer findITerm $in_pin]
    set driver_arrival [arrival_ps "[$buffer getName]/$in_pin"]
    lassign [iterm_center $input] x y
    set source [pick_source $sources $x $y [expr { $driver_arrival - $error }] $dbu \
      [tree_nets [[$buffer findITerm $out_pin] getNet]]]
    if { $source ne "" && $source != [$input getNet] } {
      $input disconnect
      $input connect $source
      incr moved
    }
  }
  puts "balance round $round: $moved buffers moved"
}
estimate_parasitics -placement

puts "mean register latency [format %.1f $mean_latency] ps"
foreach item $macro_clocks {
  set name "[[[lindex $item 0] getInst] getName]/clk"
  puts "macro clock [format %.1f [arrival_ps $name]] ps $name"
}

# Chains in clock leaf order
source $flow_dir/common/scan_reorder.tcl

# Each chain's lockup latch joins the leaf net of the chain's last flop: on the root net,
# where scan stitching left it, it hung far from any buffer with the worst clock-pin slew.
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
    set driver [[[$driver getInst] findITerm A] getNet]
    set driver [expr { $driver eq "NULL" ? "NULL" : [$driver getFirstOutput] }]
  }
  if { $driver eq "NULL" || ![regexp {^SDF} [[[$driver getInst] getMaster] getName]] } {
    error "cts: no scan flop drives [$inst getName]"
  }
  set leaf [[[$driver getInst] findITerm CLK] getNet]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts "lockup [$inst getName] on [$leaf getName] of [[$driver getInst] getName]"
}
detailed_placement
estimate_parasitics -placement

check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/4_1_tree.odb
