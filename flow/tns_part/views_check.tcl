# Check of the partition's three timing models (slow, typical, fast) against each other.
# Reads VIEWS (the three models, in that order) and OUT (the report) from the environment.

# First value of each delay and constraint table, by pin and timing type
proc read_view { file } {
  set found {}
  set pin ""
  set type ""
  set table ""
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*pin\("?([^"]+)"?\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table] } {
    } elseif { $table ne "" && [regexp {values\("([^",]+)} $line -> value] } {
      dict lappend found [list $pin $type] [string trim $value]
      set table ""
    }
  }
  close $channel
  return $found
}

set corners {slow typical fast}
foreach corner $corners file $::env(VIEWS) {
  set arcs($corner) [read_view $file]
}
set report [open $::env(OUT) w]
set failures {}

# Figures by corner: worst of rise and fall, least and most over the pins
foreach corner $corners {
  set figures {}
  dict for {key values} $arcs($corner) {
    dict lappend figures [lindex $key 1] [tcl::mathfunc::max {*}$values]
  }
  dict for {type values} $figures {
    puts $report [format "%s %s pins %d least_ps %.1f most_ps %.1f" $corner $type [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Same arcs at every corner, clock-to-output and clock latency rising from fast to slow
dict for {key values} $arcs(slow) {
  lassign $key pin type
  if { ![dict exists $arcs(typical) $key] || ![dict exists $arcs(fast) $key] } {
    lappend failures "$pin $type missing at a corner"
    continue
  }
  if { $type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path} } {
    set slow [tcl::mathfunc::max {*}$values]
    set typical [tcl::mathfunc::max {*}[dict get $arcs(typical) $key]]
    set fast [tcl::mathfunc::max {*}[dict get $arcs(fast) $key]]
    if { !($fast < $typical && $typical < $slow) } {
      lappend failures "$pin $type not ordered: fast $fast typical $typical slow $slow"
    }
  }
}

# Every constrained input has setup and hold, and their window is not negative
foreach corner $corners {
  dict for {key values} $arcs($corner) {
    lassign $key pin type
    if { $type ne "setup_rising" } {
      continue
    }
    set hold_key [list $pin hold_rising]
    if { ![dict exists $arcs($corner) $hold_key] } {
      lappend failures "$corner $pin setup without hold"
      continue
    }
    set window [expr { [tcl::mathfunc::max {*}$values] + [tcl::mathfunc::max {*}[dict get $arcs($corner) $hold_key]] }]
    if { $window < 0 } {
      lappend failures "$corner $pin setup and hold window $window ps"
    }
  }
}

foreach failure $failures {
  puts $report "failure $failure"
  puts "views: $failure"
}
puts $report "failures [llength $failures]"
close $report
if { [llength $failures] > 0 } {
  error "views: [llength $failures] failures, see $::env(OUT)"
}
