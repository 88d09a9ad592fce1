# Utilization, clock insertion delay and skew of one level at one corner, against flow/layout_limits.tcl
# openroad -no_init -exit scripts/layout_figures.tcl, with DB, CORNER (slow or typical) and OUT set;
# optional SDC, SPEF, LIMITS, and at the top PART_LIB and PART_FIGURES (the partition's OUT).
# Exits 1 on a missed limit and 2 when it cannot run.
set project [file normalize [file join [file dirname [info script]] ..]]
set problems {}
set failures {}

proc cannot_run { message } {
  puts "layout_figures: cannot run: $message"
  exit 2
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    cannot_run "$name is not set"
  }
  return $default
}

proc judge { name passed detail } {
  set verdict [expr { $passed ? "PASS" : "FAIL" }]
  puts "layout_figures: $verdict $name: $detail"
  if { !$passed } {
    lappend ::failures $name
  }
}

proc spread { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double($count) }]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set db_file [setting DB]
set corner [setting CORNER]
set out [setting OUT]
set limits_file [setting LIMITS $project/flow/layout_limits.tcl]
foreach file [list $db_file $limits_file] {
  if { ![file isfile $file] } {
    cannot_run "no file $file"
  }
}
set kinds {slow SS typical TT fast FF}
if { ![dict exists $kinds $corner] } {
  cannot_run "corner $corner is not one of [dict keys $kinds]"
}
set kind [dict get $kinds $corner]

# Libraries of the corner, then the database
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${kind}_nldm_*.lib*]
    if { [llength $files] != 1 } {
      cannot_run "no single $family $vt $kind Liberty in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}

# The macros have a typical view only
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
if { [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne "" } {
  if { ![file isfile $::env(PART_LIB)] } {
    cannot_run "no partition view $::env(PART_LIB)"
  }
  read_liberty $::env(PART_LIB)
}
read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
source $limits_file
if { ![info exists limits($level,utilization)] } {
  cannot_run "$limits_file has no limits for $level"
}

# Utilization: cells with a signal pin and macros, over the core; fill, decap and taps left out
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
    continue
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
      break
    }
  }
}
# The partition counts its SRAMs, as its floorplan does; the top counts only the core left around its partitions
if { $limits($level,utilization_counts_macros) } {
  set utilization [expr { ($cell_area + $macro_area) / $core_area }]
} else {
  set utilization [expr { $cell_area / ($core_area - $macro_area) }]
}

# Functional constraints with propagated clocks and no derates, so that arrivals are nominal
set sdc [setting SDC $project/constraints/$level/func.sdc]
if { ![file isfile $sdc] } {
  cannot_run "no constraints $sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set default_spef [file join [file dirname $db_file] [file rootname [file tail $db_file]].spef]
set spef [setting SPEF $default_spef]
if { [file isfile $spef] } {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if { [llength [get_clocks -quiet clk]] != 1 } {
  cannot_run "$sdc defines no clock clk"
}

# Clock arrival at every flip-flop of clk, and at the macros' clock pins
set arrivals {}
set macro_arrivals {}
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    lappend problems "no clock arrival at [get_full_name $pin]"
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { $inst eq "NULL" } {
    lappend problems "no instance for [get_full_name $pin]"
  } elseif { [[$inst getMaster] getName] eq "tns_part" } {
    continue
  } elseif { [[$inst getMaster] isBlock] } {
    lappend macro_arrivals [get_full_name $pin] $arrival
  } else {
    lappend arrivals $arrival
  }
}
set partition_arrivals {}
foreach inst [get_cells -quiet -filter "ref_name == tns_part" *] {
  set pin [get_pins -quiet [get_full_name $inst]/clk]
  set arrival [expr { [llength $pin] == 1 ? [get_property $pin arrival_max_rise] : "" }]
  if { ![string is double -strict $arrival] } {
    lappend problems "no clock arrival at [get_full_name $inst]/clk"
    continue
  }
  lappend partition_arrivals [get_full_name $inst] $arrival
}
if { [llength $arrivals] == 0 } {
  lappend problems "no flip-flop of clk has a clock arrival"
}
if { [llength $problems] > 0 } {
  foreach problem [lrange $problems 0 9] {
    puts "layout_figures: $problem"
  }
  cannot_run "[llength $problems] clock pins without arrival"
}
lassign [spread $arrivals] count minimum mean maximum
set skew [expr { $maximum - $minimum }]

# Report
file mkdir [file dirname $out]
set report [open $out.tmp w]
puts $report "# Generated by scripts/layout_figures.tcl from $db_file"
puts $report "level $level"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report [format "utilization %.4f cells %d %.1f macros %d %.1f core %.1f" $utilization $cells $cell_area \
  $macros $macro_area $core_area]
puts $report [format "registers %d min %.1f mean %.1f max %.1f skew %.1f" $count $minimum $mean $maximum $skew]
foreach {name arrival} $macro_arrivals {
  puts $report [format "macro %s %.1f" $name $arrival]
}
foreach {name arrival} $partition_arrivals {
  puts $report [format "partition %s %.1f" $name $arrival]
}
puts "layout_figures: $level at $corner, parasitics $parasitics"

# Limits
lassign $limits($level,utilization) low high
judge utilization [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.4f (cells %.1f um2, macros %.1f um2, core %.1f um2) within %s" $utilization $cell_area $macro_area \
    $core_area $limits($level,utilization)]
judge insertion [expr { $maximum <= $limits($level,insertion_max_ps) }] \
  [format "registers %d, arrival min %.1f mean %.1f max %.1f ps, limit %s" $count $minimum $mean $maximum \
    $limits($level,insertion_max_ps)]
judge skew [expr { $skew <= $limits($level,skew_ps) }] \
  [format "%.1f ps at the registers, limit %s" $skew $limits($level,skew_ps)]

# At the top, each partition's flops through its own tree, from the partition's report of this corner
if { [llength $partition_arrivals] > 0 } {
  set part_report [setting PART_FIGURES]
  if { ![file isfile $part_report] } {
    cannot_run "no partition figures $part_report"
  }
  set part_text [read [open $part_report]]
  if { ![regexp -line {^corner (\S+)$} $part_text -> part_corner] || $part_corner ne $corner } {
    cannot_run "$part_report is not of the $corner corner"
  }
  if { ![regexp -line {^registers \d+ min (\S+) mean (\S+) max (\S+) } $part_text -> part_min part_mean part_max] } {
    cannot_run "$part_report has no register line"
  }
  set flat_max $maximum
  set worst_offset 0.0
  foreach {name arrival} $partition_arrivals {
    set offset [expr { $arrival + $part_mean - $mean }]
    set flat_max [expr { max($flat_max, $arrival + $part_max) }]
    puts $report [format "flat %s pin %.1f flops %.1f %.1f %.1f offset %.1f" $name $arrival \
      [expr { $arrival + $part_min }] [expr { $arrival + $part_mean }] [expr { $arrival + $part_max }] $offset]
    if { abs($offset) > abs($worst_offset) } {
      set worst_offset $offset
      set worst_name $name
    }
  }
  judge partition_offset [expr { abs($worst_offset) <= $limits($level,partition_offset_ps) }] \
    [format "worst %s, %+.1f ps from the top's mean of %.1f ps, limit %s" $worst_name $worst_offset $mean \
      $limits($level,partition_offset_ps)]
  judge flat_insertion [expr { $flat_max <= $limits($level,flat_insertion_max_ps) }] \
    [format "%.1f ps at the latest flop, limit %s" $flat_max $limits($level,flat_insertion_max_ps)]
}
close $report
file rename -force $out.tmp $out

if { [llength $failures] > 0 } {
  puts "layout_figures: FAIL $level $corner: [join $failures {, }]"
  exit 1
}
puts "layout_figures: PASS $level $corner"
exit 0
