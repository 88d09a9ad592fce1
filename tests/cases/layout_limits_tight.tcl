# Bad input for scripts/layout_figures.tcl: limits that no clock tree of this design meets
set limits(tns_part,utilization) {0.45 0.55}
set limits(tns_part,utilization_counts_macros) 1
set limits(tns_part,insertion_max_ps) 200
set limits(tns_part,skew_ps) 20
set limits(tns_top,utilization) {0.05 0.60}
set limits(tns_top,utilization_counts_macros) 0
set limits(tns_top,insertion_max_ps) 200
set limits(tns_top,skew_ps) 20
set limits(tns_top,partition_offset_ps) 5
set limits(tns_top,flat_insertion_max_ps) 200
