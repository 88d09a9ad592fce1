# Partition floorplan: scan flops, outline from the measured area, macro columns, taps, grid, pins
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_part/settings.tcl
file mkdir $build/reports

read_verilog $build/1_synth.v
link_design tns_part
source $flow_dir/common/design_setup.tcl

# Synthesis buffers go: placement-aware repair puts back what the wires need
if { $remove_synthesis_buffers } {
  remove_buffers
}
source $flow_dir/common/scan_swap.tcl

# Outline
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set bank_macros {}
set retained_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  switch [$master getName] {
    fakeram_256x64 {
      lappend bank_macros [$inst getName]
      set macro_area [expr { $macro_area + $area }]
    }
    fakeram_256x128 {
      lappend retained_macros [$inst getName]
      set macro_area [expr { $macro_area + $area }]
    }
    default {
      set cell_area [expr { $cell_area + $area }]
    }
  }
}
set bank_macros [lsort -dictionary $bank_macros]
set retained_macros [lsort -dictionary $retained_macros]
if { [llength $bank_macros] != 8 || [llength $retained_macros] != 4 } {
  error "expected 8 banks and 4 retained macros, found [llength $bank_macros] and [llength $retained_macros]"
}

# Width on the site grid, height on the row grid
set site_width 0.054
set row_height 0.270
set core_target [expr { ($cell_area * (1.0 + $growth_allowance) + $macro_area) / $utilization }]
set core_width [expr { round(sqrt($core_target / $aspect) / $site_width) * $site_width }]

# The specification's die area is the ceiling: the core then takes the widest outline of the
# same aspect that fits it, and utilization rises above the plan
set die_target [expr { ($core_width + 2 * $core_margin) * ($core_width * $aspect + 2 * $core_margin) }]
if { $die_target > $die_area_max } {
  set b [expr { 2 * $core_margin * (1.0 + $aspect) }]
  set c [expr { 4 * $core_margin * $core_margin - $die_area_max }]
  set fitting [expr { (-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect) }]
  set core_width [expr { floor($fitting / $site_width) * $site_width }]
  puts "floorplan: die of [format %.0f $die_target] um2 over the limit, core width [format %.3f $core_width] um"
}
set core_height [expr { floor($core_width * $aspect / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] \
    [expr { $core_margin + $core_height }]]

# Tracks as the platform has them, except M6, where the partition keeps only its own
# tracks of each period and leaves the rest free for the top's buses over the partition
source $platform_dir/openRoad/make_tracks.tcl
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
set m6_period [expr { 0.064 * $m6_track_period }]
foreach track $m6_partition_tracks {
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [expr { 0.016 + 0.064 * $track }] \
    -y_pitch $m6_period
}

# Macro columns. Stacked macros sit on a 2.16 um pitch in y (rows 0.27, M4 tracks 0.048),
# so each macro's M4 pins land on tracks; x is snapped to 0.432 (sites and M5 tracks).
set macro_width 16.72
set flexible [expr { $core_width - 4 * $macro_width - $channel }]
set weight_sum [expr { [tcl::mathop::+ {*}$street_weights] }]
lassign [lmap weight $street_weights { expr { $flexible * $weight / $weight_sum } }] \
  port_strip street1 street2
set snap 0.432
set column_x {}
foreach offset [list $port_strip \
    [expr { $port_strip + $macro_width + $street1 }] \
    [expr { $port_strip + 2 * $macro_width + $street1 + $channel }] \
    [expr { $core_width - $macro_width }]] {
  lappend column_x [expr { floor(($core_margin + $offset) / $snap) * $snap }]
}

set column_height [expr { 3 * $column_pitch_bank + 42.0 }]
set band [expr { ($core_height - $column_height) / 2.0 }]
if { $band < $band_min } {
  error "bands of [format %.1f $band] um above and below the macros, less than $band_min"
}
set y_grid 2.16
set column_y [expr { round(($core_margin + $band) / $y_grid) * $y_grid }]

set columns [list \
  [lrange $bank_macros 0 3] $column_pitch_bank \
  [lrange $bank_macros 4 7] $column_pitch_bank \
  [lrange $retained_macros 0 1] $column_pitch_retained \
  [lrange $retained_macros 2 3] $column_pitch_retained]
set index 0
foreach {names pitch} $columns {
  set x [lindex $column_x $index]
  set orientation [lindex $column_orientations $index]
  set y $column_y
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set y [expr { $y + $pitch }]
  }
  incr index
}

# The channel between columns B and C holds no rows: only the grid and routes pass there.
set channel_lx [expr { round(([lindex $column_x 1] + $macro_width) * $dbu) }]
set channel_ux [expr { round([lindex $column_x 2] * $dbu) }]
set column_top [expr { round(($column_y + $column_pitch_retained + 84.0) * $dbu) }]
odb::dbBlockage_create $block $channel_lx [expr { round($column_y * $dbu) }] $channel_ux $column_top

# Taps and end caps, with rows cut around the macros and their halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Power grid with M6 straps as the supply pins
source $flow_dir/tns_part/pdn.tcl
pdngen

source $flow_dir/tns_part/pins.tcl

# Report
set report [open $build/reports/floorplan.txt w]
set core_area [expr { $core_width * $core_height }]
puts $report "die_um [format {%.3f x %.3f} $die_width $die_height]"
puts $report "core_um [format {%.3f x %.3f} $core_width $core_height]"
puts $report "aspect [format %.4f [expr { $core_height / $core_width }]]"
puts $report "scan_cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "growth_allowance $growth_allowance"
puts $report "utilization_planned [format %.4f [expr { ($cell_area * (1 + $growth_allowance) + $macro_area) / $core_area }]]"
puts $report "utilization_now [format %.4f [expr { ($cell_area + $macro_area) / $core_area }]]"
puts $report "column_x_um $column_x"
puts $report "column_y_um $column_y"
puts $report "bands_um [format %.2f $band]"
puts $report "streets_um [format {%.2f %.2f %.2f} $port_strip $street1 $street2]"
close $report

write_db $build/2_floorplan.odb
