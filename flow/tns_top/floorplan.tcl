# Top floorplan: die from the partition's abstract, eight partitions around the spine, taps, grid, pins
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_top/settings.tcl
file mkdir $build/reports

read_lef $::env(PART_LEF)
read_verilog $build/1_synth.v
link_design tns_top
source $flow_dir/common/design_setup.tcl

# The group hash's kept nets reach the netlist whether or not the mapped logic reads them
# (16 of them a lane, 64 cells with nothing to drive, some on in_data nets)
eliminate_dead_logic

source $flow_dir/common/scan_swap.tcl

# Die: two partition columns and the spine, four partitions high
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set part_master [[ord::get_db] findMaster tns_part]
set part_width [expr { [$part_master getWidth] / double($dbu) }]
set part_height [expr { [$part_master getHeight] / double($dbu) }]
set snap_up { {value grid} { expr { ceil($value / $grid - 1e-9) * $grid } } }
set snap_down { {value grid} { expr { floor($value / $grid + 1e-9) * $grid } } }
set die_width [apply $snap_up [expr { 2 * ($part_width + $die_margin) + $spine }] 0.432]
set row_y [list [apply $snap_up $die_margin $partition_grid_y]]
for { set row 1 } { $row < 4 } { incr row } {
  lappend row_y [apply $snap_up [expr { [lindex $row_y end] + $part_height + $channel }] $partition_grid_y]
}
set die_height [apply $snap_up [expr { [lindex $row_y end] + $part_height + $die_margin }] 2.16]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr { $die_width - $die_margin }] \
    [expr { $die_height - $die_margin }]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions: 0-3 west column mirrored so that their pins face the spine, 4-7 east, 0 and 4 south
set west_x [apply $snap_up $die_margin $partition_grid_x]
set east_x [apply $snap_down [expr { $die_width - $die_margin - $part_width }] $partition_grid_x]
set spine_width [expr { $east_x - $west_x - $part_width }]
for { set index 0 } { $index < 8 } { incr index } {
  set y [lindex $row_y [expr { $index % 4 }]]
  if { $index < 4 } {
    place_macro -macro_name u_part$index -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name u_part$index -location [list $east_x $y] -orientation R0 -exact
  }
  [$block findInst u_part$index] setPlacementStatus FIRM
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 14

source $flow_dir/tns_top/pdn.tcl
pdngen

# clk on the spine's centre line, the rest by pins.tcl
set centre [expr { $die_width / 2.0 }]
set clock_x [expr { round(($centre - 0.012) / 0.048) * 0.048 + 0.012 }]
place_pin -pin_name clk -layer $clock_layer -location [list $clock_x 0] -pin_size {0.024 0.5}
source $flow_dir/tns_top/pins.tcl

set report [open $build/reports/floorplan.txt w]
puts $report "die_um [format {%.3f x %.3f} $die_width $die_height]"
puts $report "partition_um [format {%.3f x %.3f} $part_width $part_height]"
puts $report "spine_um [format %.3f $spine_width]"
puts $report "channel_um $channel"
puts $report "clock_x_um $clock_x"
close $report

write_db $build/2_floorplan.odb
