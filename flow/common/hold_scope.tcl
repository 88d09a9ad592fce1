# HOLD_SCOPE=ports: the session's hold repair takes on the paths from the input ports alone
# (flow/common/corner_session.tcl, flow/tns_part/eco.tcl).
# With one corner loaded, repair cannot see setup at the other corner, so the paths between
# registers stay with the two-corner repairs. At the partition's global route, the fast corner's
# session with every path in scope put 503 hold buffers on 429 endpoints under its 15 ps margin
# (part_eco_4, first attempt); how much of the setup that the next session read at SS (-227.2 ps
# against -3.1) they cost was not measured, since that session also routed the design globally
# again, which alone read 273 ps worse (flow/common/grt_corner.tcl).
proc hold_scope { } {
  if { [info exists ::env(HOLD_SCOPE)] && $::env(HOLD_SCOPE) eq "ports" } {
    set_false_path -hold -from [all_registers]
    puts "hold repair: paths from the input ports alone"
  } elseif { [info exists ::env(HOLD_SCOPE)] && $::env(HOLD_SCOPE) ne "" && $::env(HOLD_SCOPE) ne "all" } {
    error "HOLD_SCOPE is $::env(HOLD_SCOPE), not ports or all"
  }
}
