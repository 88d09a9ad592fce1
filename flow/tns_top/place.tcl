# Top placement: global placement around the fixed partitions, pins, detailed placement
# Timing waits for the partition's timing views; this stage places only.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_top/settings.tcl
file mkdir $build/reports

read_db $build/2_floorplan.odb
source $flow_dir/common/design_setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_placement -skip_io -density $place_density
source $flow_dir/tns_top/pins.tcl
global_placement -density $place_density
write_db $build/3_1_global_place.odb

detailed_placement
check_placement -verbose
write_db $build/3_place.odb
