# Top scan chains: four chains by location on scan_in[35:32] / scan_out[35:32], and the
# partitions' own chains joined to scan_out[31:0]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set first_chain 32
set chains 4
set chain_max 2000
set tech_vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$tech_vt]
set clock_net [[$block findBTerm clk] getNet]

# Nets of the clk tree: the port's net and the outputs of its clock gates and buffers
set clock_nets [list $clock_net]
for { set index 0 } { $index < [llength $clock_nets] } { incr index } {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(ICG|BUF|HB)} $master_name] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" && [$output getNet] ni $clock_nets } {
        lappend clock_nets [$output getNet]
      }
    }
  }
}

# Chain flops are the scan flops on that tree. A synchronizer's first stage stays off the
# chains, and so does every tck flop: each goes back to its plain twin, SE and SI dropped.
set flops {}
set reverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x([123])_ASAP7_75t_(.*)$} $master_name -> edge drive vt] } {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  if { $clock in $clock_nets && ![string match {*u_sync.stage1*} $name] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
    continue
  }
  set plain_master [$db findMaster DFF${edge}QNx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block $plain_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$plain findITerm $pin] connect $net
    }
  }
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  incr reverted
}

set count [llength $flops]
if { $count > $chains * $chain_max } {
  error "stitch: $count chain flops for $chains chains of at most $chain_max"
}

# Bands by y, each walked in a serpentine of 10 um columns, west to east
set column_width [expr { 10 * $dbu }]
set flops [lsort -integer -index 2 $flops]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr { $x / $column_width }]
    set along [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $inst $column $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  set port_index [expr { $first_chain + $chain }]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $previous
  }
  foreach item $ordered {
    set inst [lindex $item 0]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Lockup latch on clk beside the last flop, so the chain leaves the tree half a cycle late
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if { [$scan_out getNet] != "NULL" } {
    $scan_out disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$port_index"]
  $scan_out connect $out_net
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$port_index"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  $latch setLocation {*}[[lindex [lindex $ordered end] 0] getLocation]
  $latch setPlacementStatus PLACED
  lappend lengths [expr { $last - $first + 1 }]
}

# The RTL ties every scan_out low: bits 31:0 take the partitions' chain outputs instead
for { set port_index 0 } { $port_index < $first_chain } { incr port_index } {
  set partition [$block findInst "u_part[expr { $port_index / 4 }]"]
  set part_net [[$partition findITerm "scan_out\[[expr { $port_index % 4 }]\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if { [$scan_out getNet] != "NULL" } {
    $scan_out disconnect
  }
  $scan_out connect $part_net
}

# Ties and buffers left driving nothing, in two rounds because a tie can drive a buffer
set removed 0
for { set round 0 } { $round < 2 } { incr round } {
  foreach inst [$block getInsts] {
    if { ![regexp {^(TIELO|TIEHI|BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

set spread [expr { ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
  / double([tcl::mathfunc::max {*}$lengths]) }]
puts "stitch: chains $lengths, spread [format %.4f $spread], $reverted flops off the chains made plain,\
  $removed dangling cells removed"
