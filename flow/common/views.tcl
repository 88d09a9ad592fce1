# Views of a hardened level for the level above or for chip integration: the timing model of
# one corner (VIEW slow, typical or fast) or the abstract (VIEW abstract). Reads DESIGN
# (tns_part or tns_top), VIEW, OUT and DB, and for a timing model SPEF (the extracted
# parasitics) and, at the top, PART_LIB (the partition's model of the same corner), from the
# environment. The constraints are constraints/DESIGN/views.sdc, which set no driving cell.
set flow_dir $::env(PROJECT)/flow
set design $::env(DESIGN)
set view $::env(VIEW)

if { $view eq "abstract" } {
  read_db $::env(DB)
  if { $design eq "tns_part" } {
    source $flow_dir/common/abstract.tcl
    write_partition_abstract $::env(OUT)
  } else {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
  }
  exit
}

# One corner only: with a second one loaded, every view gets the slow clock-to-output
set corner $view
source $flow_dir/common/libraries_corner.tcl
if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
  read_liberty $::env(PART_LIB)
}
read_db $::env(DB)

# Parasitics ahead of the constraints, whose port budgets measure the clock tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$design/views.sdc

# Read once more after the constraints: with the parasitics read only ahead of them, the
# output arcs counted the 4 fF port load twice and the models missed the level's own
# timing by up to 28 ps (flow/common/views_check.tcl)
read_spef $::env(SPEF)

report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $::env(OUT)
