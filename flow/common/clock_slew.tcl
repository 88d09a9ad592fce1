# Clock pins over a slew limit at the loaded corner: a driver whose slow sinks are most of its
# near sinks becomes stronger, which keeps the tree's depth; otherwise the slow sinks get a
# buffer of their own at their centroid, fed from their old driver's input where that driver
# is a buffer (the same depth), else from the old driver. Far sinks sit behind wire
# resistance, which a stronger driver does not mend. With span (um) over 0, a driver's slow
# sinks are first cut into groups whose bounding box is at most span wide and high, in order
# along the longer side of their spread, and each group gets a buffer of its own: top_place_6
# left 160.7 ps at typical on the tck tree, whose sinks run the length of the spine, with one
# buffer at their centroid. Returns the new and resized cells.
proc clock_slew_groups { pins dbu span } {
  set points {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend points [list $pin [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  if { $span <= 0 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set groups {}
  set group {}
  foreach point [lsort -real -index $index $points] {
    set trial [linsert $group end $point]
    set txs [lmap p $trial { lindex $p 1 }]
    set tys [lmap p $trial { lindex $p 2 }]
    if { [llength $group] > 0 && ([tcl::mathfunc::max {*}$txs] - [tcl::mathfunc::min {*}$txs] > $span
                                  || [tcl::mathfunc::max {*}$tys] - [tcl::mathfunc::min {*}$tys] > $span) } {
      lappend groups $group
      set group [list $point]
    } else {
      set group $trial
    }
  }
  lappend groups $group
  return $groups
}

proc fix_clock_slew { limit prefix { span 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer_cell BUFx8_ASAP7_75t_[string map {VT ""} [lindex $::vts 0]]
  set index 0
  set new_buffers {}
  set resized {}
  # Round 0 resizes or buffers; round 1 buffers what the resized drivers left slow, whose
  # wires, and so parasitics, are unchanged
  for { set round 0 } { $round < 2 } { incr round } {
    set slow_sinks {}
    foreach pin [all_registers -clock_pins] {
      if { [get_property $pin slew_max] > $limit } {
        set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if { $round == 0 || $driver in $resized } {
          dict lappend slow_sinks $driver $pin
        }
      }
    }
    dict for {driver pins} $slow_sinks {
      set xs {}
      set ys {}
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      }
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]

      # Most of a net's sinks slow and near their driver: a stronger driver, which keeps the
      # tree's depth. Far sinks are behind wire resistance, which a stronger driver doesn't mend.
      set driver_iterm [sta::sta_to_db_pin [get_pins $driver]]
      set driver_inst [$driver_iterm getInst]
      set box [$driver_iterm getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y) }]
      set sink_count [llength [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]]
      set stronger [string map {BUFx8_ BUFx16f_ BUFx12f_ BUFx16f_ BUFx4_ BUFx8_} [[$driver_inst getMaster] getName]]
      if { $round == 0 && 2 * [llength $pins] > $sink_count && $distance < 20.0
           && $stronger ne [[$driver_inst getMaster] getName] } {
        $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
        lappend new_buffers [$driver_inst getName]
        lappend resized $driver
        puts [format "eco clock: %s now %s for %d of its %d sinks" [$driver_inst getName] $stronger \
          [llength $pins] $sink_count]
        continue
      }
      # Made by hand: insert_buffer crashes in the placer's legality check here
      foreach group [clock_slew_groups $pins $dbu $span] {
        set name ${prefix}_$index
        set gxs [lmap point $group { lindex $point 1 }]
        set gys [lmap point $group { lindex $point 2 }]
        set x [expr { [tcl::mathop::+ {*}$gxs] / [llength $gxs] }]
        set y [expr { [tcl::mathop::+ {*}$gys] / [llength $gys] }]
        set iterms [lmap point $group { sta::sta_to_db_pin [lindex $point 0] }]
        # Fed from the old driver's input where that driver is a buffer, so that the group
        # keeps the tree's depth: fed from its output, the lone far register of part_fold_3's
        # u_merge.u_gate_stage6.u_icg_split5 copy came 67 ps after the rest of that gate's
        # registers at SS (runs/part_fold_4.rst)
        set source [[lindex $iterms 0] getNet]
        set driver_input [expr { [regexp {^BUF} [[$driver_inst getMaster] getName]] ? [$driver_inst findITerm A] : "NULL" }]
        if { $driver_input ne "NULL" && [$driver_input getNet] ne "NULL" } {
          set source [$driver_input getNet]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
        $buffer setPlacementStatus PLACED
        lappend new_buffers $name
        puts [format "eco clock: %s drives %d sinks of %s at (%.1f, %.1f)" $name [llength $iterms] $driver $x $y]
        incr index
      }
    }

  }

  return $new_buffers
}
