# Clock gates with more than a given number of registers are split before the tree: the gate
# gets copies with the same clock, enable and test enable, one for each group of nearby
# registers, each placed at its group's centre. A register that computes its own gate's
# enable then sits one small subtree below a copy: with a single gate, the top's ingress beat
# gate's 352 registers came 258 ps after the gate's clock pin, and its enable missed setup by
# 120 ps (runs/top_route_2.rst).

# Centre of an instance terminal, in database units
proc gate_split_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Groups of at most max_count terminals, by halving along the longer side of their spread
proc gate_split_groups { iterms max_count } {
  if { [llength $iterms] <= $max_count } {
    return [list $iterms]
  }
  set points [lmap iterm $iterms { list $iterm {*}[gate_split_centre $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [gate_split_groups [lrange $sorted 0 [expr { $half - 1 }]] $max_count] \
    [gate_split_groups [lrange $sorted $half end] $max_count]]
}

proc gate_split { over max_count } {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set out_net [[$inst findITerm GCLK] getNet]
    if { $out_net eq "NULL" } {
      continue
    }
    set sinks [lmap iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set iterm
    }]
    if { [llength $sinks] <= $over } {
      continue
    }
    set groups [gate_split_groups $sinks $max_count]
    set name [$inst getName]
    set index 0
    foreach group $groups {
      set xs [lmap iterm $group { lindex [gate_split_centre $iterm] 0 }]
      set ys [lmap iterm $group { lindex [gate_split_centre $iterm] 1 }]
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      if { $index == 0 } {
        # The gate itself keeps the first group and moves to its centre
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "${name}_split$index"]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if { $net ne "NULL" } {
            [$gate findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "${name}_split${index}_gclk"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
    puts "gate_split: $name drives [llength $sinks] sinks, split into [llength $groups] gates"
    incr gates
  }
  puts "gate_split: $gates gates split, $copies copies added"
}
