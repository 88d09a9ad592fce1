# Partition for synthesis and layout, with scan_en and test_mode free so that shift paths get hold repair
set clk_period 1000
set scan_enable ""
set test_mode ""
source [file join [file dirname [info script]] common.tcl]
