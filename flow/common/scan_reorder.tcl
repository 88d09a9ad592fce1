# Scan chains stitched again once the clock tree stands: one path visits every clock leaf
# and the flops within a leaf in nearest-neighbour order, and is cut into chains of equal
# length. Shift paths then mostly join flops on one leaf net, whose clocks
# arrive together; stitched by location alone, 2,297 shift paths missed hold at the fast corner
# by up to 70 ps after the tree. Needs scan_chains from the settings.
proc scan_reorder_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Items {name x y}, visited from x0 y0, nearest first
proc scan_reorder_path { items x0 y0 } {
  set order {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign $item name x y
      set distance [expr { abs($x - $x0) + abs($y - $y0) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    lassign $item name x0 y0
    set items [lreplace $items $best $best]
  }
  return $order
}

# The scan flop or lockup latch that a net feeds, through buffers: {kind instance net}
proc scan_reorder_next { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [regexp {^SDF} $master] } {
        return [list flop $inst $net]
      } elseif { $pin eq "D" && [regexp {^DLL} $master] } {
        return [list latch $inst $net]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set block [ord::get_db_block]
set first_nets {}
set latches {}
set all_flops {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set found [scan_reorder_next [$scan_in getNet]]
  lappend first_nets [lindex $found 2]
  set count 0
  while { [lindex $found 0] eq "flop" } {
    set flop [lindex $found 1]
    lappend all_flops $flop
    incr count
    set found [scan_reorder_next [[$flop findITerm QN] getNet]]
  }
  if { [lindex $found 0] ne "latch" } {
    error "scan_reorder: chain $chain has no lockup latch after $count flops"
  }
  lappend latches [lindex $found 1]
}

# Leaves with their flops and centres
set leaves {}
foreach flop $all_flops {
  dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
}
set leaf_items {}
dict for {leaf members} $leaves {
  set xs {}
  set ys {}
  foreach flop $members {
    lassign [scan_reorder_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  lappend leaf_items [list $leaf [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
    [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# One path over every leaf from the first chain's scan_in pin, cut into equal chains
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set x0 [$pin_box xMin]
set y0 [$pin_box yMin]
set order {}
foreach leaf [scan_reorder_path $leaf_items $x0 $y0] {
  set items [lmap flop [dict get $leaves $leaf] { list $flop {*}[scan_reorder_centre $flop] }]
  foreach flop [scan_reorder_path $items $x0 $y0] {
    lappend order $flop
    lassign [scan_reorder_centre $flop] x0 y0
  }
}

# Stitch again, each chain's lockup latch after its last flop and beside it
set moved_links 0
set total [llength $order]
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set first [expr { $chain * $total / $scan_chains }]
  set last [expr { ($chain + 1) * $total / $scan_chains - 1 }]
  set previous [lindex $first_nets $chain]
  foreach flop [lrange $order $first $last] {
    set si [$flop findITerm SI]
    if { [$si getNet] ne $previous } {
      $si disconnect
      $si connect $previous
      incr moved_links
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set latch [lindex $latches $chain]
  set d [$latch findITerm D]
  if { [$d getNet] ne $previous } {
    $d disconnect
    $d connect $previous
  }
  $latch setLocation {*}[[lindex $order $last] getLocation]
  set chain_leaves [llength [lsort -unique [lmap flop [lrange $order $first $last] {
    [[$flop findITerm CLK] getNet] getName }]]]
  puts "scan_reorder: chain $chain, [expr { $last - $first + 1 }] flops on $chain_leaves leaves"
}

# Buffers left driving nothing, in two rounds for buffers in series
set removed 0
for { set round 0 } { $round < 2 } { incr round } {
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if { $out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] == 1 } {
      odb::dbInst_destroy $inst
      if { $out ne "NULL" } {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
}
puts "scan_reorder: $moved_links shift links changed, $removed buffers left without loads removed"
