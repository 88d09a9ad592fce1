# One bump array at a 50 um pitch from (25, 25) um, VDD and VSS alternating in both directions,
# so that every bump is 50 um from its nearest neighbour. A bump's 16 um pad lands on the M9
# straps of its rail under it, and each of those straps takes three feed points under the pad.
proc write_bump_sources { block path } {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set pitch [expr { 50 * $dbu }]
  set origin [expr { 25 * $dbu }]
  set pad_half [expr { 8 * $dbu }]

  set sources [open $path w]
  puts $sources "\[power\]"
  foreach net_name {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" } {
          lappend straps [list [expr { ([$wire xMin] + [$wire xMax]) / 2 }] [$wire yMin] [$wire yMax]]
        }
      }
    }
    set bumps 0
    set points {}
    for { set column 0 } { $origin + $column * $pitch + $pad_half <= [$die xMax] } { incr column } {
      for { set row 0 } { $origin + $row * $pitch + $pad_half <= [$die yMax] } { incr row } {
        if { ($column + $row) % 2 != $parity } {
          continue
        }
        set bump_x [expr { $origin + $column * $pitch }]
        set bump_y [expr { $origin + $row * $pitch }]
        set landed 0
        foreach strap $straps {
          lassign $strap x low high
          if { abs($x - $bump_x) > $pad_half } {
            continue
          }
          foreach step {-6 0 6} {
            set y [expr { $bump_y + $step * $dbu }]
            if { $y >= $low && $y <= $high } {
              lappend points [format {["M9", %.3f, %.3f]} [expr { $x / double($dbu) }] \
                [expr { $y / double($dbu) }]]
              incr landed
            }
          }
        }
        if { $landed == 0 } {
          error "bump at ([expr { $bump_x / double($dbu) }], [expr { $bump_y / double($dbu) }]) lands on no $net_name strap"
        }
        incr bumps
      }
    }
    puts $sources "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
    puts "bump feed points $net_name: $bumps bumps, [llength $points] points"
  }
  close $sources
}
