# Rows in at the foot of the spine and results out at its head, each bus in lane and bit order
# right below its port registers; TAP, reset and scan pins, and the in_data bits that no logic
# reads, on the south edge west of the spine. clk is fixed on the spine's centre line by the
# floorplan.
#
# The stream pins are placed one by one: with a region and an ordered group per lane, the pin
# placer put 109 of the read in_data bits (the group and kind fields among them) at the
# spine's head and 204 more in the die's south-west corner (top_place_5), so that the ingress
# hash ran across the die.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [expr { [[$block getDieArea] yMax] / double($dbu) }]
set spine_left [expr { [[[$block findInst u_part0] getBBox] xMax] / double($dbu) + $partition_halo }]
set spine_right [expr { [[[$block findInst u_part4] getBBox] xMin] / double($dbu) - $partition_halo }]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_x [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu }]

# Each lane's fields that the logic reads: row ID and key (bits 63:0), group (74:64) and kind
# (127:126); bits 125:75 are ignored by the lane layout
set read_bits {}
set unread_bits {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  for { set bit 0 } { $bit < 128 } { incr bit } {
    if { $bit <= 74 || $bit >= 126 } {
      lappend read_bits "in_data\[[expr { 128 * $lane + $bit }]\]"
    } else {
      lappend unread_bits "in_data\[[expr { 128 * $lane + $bit }]\]"
    }
  }
}
set foot_pins [concat in_valid in_ready $read_bits]
set head_pins [list out_valid out_ready]
for { set bit 0 } { $bit < 128 } { incr bit } {
  lappend head_pins "out_data\[$bit\]"
}

# Pins on every second M5 track, centred on the spine, the clock pin's track left free
set pin_layer M5
set track 0.048
set pin_pitch [expr { 2 * $track }]
proc place_row { names y } {
  global pin_layer track pin_pitch spine_left spine_right clock_pin_x
  set centre [expr { ($spine_left + $spine_right) / 2.0 }]
  set span [expr { ([llength $names] + 1) * $pin_pitch }]
  set x [expr { round(($centre - $span / 2.0 - 0.012) / $track) * $track + 0.012 }]
  if { $x < $spine_left || $x + $span > $spine_right } {
    error "pins: [llength $names] pins need [format %.1f $span] um, more than the spine's [format %.1f [expr { $spine_right - $spine_left }]] um"
  }
  foreach name $names {
    if { abs($x - $clock_pin_x) < $pin_pitch && $y == 0 } {
      set x [expr { $x + $pin_pitch }]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.084}
    set x [expr { $x + $pin_pitch }]
  }
}
place_row $foot_pins 0
place_row $head_pins $die_top

# The rest west of the spine on the south edge
set_io_pin_constraint -region bottom:2-[format %.1f [expr { $spine_left - 4.0 }]] \
  -pin_names [get_ports [concat rst_n tck tms tdi tdo trst_n scan_* test_mode $unread_bits]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
