# Parasitic estimates, cells the repair may not use, and the timing derates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The lockup latches stay DLLx1, as the plan names them, so repair may not upsize them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DLLx2_ASAP7* DLLx3_ASAP7*}

# OCV: 5% on cells and nets, 10% on the macros that have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro $macros {
  set masters [get_lib_cells -quiet */$macro]
  if { [llength $masters] > 0 } {
    set_timing_derate -early 0.90 -cell_delay $masters
    set_timing_derate -late 1.10 -cell_delay $masters
  }
}
