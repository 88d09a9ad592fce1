# Partition finish: fill, supply connections, final database and DEF, then extracted timing
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
file mkdir $build/reports

# The routed database, or the ECO's (ROUTED_DB)
read_db [expr { [info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/5_2_route.odb" }]
source $flow_dir/common/design_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill and decap of every Vt in use
set fill_masters {}
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set report_file $build/reports/final_timing.txt
source $flow_dir/common/stage_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build/reports/final_electrical.txt
set summary_file $build/reports/final_cells.txt
source $flow_dir/common/cell_summary.tcl
