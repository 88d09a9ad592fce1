# Port delays for repair: the registers' mean clock arrival at each corner as plain numbers.
# The clock nets get parasitics only once the clocks are propagated, so the estimate comes
# after that and before the measurement. The caller sets parasitics_source.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics $parasitics_source
set ::flow_port_latency [list [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
puts "port latency slow [format %.1f [lindex $::flow_port_latency 0]] ps, fast [format %.1f [lindex $::flow_port_latency 1]] ps"
read_sdc $::env(SDC_FILE)
estimate_parasitics $parasitics_source
