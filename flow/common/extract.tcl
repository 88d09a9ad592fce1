# Extracted parasitics and netlist of a routed database, for the partition's views and for flat timing
# Reads DB, SPEF and NETLIST (optional) from the environment. It writes no database: the
# extraction encodes every net's wire anew (flow/tns_part/eco.tcl).
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
read_db $::env(DB)

# ASAP7's rules hold one process corner, so one extraction serves slow, typical and fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

if { ![info exists ::env(NETLIST)] || $::env(NETLIST) eq "" } {
  exit
}
# Netlist without the cells that have layout only (taps, fill, decap); blocks stay
set layout_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL" } {
      lappend layout_only [$master getName]
    }
  }
}
write_verilog -remove_cells $layout_only $::env(NETLIST)
