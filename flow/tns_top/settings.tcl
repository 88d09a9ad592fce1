# Top floorplan targets, read by the flow

# two columns of four partitions around the spine
set spine 48.0
set channel 4.32
set die_margin 2.16
set partition_grid_x 0.432
# The partitions' pins sit on M4 (0.048) and M6 (0.064) tracks, so their y offset is a
# multiple of both pitches and the pins land on the top's tracks
set partition_grid_y 0.192
set partition_halo 1.08

# pins and layers
set max_layer M7
set clock_layer M5

# placement
set place_density 0.50
