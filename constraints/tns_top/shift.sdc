# Top level, scan shift at 100 MHz with the TAP held in reset
set clk_period 10000
set scan_enable "1"
set test_mode "1"
set tap_clocked 0
source [file join [file dirname [info script]] common.tcl]
