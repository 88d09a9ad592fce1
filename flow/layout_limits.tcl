# Limits for scripts/layout_figures.tcl, per level; times in ps at every corner, nominal delays

# partition
# The floorplan is sized for 50% with the SRAMs counted; the tree and repair may add up to 5 points.
set limits(tns_part,utilization) {0.45 0.55}
set limits(tns_part,utilization_counts_macros) 1
set limits(tns_part,insertion_max_ps) 500
# Half of the 230 ps that the stage budget leaves for wire and skew
set limits(tns_part,skew_ps) 115

# top
# Cells over the core outside the partitions, which the spine and channels must route
set limits(tns_top,utilization) {0.05 0.60}
set limits(tns_top,utilization_counts_macros) 0
# The top's flops are balanced to the partitions' flops, so they sit behind a partition's insertion delay.
set limits(tns_top,insertion_max_ps) 1000
set limits(tns_top,skew_ps) 115
# Partition clock pin plus the partition's mean flop arrival, against the top's mean: the port
# register spread of the timing sign-off, 5% of the 1,000 ps period
set limits(tns_top,partition_offset_ps) 50
# Latest flop arrival over the whole die, partition flops included
set limits(tns_top,flat_insertion_max_ps) 1000
