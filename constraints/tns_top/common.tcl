# Top-level constraints shared by the mode files, which set the clocks and test pins first

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$tap_clocked} {
  create_clock -name tck -period 20000 [get_ports tck]
  set_clock_uncertainty -setup 30 [get_clocks tck]
  set_clock_uncertainty -hold 8 [get_clocks tck]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
if {$scan_enable ne ""} {
  # scan_en is held for the whole mode: high, it shifts the chains and opens every clock gate
  set_case_analysis $scan_enable [get_ports scan_en]
  # test_mode is held for the whole mode: high, it hands the core reset straight to rst_n
  set_case_analysis $test_mode [get_ports test_mode]
}
if {!$tap_clocked} {
  # The TAP is held in reset whenever tck is stopped.
  set_case_analysis 0 [get_ports trst_n]
  # tck is stopped low outside the TAP and BIST modes.
  set_case_analysis 0 [get_ports tck]
  # tms is held high with the TAP in reset.
  set_case_analysis 1 [get_ports tms]
  # tdi is held low with the TAP in reset.
  set_case_analysis 0 [get_ports tdi]
}

# drivers and loads
# The timing views are written without drivers, because a view adds the clock driver's delay to every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# row stream
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports {in_data* in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data* in_valid}]
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# result stream
set_input_delay {*}$outside -max 550 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 550 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid}]

# core reset
# rst_n is asynchronous: one cycle reaches the synchronizer, whose stages time the release.
# In test_mode it drives the reset tree directly and has the same cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# See above: rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Every sign-off mode holds the test pins. Layout leaves them free and gives them no outside delay.
if {$scan_enable eq ""} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# scan chains, 2 ns of the tester's on each side
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$scan_enable ne "1"} {
  # The chains move only at the 10 ns shift clock, so at 1 ns their ports keep a hold check alone.
  set_false_path -setup -from [get_ports scan_in*]
  # See above: scan_out is strobed only while shifting.
  set_false_path -setup -to [get_ports scan_out*]
}

# With tck stopped and the TAP in reset, tdo is static: no path reaches it, and it
# keeps the tester's 4 ns on the core clock only so that every output has a delay.
if {!$tap_clocked} {
  set_output_delay {*}$outside -max 4000 [get_ports tdo]
  set_output_delay {*}$outside -min 0 [get_ports tdo]
  return
}

# TAP, 4 ns of the tester's on each side; tdo leaves on the falling edge of tck
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 4000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# TAP reset
# trst_n is asynchronous and low for at least 20 ns: a quarter of that reaches every TAP register.
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
# See above: trst_n has no hold relation to tck.
set_false_path -hold -from [get_ports trst_n]

# BIST crossings
# The start pulse is one tck period wide and enters a two-flop synchronizer: one clk cycle bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# See above: the synchronizer has no hold relation to tck.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The done bits enter two-flop synchronizers in tck. The fail bits are stable once done is set
# and are captured only where the synchronized done is high, two tck cycles after it crossed.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# See above: done and fail have no hold relation to tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
