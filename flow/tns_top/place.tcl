# Top placement: global placement around the fixed partitions, pins, scan chains, port buffers,
# repair, detailed placement. Paths through the partitions stay untimed without their Liberty.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_top/settings.tcl
file mkdir $build/reports
set sdc_file [expr { [info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$::env(PROJECT)/constraints/tns_top/flow.sdc" }]
foreach corner {slow fast} {
  set variable PART_LIB_[string toupper $corner]
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    read_liberty -corner $corner $::env($variable)
  }
}

read_db $build/2_floorplan.odb
source $flow_dir/common/design_setup.tcl
read_sdc $sdc_file

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# The pins stand where the floorplan put them (flow/tns_top/pins.tcl): the stream buses one by
# one at the spine's ends, the rest west of it
global_placement -skip_io -density $place_density
global_placement -timing_driven -density $place_density
write_db $build/3_1_global_place.odb

# Scan chains by location
source $flow_dir/tns_top/stitch.tcl
write_db $build/3_2_scan.odb

# Port buffers and electrical repair, legalized, then setup repair on legal positions
estimate_parasitics -placement
buffer_ports
# One tie cell for each constant output's buffer, beside it, not one across the spine
foreach tie_master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^TIE(LO|HI)} $name] } { continue }
    set name }]] {
  repair_tie_fanout -separation 0.5 $tie_master/[expr { [string match TIELO* $tie_master] ? "L" : "H" }]
}
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_placement -verbose

# Repair buffers arrive without supplies
global_connect
write_db $build/3_place.odb

set summary_file $build/reports/place_cells.txt
source $flow_dir/common/cell_summary.tcl
