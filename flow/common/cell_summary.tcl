# Cell counts, area, utilization and Vt shares of the current block into $summary_file
set block [ord::get_db_block]
set scale [expr { 1.0 / [$block getDefUnits] }]
set counts [dict create cells 0 flip_flops 0 buffers 0 clock_gates 0 macros 0 physical 0]
set vt_counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * $scale * [$master getHeight] * $scale }]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^(SDF|DFF)} $name] } {
    dict incr counts flip_flops
  }
  if { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffers
  }
  if { [regexp {^ICG} $name] } {
    dict incr counts clock_gates
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * $scale * [$core dy] * $scale }]
set summary [open $summary_file w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization [format %.4f [expr { ($cell_area + $macro_area) / $core_area }]]"
dict for {vt value} $vt_counts {
  puts $summary "vt_${vt}_pct [format %.1f [expr { 100.0 * $value / max(1, [dict get $counts cells]) }]]"
}
close $summary
