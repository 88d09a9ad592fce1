# Instance and pin boxes of a database for flow/image.py
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr { 1.0 / [$block getDefUnits] }]
set listing [open $::env(BOXES) w]
set die [$block getDieArea]
puts $listing [format "die %.3f %.3f %.3f %.3f" [expr { [$die xMin] * $scale }] [expr { [$die yMin] * $scale }] \
  [expr { [$die xMax] * $scale }] [expr { [$die yMax] * $scale }]]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $listing [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [$box xMin] * $scale }] \
    [expr { [$box yMin] * $scale }] [expr { [$box xMax] * $scale }] [expr { [$box yMax] * $scale }]]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $listing [format "pin %.3f %.3f %.3f %.3f" [expr { [$box xMin] * $scale - 0.5 }] \
        [expr { [$box yMin] * $scale }] [expr { [$box xMax] * $scale + 0.5 }] [expr { [$box yMax] * $scale }]]
    }
  }
}
close $listing
