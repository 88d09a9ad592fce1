# Port delays as plain numbers against the mean clock arrival, for repair after the tree.
# With the SDC's -reference_pin delays every repair move timed the whole design again, and
# repair made no progress in minutes. The reference register's early or late arrival is
# taken as the mean scaled by the derate. Sign-off credits the clock path that the reference
# register shares with each port register (clock reconvergence pessimism), which a plain number
# cannot: plain_common_share (a level's setting, default 0) is the share of the mean taken as
# shared, whose 5% derate each way is then left out. At the top, with 605 ps of mean arrival at
# FF, the plain delays without it read the ingress registers' input hold 86.4 ps short, and
# their hold buffers cost 311 ps of setup at SS. One number serves all loaded corners, so -max
# delays take plain_setup_corner's mean and -min delays plain_hold_corner's. Sourced ahead
# of read_sdc; sign-off keeps the -reference_pin delays.
set ::arrival_means {}
if { ![info exists ::plain_setup_corner] } {
  set ::plain_setup_corner slow
}
if { ![info exists ::plain_hold_corner] } {
  set ::plain_hold_corner fast
}

# With plain_input_reference 1 (a level's or a step's setting), an input delay counts from its
# reference register's own clock arrival at the side's corner, late for -max and early for
# -min, with no share: sign-off credits no clock reconvergence on input paths (0.0 in its
# reports on top_eco_2), and its reference register sits up to 20 ps off the mean. The
# arrival is read once for both sides, at the first delay that names the pin, since each delay
# set leaves the arrivals to be found again; the repairs leave the clock tree alone.
set ::reference_arrivals {}
proc reference_arrival { pin side corner } {
  set name [sta::get_full_name $pin]
  if { ![dict exists $::reference_arrivals $name] } {
    sta::worst_slack_cmd max
    foreach way {max min} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $way] {
        if { [lindex $key 2] eq "rise" } {
          dict set ::reference_arrivals $name $way [lindex $key 1] [sta::time_sta_ui $time]
        }
      }
    }
    puts "port delays: reference $name arrives [dict get $::reference_arrivals $name]"
  }
  set way [expr { $side eq "-max" ? "max" : "min" }]
  if { ![dict exists $::reference_arrivals $name $way $corner] } {
    error "port_delays: no rising clock arrival at $name for corner $corner ($side)"
  }
  return [dict get $::reference_arrivals $name $way $corner]
}

proc plain_delay { command sign args } {
  set share [expr { [info exists ::plain_common_share] ? $::plain_common_share : 0.0 }]
  set index [lsearch -exact $args -reference_pin]
  if { $index < 0 } {
    return [uplevel 1 [list $command {*}$args]]
  }
  set reference [lindex $args [expr { $index + 1 }]]
  set exact [expr { $sign > 0 && [info exists ::plain_input_reference] && $::plain_input_reference }]
  set args [lreplace $args $index [expr { $index + 1 }]]
  set clock [lindex $args [expr { [lsearch -exact $args -clock] + 1 }]]
  set sides {}
  set words {}
  set value_index -1
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    if { $word in {-max -min} } {
      lappend sides $word
      continue
    }
    lappend words $word
    if { $word eq "-clock" } {
      incr index
      lappend words [lindex $args $index]
    } elseif { $value_index < 0 && [string is double -strict $word] } {
      set value_index [expr { [llength $words] - 1 }]
    }
  }
  if { [llength $sides] == 0 } {
    set sides {-max -min}
  }
  foreach side $sides {
    set corner [expr { $side eq "-max" ? $::plain_setup_corner : $::plain_hold_corner }]
    if { $exact } {
      set value [expr { [lindex $words $value_index] + [reference_arrival $reference $side $corner] }]
      uplevel 1 [list $command $side {*}[lreplace $words $value_index $value_index $value]]
      continue
    }
    if { ![dict exists $::arrival_means $clock $corner] } {
      dict set ::arrival_means $clock $corner [mean_clock_arrival $clock $corner]
    }
    set late [expr { ($side eq "-max") == ($sign > 0) }]
    set arrival [expr { ($late ? 1.05 - 0.10 * $share : 0.95 + 0.10 * $share) * [dict get $::arrival_means $clock $corner] }]
    set value [expr { [lindex $words $value_index] + $sign * $arrival }]
    uplevel 1 [list $command $side {*}[lreplace $words $value_index $value_index $value]]
  }
}

foreach {command sign} {set_input_delay 1 set_output_delay -1} {
  rename ::sta::$command ::sta::plain_$command
  rename ::$command ""
  foreach target [list ::sta::$command ::$command] {
    proc $target { args } "plain_delay ::sta::plain_$command $sign {*}\$args"
  }
}
