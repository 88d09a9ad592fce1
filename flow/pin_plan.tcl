# Die, macros and every signal pin of a database, with pin names and layers, for
# flow/pin_plan.py: DB in, LISTING out
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr { 1.0 / [$block getDefUnits] }]
set listing [open $::env(LISTING) w]
proc um_box { box } {
  global scale
  return [format "%.4f %.4f %.4f %.4f" [expr { [$box xMin] * $scale }] [expr { [$box yMin] * $scale }] \
    [expr { [$box xMax] * $scale }] [expr { [$box yMax] * $scale }]]
}
puts $listing "die - - [um_box [$block getDieArea]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst isPlaced] } {
    puts $listing "macro [$inst getName] - [um_box [$inst getBBox]]"
  }
}
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $listing "pin [$bterm getName] [[$box getTechLayer] getName] [um_box $box]"
      incr count
    }
  }
}
close $listing
if { $count == 0 } {
  error "pin_plan: no placed pins in $::env(DB)"
}
puts "pin_plan: $count pin shapes"
