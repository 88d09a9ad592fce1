# Top level with the TAP in use beside functional traffic
set clk_period 1000
set scan_enable "0"
set test_mode "0"
set tap_clocked 1
source [file join [file dirname [info script]] common.tcl]
