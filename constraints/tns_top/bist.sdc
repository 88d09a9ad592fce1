# Top level during memory BIST, started and read through the TAP
set clk_period 1000
set scan_enable "0"
set test_mode "0"
set tap_clocked 1
source [file join [file dirname [info script]] common.tcl]
