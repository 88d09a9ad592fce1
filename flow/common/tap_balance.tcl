# Top clock: node taps levelled after routing, for the ECO edits step (flow/tns_part/eco.tcl)

# The partitions' clock pins level across the top's four nodes at the corner. A node whose two
# pins arrive over bar_ps before the latest node's gets a chain of delay buffers on the trunk net
# in front of both its taps, the partitions' and its own registers', so that the node stays
# balanced inside. top_eco_3 read nodes 2 and 3 about 55 ps early at SS after routing (pins at
# 496 to 505 ps against 555 to 559 ps, 15 ps apart at the tree stage), which left their
# partitions 59 to 68 ps from the top's register mean against the 50 ps limit.
proc balance_taps { clock corner bar_ps rounds } {
  set block [ord::get_db_block]
  set added {}
  set buffer_ps 19.0
  for { set round 0 } { $round <= $rounds } { incr round } {
    worst_slack -max
    set arrivals {}
    for { set node 0 } { $node < 4 } { incr node } {
      set west [eco_clock_arrival [get_pins u_part$node/clk] $clock $corner]
      set east [eco_clock_arrival [get_pins u_part[expr { $node + 4 }]/clk] $clock $corner]
      dict set arrivals $node [expr { ($west + $east) / 2 }]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "eco taps: round %d, partition pins by node %s ps" $round \
      [join [lmap {node arrival} $arrivals { format %.1f $arrival }] " "]]
    if { $round == $rounds } {
      break
    }
    set moved 0
    dict for {node arrival} $arrivals {
      set deficit [expr { $latest - $arrival }]
      set count [expr { int(round($deficit / $buffer_ps)) }]
      if { $deficit <= $bar_ps || $count == 0 } {
        continue
      }

      # The trunk net that feeds the node's two taps, ahead of the tree stage's delay chains
      set trunk_net ""
      foreach tap [list clk_node_tap_$node clk_part_tap_$node] {
        set net [[[$block findInst $tap] findITerm A] getNet]
        while { [regexp {_delay_[0-9]+_net$|^eco_tap_} [$net getName]] } {
          set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        if { $trunk_net ne "" && [$trunk_net getName] ne [$net getName] } {
          error "eco taps: the taps of node $node hang from two nets, [$trunk_net getName] and [$net getName]"
        }
        set trunk_net $net
      }
      set sinks {}
      foreach iterm [$trunk_net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend sinks $iterm
        }
      }
      lassign [[$block findInst clk_part_tap_$node] getLocation] x y
      lassign [eco_buffer_chain eco_tap_${node}_[llength $added] $count $trunk_net $x $y] chain_net names
      $chain_net setSigType CLOCK
      foreach name $names {
        [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $chain_net
      }
      lappend added {*}$names
      incr moved
      puts [format "eco taps: node %d %.1f ps early, %d buffers in front of its taps on %s" $node $deficit \
        $count [$trunk_net getName]]
    }
    if { $moved == 0 } {
      break
    }
  }
  return $added
}
