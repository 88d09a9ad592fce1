# Rows in at the foot of the spine and results out at its head, each bus in lane and bit order
# right below its port registers; TAP, reset and scan pins on the rest of the south edge. clk
# is fixed on the spine's centre line by the floorplan.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spine_left [expr { [[[$block findInst u_part0] getBBox] xMax] / double($dbu) + $partition_halo }]
set spine_right [expr { [[[$block findInst u_part4] getBBox] xMin] / double($dbu) - $partition_halo }]
set spine_region [format "%.3f-%.3f" $spine_left $spine_right]

proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# One group a lane, since a group keeps to one layer's tracks. The database keeps the
# floorplan's constraints and groups, which placement must not add twice.
if { [llength [$block getBTermGroups]] == 0 } {
  set in_bits [bus_bits in_data 512]
  for { set lane 0 } { $lane < 4 } { incr lane } {
    set lane_pins [lrange $in_bits [expr { 128 * $lane }] [expr { 128 * $lane + 127 }]]
    if { $lane == 0 } {
      set lane_pins [concat in_valid in_ready $lane_pins]
    }
    set_io_pin_constraint -region bottom:$spine_region -pin_names [get_ports $lane_pins] -group -order
  }
  set out_pins [concat out_valid out_ready [bus_bits out_data 128]]
  set_io_pin_constraint -region top:$spine_region -pin_names [get_ports $out_pins] -group -order
  set_io_pin_constraint -region bottom:* -pin_names [get_ports {rst_n tck tms tdi tdo trst_n scan_* test_mode}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:*
