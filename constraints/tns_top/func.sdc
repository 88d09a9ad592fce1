# Top level in functional use with scan held off and tck stopped; layout reads flow.sdc, which leaves the test pins free
set clk_period 1000
set scan_enable "0"
set test_mode "0"
set tap_clocked 0
source [file join [file dirname [info script]] common.tcl]
