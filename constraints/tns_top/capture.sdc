# Top level, at-speed scan capture with the TAP held in reset
set clk_period 1000
set scan_enable "0"
set test_mode "1"
set tap_clocked 0
source [file join [file dirname [info script]] common.tcl]
