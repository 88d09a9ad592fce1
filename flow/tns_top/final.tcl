# Top finish: fill, supply connections, final database and DEF, bump feed points, extracted timing
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl
file mkdir $build/reports
foreach corner {slow fast} {
  set variable PART_LIB_[string toupper $corner]
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    read_liberty -corner $corner $::env($variable)
  }
}

# The detailed route's database, or the ECO's (ROUTED_DB, flow/tns_top/stages.mk)
read_db [expr { [info exists ::env(ROUTED_DB)] && $::env(ROUTED_DB) ne "" ? $::env(ROUTED_DB) : "$build/5_2_route.odb" }]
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

# M8 and M9 straps widened on the routed database by M89_STRAP_WIDEN_UM (flow/tns_top/stages.mk), each
# about its centre line: no signal runs above M7, so no wire moves, and the vias stay as the
# grid made them. top_eco_2's grid (1.6 um straps) read 1.88% on VDD at sign-off; the same
# database with 3.2 um straps read 1.32% (VDD) and 1.19% (VSS) (runs/top_eco_3.rst).
proc widen_straps { layers grow } {
  set block [ord::get_db_block]
  set half [expr { round($grow * [$block getDefUnits] / 2.0) }]
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set boxes {}
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] in $layers } {
          lappend boxes $box
        }
      }
      foreach box $boxes {
        set layer [$box getTechLayer]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if { $x2 - $x1 > $y2 - $y1 } {
          odb::dbSBox_create $swire $layer $x1 [expr { $y1 - $half }] $x2 [expr { $y2 + $half }] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [expr { $x1 - $half }] $y1 [expr { $x2 + $half }] $y2 STRIPE
        }
        odb::dbSBox_destroy $box
        incr count
      }
    }
  }
  puts "finish: $count straps on $layers widened by $grow um"
  if { $count == 0 } {
    error "finish: no strap on $layers to widen"
  }
}
set m89_strap_widen [expr { [info exists ::env(M89_STRAP_WIDEN_UM)] && $::env(M89_STRAP_WIDEN_UM) ne "" ? $::env(M89_STRAP_WIDEN_UM) : 0 }]
if { $m89_strap_widen > 0 } {
  widen_straps {M8 M9} $m89_strap_widen
}

# The platform gives M8 and M9 no resistance, which stops any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# Bump feed points for sign-off's drop analysis
source $flow_dir/tns_top/bumps.tcl
write_bump_sources [ord::get_db_block] $build/power_sources.toml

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
