# Second ECO round on the partition: the first round's routed database (5_3_eco.odb) loses
# every signal and clock wire and goes through global route, its repairs and detailed route
# again (5_4_*.odb). The first round's full re-route changed the critical paths by up to 50 ps
# against its repair's figures (part_eco_3: +5.5 ps on extracted parasitics, -37.4 ps with every
# net on global-route estimates, -50.1 ps at sign-off), so this round repairs on the
# estimates of the wires that the router will follow, as the routed stage did, and keeps only
# the first round's cells and placement.
#
# This script is the round's first step: the wires come off, and the registers named by
# ECO_ADVANCE get their clock from higher up the tree (flow/common/eco_fixes.tcl). Reads
# 5_3_eco.odb, writes 5_4_edits.odb; flow/tns_part/route.tcl, flow/common/grt_corner.tcl and
# route.tcl again take it from there.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_part/settings.tcl
read_db $build/5_3_eco.odb
source $flow_dir/common/design_setup.tcl
source $flow_dir/common/eco_fixes.tcl
set block [ord::get_db_block]

set stripped 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
    $net clearGuides
  }
}
puts "reroute: wires taken off $stripped nets"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc report_advanced { patterns label } {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/CLK] {
      puts [format "reroute %s: %s clock %.1f ps, setup from QN %.1f ps, to D %.1f ps, hold from QN %.1f ps" \
        $label [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property [get_pins [get_property [get_cells -of_objects $pin] full_name]/QN] slack_max] \
        [get_property [get_pins [get_property [get_cells -of_objects $pin] full_name]/D] slack_max] \
        [get_property [get_pins [get_property [get_cells -of_objects $pin] full_name]/QN] slack_min]]
    }
  }
}

set patterns [expr { [info exists ::env(ECO_ADVANCE)] ? $::env(ECO_ADVANCE) : "" }]
set new_cells {}
if { [llength $patterns] > 0 } {
  report_advanced $patterns before
  lappend new_cells {*}[advance_register_clocks $patterns $::env(ECO_ADVANCE_LEVELS) eco_advance_0]
  legalize_only $new_cells
  estimate_parasitics -placement
  report_advanced $patterns after
}
write_db $build/5_4_edits.odb
