# Stitch the scan flip-flops into chains ordered by location
# Flops are cut by y into equal bands, one chain a band, and walked in a serpentine of
# 10 um columns. Each chain runs scan_in[k], flops, a lockup latch on the root clock,
# scan_out[k]. The latch holds the last bit for half a cycle, so a chain that leaves
# its clock tree is safe against a later capture. Needs scan_chains from the settings.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech_vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$tech_vt]
set clock_net [[$block findBTerm clk] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if { $count < $scan_chains } {
  error "scan_stitch: $count scan flops for $scan_chains chains"
}

set column_width [expr { 10 * $dbu }]
set flops [lsort -integer -index 2 $flops]
set chain_report {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set first [expr { $chain * $count / $scan_chains }]
  set last [expr { ($chain + 1) * $count / $scan_chains - 1 }]

  # serpentine: columns west to east, up in even columns and down in odd ones
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr { $x / $column_width }]
    set along [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $inst $column $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # scan_in[k] into the first SI, each QN into the next SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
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

  # Lockup latch beside the last flop, then the port on a net of its own: the RTL ties
  # every scan_out low, often through one shared net, whose tie cell is removed below.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { [$scan_out getNet] != "NULL" } {
    $scan_out disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $scan_out connect $out_net
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  lassign [[lindex [lindex $ordered end] 0] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  lappend chain_report [expr { $last - $first + 1 }]
}

# Cells and nets left driving nothing once the ports were taken over, in two rounds
# because a tie can drive a buffer that drove the ports
set removed 0
for { set round 0 } { $round < 2 } { incr round } {
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(TIELO|TIEHI|BUF|HB)} $master_name] } {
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
puts "scan_stitch: chains $chain_report, $removed dangling cells removed"
