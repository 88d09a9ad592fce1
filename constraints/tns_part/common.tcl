# Partition constraints shared by the mode files, which set clk_period and the test pins first

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros come with a typical view only, so they get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test pins
if {$scan_enable ne ""} {
  # scan_en is held for the whole mode: high, it shifts the chains and opens every clock gate
  set_case_analysis $scan_enable [get_ports scan_en]
  # test_mode is held for the whole mode: high, it keeps the macros idle while shifting
  set_case_analysis $test_mode [get_ports test_mode]
}

# drivers and loads
# The timing views are written without drivers, because a view adds the clock driver's delay to every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, 600 ps outside the partition on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {rst_n req_* res_* bist_*}]
set outputs [get_ports -filter "direction == output" {req_* res_* bist_*}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Every sign-off mode holds the test pins. Layout leaves them free and gives them no outside delay.
if {$scan_enable eq ""} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# scan chains
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$scan_enable ne "1"} {
  # Each chain ends in a latch that opens for the second half of the cycle, and scan_out
  # is strobed only while shifting, so at 1 ns the port keeps a hold check alone.
  set_false_path -setup -to [get_ports scan_out*]
}
