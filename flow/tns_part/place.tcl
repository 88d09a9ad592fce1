# Partition placement: global placement, pins, scan chains, repair, detailed placement, timing
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_part/settings.tcl
file mkdir $build/reports

read_db $build/2_floorplan.odb
source $flow_dir/common/design_setup.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Global placement, first with the pins where the floorplan put them
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
set m6_kept [expr { 1.0 - double([llength $m6_partition_tracks]) / $m6_track_period }]
set_global_routing_layer_adjustment M6 [expr { $m6_kept + 0.25 }]
global_placement -skip_io -density $place_density
source $flow_dir/tns_part/pins.tcl
global_placement -timing_driven -density $place_density
write_db $build/3_1_global_place.odb

# Scan chains by location
source $flow_dir/common/scan_stitch.tcl
write_db $build/3_2_scan.odb

# Electrical repair, legalization, then setup repair on legal positions. Repair at global
# placement positions lost 100 ps in legalization, where cells left the macro halos.
estimate_parasitics -placement
repair_design
detailed_placement
if { $place_repair_timing } {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
  detailed_placement
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_placement -verbose

# Repair buffers arrive without supplies
global_connect
write_db $build/3_place.odb

set summary_file $build/reports/place_cells.txt
source $flow_dir/common/cell_summary.tcl

# Abstract for the top's first floorplan
source $flow_dir/common/abstract.tcl
write_partition_abstract $build/tns_part.lef
