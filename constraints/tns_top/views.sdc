# Top level for its timing views: functional use with scan held off and tck stopped, without port drivers
set clk_period 1000
set scan_enable "0"
set test_mode "0"
set tap_clocked 0
set timing_views 1
source [file join [file dirname [info script]] common.tcl]
