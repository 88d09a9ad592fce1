# Partition during memory BIST, timed as in functional use since tck stays at the top
set clk_period 1000
set scan_enable 0
set test_mode 0
source [file join [file dirname [info script]] common.tcl]
