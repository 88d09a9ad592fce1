# Top floorplan targets, read by the flow

# two columns of four partitions around the spine
set spine 48.0
set channel 4.32
set die_margin 2.16
set partition_grid_x 0.432
set partition_grid_y 2.16
set partition_halo 1.08

# pins and layers
set max_layer M7
set clock_layer M5

# placement
set place_density 0.50
