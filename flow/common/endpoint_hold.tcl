# Hold on the paths from the input ports, mended at each short endpoint: delay buffers in
# front of the endpoint's pin, or of the nearest cell input on its short path that setup allows,
# driving that pin alone. The resizer's hold
# repair puts its buffers at the first driver on the path whose loads are short, and on
# top_eco_2 that was an in_data bit's stem, ahead of the ingress hash that feeds both the skid
# registers (short) and the beat registers (setup-critical at SS): three such buffers cost the
# beat path 95 ps at SS (runs/top_eco_2.rst). A buffer at the endpoint slows only the paths that
# end there.
#
# The session has both corners loaded, with plain input delays counted from the reference
# register's own arrival (flow/common/port_delays.tcl): -min delays at the hold corner and
# -max delays at the setup corner, so hold is read at hold_corner alone and setup at
# setup_corner alone. Each round gives every endpoint under the margin as many buffers as its
# shortfall over per_buffer (ps at hold_corner) asks, in a chain in front of the pin nearest the
# endpoint on its short path whose worst setup path at setup_corner keeps keep + cost for each
# buffer (ps); an endpoint with no such pin gets none and is listed with the best setup slack
# seen on its path. The buffers are made in the database: insert_buffer stops with a segmentation
# fault in the placer's legality check (dpl::Opendp::pointOffMacro) on the top. Their nets have
# no parasitics until the step's global route. Returns the new buffers' names.
proc endpoint_hold { hold_corner setup_corner margin keep cells rounds prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  # cells: {name delay_at_hold_corner delay_at_setup_corner} each, the slowest first
  set masters {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    if { $master eq "NULL" } {
      error "endpoint hold: no cell [lindex $cell 0]"
    }
    dict set masters [lindex $cell 0] $master
  }
  lassign [lindex $cells end] small_cell small_per small_cost
  set starts [all_inputs -no_clocks]
  set made {}
  set refused {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay min -corner $hold_corner -from $starts \
      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    # Names and slacks first: a later timing query or edit frees the path objects
    set short {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      set points [lmap point [get_property $path points] { get_property $point pin }]
      lappend short [list [get_full_name $pin] $pin [get_property $path slack] $points]
    }
    set count 0
    set endpoints 0
    set worst 1e9
    # Then the setup slack of each, all before any edit
    set plan {}
    set planned {}
    foreach item $short {
      lassign $item name pin slack points
      set worst [expr { min($worst, $slack) }]
      if { [dict exists $refused $name] } {
        continue
      }
      # The chain: slow cells while the shortfall takes a whole one, then the small cell
      set chain [chain_for [expr { $margin - $slack }] $cells]
      set need [llength $chain]
      set cost [tcl::mathop::+ {*}[lmap cell $chain { lindex $cell 2 }]]
      # The pin nearest the endpoint on the short path whose setup at setup_corner can take
      # the buffers: the endpoint itself, or else a cell input on the short branch alone
      # (the ingress hash's bits have a short and a long path into one register)
      set chosen ""
      set best_setup -1e9
      set end_setup -1e9
      foreach point [lreverse $points] {
        set iterm [sta::sta_to_db_pin $point]
        if { $iterm eq "NULL" || [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set setup 1e9
        set setup_paths [find_timing_paths -path_delay max -corner $setup_corner -through $point]
        if { [llength $setup_paths] } {
          set setup [get_property [lindex $setup_paths 0] slack]
        }
        set best_setup [expr { max($best_setup, $setup) }]
        if { $point eq $pin } {
          set end_setup $setup
          set end_iterm $iterm
        }
        if { $setup >= $keep + $cost } {
          set chosen $iterm
          set chosen_point $point
          break
        }
      }
      # Where no pin takes the whole chain: as many small cells at the endpoint as its setup allows
      if { $chosen eq "" && $end_setup >= $keep + $small_cost } {
        set count [expr { min(int(ceil(($margin - $slack) / double($small_per))), int(floor(($end_setup - $keep) / $small_cost))) }]
        set chain [lrepeat $count [list $small_cell $small_per $small_cost]]
        set chosen $end_iterm
        set chosen_point $pin
      }
      if { $chosen eq "" } {
        dict set refused $name [list $slack $best_setup]
        continue
      }
      # One chain a round on any one stretch of path: each chain's setup check counts on the
      # pins after it as they stand. An endpoint whose path from its chosen pin on meets a
      # stretch that this round already buffers waits for the next round.
      set after [lrange $points [lsearch -exact $points $chosen_point] end]
      set overlap 0
      foreach point $after {
        if { [dict exists $planned [get_full_name $point]] } {
          set overlap 1
          break
        }
      }
      if { $overlap } {
        continue
      }
      foreach point $after {
        dict set planned [get_full_name $point] 1
      }
      lappend plan [list $name $chosen [lmap cell $chain { lindex $cell 0 }]]
    }
    foreach item $plan {
      lassign $item name iterm chain
      if { [$iterm getNet] eq "NULL" } {
        dict set refused $name [list 0.0 0.0]
        continue
      }
      set box [$iterm getBBox]
      set x [expr { round(([$box xMin] + [$box xMax]) / 2.0) }]
      set y [expr { round(([$box yMin] + [$box yMax]) / 2.0) }]
      incr endpoints
      foreach cell $chain {
        # Each new buffer goes between the pin and whatever drove it
        set buffer_name ${prefix}_[llength $made]
        set buffer [odb::dbInst_create $block [dict get $masters $cell] $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_net]
        set source [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend made $buffer_name
        incr count
      }
    }
    puts [format "endpoint hold round %d: %d endpoints under %.1f ps at %s (worst %.1f ps), %d buffers on %d of them, %d refused for setup at %s" \
      $round [llength $short] $margin $hold_corner [expr { [llength $short] ? $worst : 0.0 }] $count $endpoints \
      [dict size $refused] $setup_corner]
    if { $count == 0 } {
      break
    }
  }
  dict for {name slacks} $refused {
    puts [format "endpoint hold: left %s, hold %.1f ps at %s, setup %.1f ps at %s" $name \
      [lindex $slacks 0] $hold_corner [lindex $slacks 1] $setup_corner]
  }
  return $made
}

# The cells for a hold shortfall (ps at the hold corner): whole slow cells first, then enough of
# the last (smallest) cell for the rest. Each entry {name delay_hold delay_setup}.
proc chain_for { shortfall cells } {
  set chain {}
  set left $shortfall
  foreach cell [lrange $cells 0 end-1] {
    while { $left >= [lindex $cell 1] } {
      lappend chain $cell
      set left [expr { $left - [lindex $cell 1] }]
    }
  }
  set small [lindex $cells end]
  set count [expr { max($left > 0 ? 1 : 0, int(ceil($left / double([lindex $small 1])))) }]
  if { [llength $chain] == 0 } {
    set count [expr { max(1, $count) }]
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend chain $small
  }
  return $chain
}
