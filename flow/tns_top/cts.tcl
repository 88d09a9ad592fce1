# Top clock trees: CTS_STEP tree builds the clk trunk and the trees below it, CTS_STEP repair
# balances the taps against the partitions' insertion delay and repairs timing
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_top/settings.tcl
file mkdir $build/reports
set step $::env(CTS_STEP)
foreach corner {slow fast} {
  set variable PART_LIB_[string toupper $corner]
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    read_liberty -corner $corner $::env($variable)
  }
}

read_db [expr { $step eq "tree" ? "$build/3_place.odb" : "$build/4_1_tree.odb" }]
source $flow_dir/common/design_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set clock_vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$clock_vt]
set nodes 4

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc add_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Node j joins u_part<j> (west) and u_part<j+4> (east); its tap stands midway between their clk pins
set node_x {}
set node_y {}
for { set node 0 } { $node < $nodes } { incr node } {
  lassign [iterm_center [[$block findInst u_part$node] findITerm clk]] west_x west_y
  lassign [iterm_center [[$block findInst u_part[expr { $node + 4 }]] findITerm clk]] east_x east_y
  lappend node_x [expr { ($west_x + $east_x) / 2 }]
  lappend node_y [expr { ($west_y + $east_y) / 2 }]
}
set bounds [list -1]
for { set node 1 } { $node < $nodes } { incr node } {
  lappend bounds [expr { ([lindex $node_y [expr { $node - 1 }]] + [lindex $node_y $node]) / 2 }]
}

proc node_of { inst } {
  global bounds
  set y [lindex [$inst getLocation] 1]
  set node 0
  foreach bound $bounds {
    if { $y >= $bound } {
      set found $node
    }
    incr node
  }
  return $found
}

if { $step eq "tree" } {
  # Trunk: buffers every 100 um up the spine's centre line, split in two at each level so
  # that every node sees the same wire and the same buffers from the port
  set spacing [expr { 100 * $dbu }]
  set trunk_count 0
  proc run_trunk { net x0 y0 x1 y1 } {
    global spacing trunk_master trunk_count
    set length [expr { abs($y1 - $y0) + abs($x1 - $x0) }]
    set steps [expr { max(1, int(ceil($length / double($spacing)))) }]
    for { set index 0 } { $index < $steps } { incr index } {
      set x [expr { round($x0 + ($x1 - $x0) * $index / double($steps)) }]
      set y [expr { round($y0 + ($y1 - $y0) * $index / double($steps)) }]
      set net [add_buffer $trunk_master clk_trunk_$trunk_count $net $x $y]
      incr trunk_count
    }
    return $net
  }

  proc build_branch { net x y first last } {
    global node_x node_y taps
    if { $first == $last } {
      dict set taps $first $net
      return
    }
    set middle [expr { ($first + $last + 1) / 2 }]
    foreach {from to} [list $first [expr { $middle - 1 }] $middle $last] {
      set ys [lrange $node_y $from $to]
      set target_y [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      set target_x [lindex $node_x $from]
      build_branch [run_trunk $net $x $y $target_x $target_y] $target_x $target_y $from $to
    }
  }

  # The partitions' clk pins and every top sink leave the port's net
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
  }

  set root_x [lindex $node_x 0]
  set root_y [expr { round([tcl::mathop::+ {*}$node_y] / double($nodes)) }]
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set taps {}
  build_branch [run_trunk $port_net $root_x [expr { [$pin_box yMax] + 2 * $dbu }] $root_x $root_y] \
    $root_x $root_y 0 [expr { $nodes - 1 }]

  # At each tap one buffer drives the pair of partition pins, another the node's register
  # tree. The delay chains in front of them come in the repair step.
  set node_nets {}
  for { set node 0 } { $node < $nodes } { incr node } {
    set x [lindex $node_x $node]
    set y [lindex $node_y $node]
    set part_net [add_buffer $trunk_master clk_part_tap_$node [dict get $taps $node] $x $y]
    foreach index [list $node [expr { $node + 4 }]] {
      [[$block findInst u_part$index] findITerm clk] connect $part_net
    }
    lappend node_nets [add_buffer $trunk_master clk_node_tap_$node [dict get $taps $node] $x $y]
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    $iterm connect [lindex $node_nets [node_of $inst]]
  }
  source $flow_dir/common/gate_split.tcl
  gate_split $gate_split_over $gate_split_sinks
  detailed_placement

  # The builder sees the four node nets and tck as clocks of their own, so it leaves the
  # trunk alone and still balances gated against free branches below each tap.
  for { set node 0 } { $node < $nodes } { incr node } {
    create_clock -name clk_node_$node -period 1000 [get_pins clk_node_tap_$node/Y]
  }
  create_clock -name tck -period 20000 [get_ports tck]
  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -distance_between_buffers 40 \
    -root_buf BUFx12f_ASAP7_75t_$clock_vt \
    -buf_list [lmap drive {4 8 12f} { string cat BUFx $drive _ASAP7_75t_ $clock_vt }]
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $build/4_1_tree.odb
  exit
}

# Clocks alone for the balance; the constraints follow once the tree is final, since the
# port delays count from the registers' mean arrival
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition insertion delay: the clock tree path of the slow view's clk pin, else the setting
proc part_latency_ps {} {
  if { [info exists ::env(PART_LIB_SLOW)] && $::env(PART_LIB_SLOW) ne "" } {
    set text [read [open $::env(PART_LIB_SLOW)]]
    set scale 1000.0
    if { [regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit] && $unit eq "ps" } {
      set scale 1.0
    }
    if { [regexp {max_clock_tree_path.*?cell_rise[^\{]*\{[^\}]*?values\s*\(\s*"([^"]*)"} $text -> values] } {
      set numbers [regexp -all -inline {[-0-9.eE+]+} $values]
      return [expr { $scale * [tcl::mathop::+ {*}$numbers] / [llength $numbers] }]
    }
    puts "partition view has no clock tree path, taking PART_CLOCK_LATENCY_PS"
  }
  return [expr { [info exists ::env(PART_CLOCK_LATENCY_PS)] ? $::env(PART_CLOCK_LATENCY_PS) : 380.0 }]
}
set part_latency [part_latency_ps]

proc arrival_ps { pin_name } {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr { [string is double -strict $arrival] ? $arrival : 0.0 }]
}

# Without the partition's Liberty its pins may have no arrival: the driver's output stands in
proc part_pin_ps { index } {
  set arrival [get_property [get_pins u_part$index/clk] arrival_max_rise]
  if { [string is double -strict $arrival] } {
    return $arrival
  }
  set driver [[[[ord::get_db_block] findInst u_part$index] findITerm clk] getNet]
  set driver [$driver getFirstOutput]
  return [arrival_ps "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# Sinks below each node tap, through buffers, inverters and clock gates, as pin names
source $flow_dir/common/eco_fixes.tcl
proc tree_sinks { net } {
  return [lmap iterm [clock_sink_iterms $net] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Delay chain of count buffers in front of a tap buffer, rebuilt from scratch each time
proc set_chain { tap count } {
  global delay_master
  set input [$tap findITerm A]
  set chain_name "[$tap getName]_delay"
  set net [$input getNet]
  $input disconnect
  while { [string match ${chain_name}_* [$net getName]] } {
    set driver [[$net getFirstOutput] getInst]
    set previous [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $previous
  }
  lassign [$tap getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    set net [add_buffer $delay_master ${chain_name}_$index $net $x $y]
  }
  $input connect $net
}

# Register mean, register count, partition pin mean and the error against the latency
proc measure_node { node } {
  global block part_latency
  set sinks [tree_sinks [[[$block findInst clk_node_tap_$node] findITerm Y] getNet]]
  set arrivals [lmap sink $sinks { arrival_ps $sink }]
  set register_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set pin_mean [expr { ([part_pin_ps $node] + [part_pin_ps [expr { $node + 4 }]]) / 2 }]
  return [list $register_mean [llength $sinks] $pin_mean [expr { $register_mean - $pin_mean - $part_latency }]]
}

# Balance: the node's registers one partition latency behind its partition pins
set chains {}
for { set node 0 } { $node < $nodes } { incr node } {
  dict set chains $node {node 0 part 0}
}
set delay_per_buffer 15.0
for { set round 0 } { $round < 5 } { incr round } {
  estimate_parasitics -placement

  # Delay of a chain buffer, from the longest chain built so far
  set longest 0
  for { set node 0 } { $node < $nodes } { incr node } {
    set count [dict get $chains $node node]
    if { $count > $longest } {
      set longest $count
      set first [arrival_ps clk_node_tap_${node}_delay_0/A]
      set last [arrival_ps clk_node_tap_${node}_delay_[expr { $count - 1 }]/Y]
      set delay_per_buffer [expr { max(5.0, ($last - $first) / $count) }]
    }
  }

  set changed 0
  for { set node 0 } { $node < $nodes } { incr node } {
    lassign [measure_node $node] register_mean count pin_mean error
    puts [format "balance round %d node %d: registers %.1f ps (%d), partition pins %.1f ps, error %.1f ps, chains %s" \
      $round $node $register_mean $count $pin_mean $error [dict get $chains $node]]
    if { abs($error) < $delay_per_buffer / 2 } {
      continue
    }
    set balance [expr { [dict get $chains $node node] - [dict get $chains $node part] \
      + int(round(-$error / $delay_per_buffer)) }]
    dict set chains $node [list node [expr { max($balance, 0) }] part [expr { max(-$balance, 0) }]]
    set_chain [$block findInst clk_node_tap_$node] [dict get $chains $node node]
    set_chain [$block findInst clk_part_tap_$node] [dict get $chains $node part]
    incr changed
  }
  if { $changed == 0 } {
    break
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

set report [open $build/reports/cts_balance.txt w]
puts $report "partition_latency_ps [format %.1f $part_latency]"
puts $report "chain_buffer_ps [format %.1f $delay_per_buffer]"
puts $report "node registers register_mean_ps partition_pin_ps error_ps chain_buffers_node chain_buffers_part"
for { set node 0 } { $node < $nodes } { incr node } {
  lassign [measure_node $node] register_mean count pin_mean error
  puts $report [format "%d %d %.1f %.1f %.1f %d %d" $node $count $register_mean $pin_mean $error \
    [dict get $chains $node node] [dict get $chains $node part]]
}
close $report
write_db $build/4_2_balance.odb

set ::clock_tree_built 1
if { [info exists ::env(PLAIN_PORT_DELAYS)] && $::env(PLAIN_PORT_DELAYS) } {
  source $flow_dir/common/port_delays.tcl
}
read_sdc $::env(SDC_FILE)
if { [info exists ::arrival_means] } {
  puts "port delays counted from mean arrivals $::arrival_means"
}
estimate_parasitics -placement

# Port registers' clocks toward the registers' mean arrival at the slow corner
# (flow/common/eco_fixes.tcl): top_place_6's ingress registers came up to 71 ps late, and the
# one-corner port hold at FF then put 90.8 ps of hold buffers on in_data, which cost 300 ps of
# setup at SS, where that session does not look.
if { $port_skew_bar > 0 } {
  set skew_cells [fix_port_skew clk slow $port_skew_bar 3]
  puts "port skew: [llength $skew_cells] clock cells moved or added"
  estimate_parasitics -placement
}

# Setup, then hold at both corners, legalized. With plain port delays the slow corner's
# hold at the ports reads one corner's latency against the other's, hundreds of ps off, so
# port hold is left out of this repair in that case.
# scan_en and test_mode are held in every sign-off mode, and shift runs at 10 ns, so their
# 1 ns setup paths are left out: scan_en alone stalled the first repair pass for minutes.
# Setup moves here only where setup_repair_moves is set: the top repairs setup with the slow
# corner alone in the next stage (flow/common/setup_corner.tcl)
set_false_path -setup -from [get_ports {scan_en test_mode}]
if { $setup_repair_moves > 0 } {
  repair_timing -setup -skip_last_gasp -max_iterations $setup_repair_moves
}
if { [info exists ::arrival_means] } {
  set_false_path -hold -from [all_inputs -no_clocks]
  set_false_path -hold -to [all_outputs]
}
repair_timing -hold -hold_margin 5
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
