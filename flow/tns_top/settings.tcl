# Top floorplan targets, read by the flow

# two columns of four partitions around the spine; 47.5 um keeps the die within the
# specification's 369,000 um2 with partitions at their 39,000 um2
set spine 47.5
set channel 4.32
set die_margin 2.16
set partition_grid_x 0.432
# The partitions' pins sit on M4 (0.048) and M6 (0.064) tracks, so their y offset is a
# multiple of both pitches and the pins land on the top's tracks
set partition_grid_y 0.192
set partition_halo 1.08

# M7 supply straps, which carry the partitions' current onto their M6 supply pins: 0.544 um
# (the widest M7 of the width table) every 2.7 um, from the grid trials (runs/top_pdn_trial.rst)
set m7_strap_width 0.544
set m7_strap_pitch 2.7

# pins and layers
set max_layer M7
set clock_layer M5

# placement
set place_density 0.50

# Clock gates with more than gate_split_over registers (the two ingress gates, 308 each; the
# queues' gates have 73 to 80) are split into copies of at most gate_split_sinks before the tree
set gate_split_over 100
set gate_split_sinks 40

# repair after the tree and after global route: the share of setup misses that repair
# takes on, its moves (each times most of the design again: about 3 s at 60,000 cells, so
# 3,600 endpoints took hours) and the hold margin
# Setup is repaired with the slow corner alone (flow/common/setup_corner.tcl) after the tree,
# so the two-corner repairs make no setup moves
set setup_repair_tns 100
set setup_repair_moves 0
set setup_corner_moves 600
set hold_margin 10
# share of the mean clock arrival that the port registers share with sign-off's reference
# register (the trunk, 360 of 605 ps at FF), for the plain port delays (flow/common/port_delays.tcl)
set plain_common_share 0.6
# port registers' clocks moved toward the mean where they arrive over this far from it (ps, SS)
set port_skew_bar 35

# clock-pin slew at typical before routing, under sign-off's 60 ps
set clock_slew_target 50
# a slow driver's sinks get one buffer for each 40 um group (the tck tree runs the spine's length)
set clock_slew_span 40
