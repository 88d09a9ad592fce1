# Partition, at-speed scan capture
set clk_period 1000
set scan_enable 0
set test_mode 1
source [file join [file dirname [info script]] common.tcl]
