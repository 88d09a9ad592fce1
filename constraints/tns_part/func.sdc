# Partition in functional use with scan held off; layout reads flow.sdc, which leaves the test pins free
set clk_period 1000
set scan_enable 0
set test_mode 0
source [file join [file dirname [info script]] common.tcl]
