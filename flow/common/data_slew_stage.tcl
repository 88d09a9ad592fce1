# Data-pin slew on a routed database. Sign-off holds every pin to 0.32 ns at each corner; on
# long nets the wire's resistance sets the slew, which a stronger or faster driver barely
# changes. The input pins whose slew is over DATA_SLEW_AIM_PS at any corner of
# DATA_SLEW_CORNERS get a buffer of their own at their centroid, fed from their old driver (one
# buffer for each driver's slow pins, as flow/common/clock_slew.tcl buffers clock sinks). The
# new buffers are legalized alone, the nets they touch lose their wires and are routed
# globally again, and a kept-wire detailed route follows (flow/tns_part/eco.tcl, ECO_STEP=route).
#
# Each corner is read in a session of its own, as sign-off reads them: with the slow and the
# fast corner loaded together, a swapped driver's slew read 3 ps off sign-off's. So the stage
# runs once a corner with DATA_SLEW_STEP=list, which writes the pins over the aim at that
# corner to $BUILD_DIR/reports/data_slew_CORNER.txt, and then once with DATA_SLEW_STEP=edit,
# which buffers the pins that those lists name.
# Reads from the environment: LEVEL (settings), BUILD_DIR, DB_IN, DB_OUT (edit), SPEF (the
# extracted parasitics of DB_IN, flow/common/extract.tcl), SDC_FILE, DATA_SLEW_STEP,
# DATA_SLEW_CORNER (list), DATA_SLEW_CORNERS (edit), DATA_SLEW_AIM_PS.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set step $::env(DATA_SLEW_STEP)
set aim $::env(DATA_SLEW_AIM_PS)
set corner [expr { $step eq "list" ? $::env(DATA_SLEW_CORNER) : "slow" }]
source $flow_dir/common/libraries_corner.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
read_db $::env(DB_IN)
source $flow_dir/common/design_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

if { $step eq "list" } {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  report_parasitic_annotation
  set out [open $build/reports/data_slew_$corner.txt w]
  puts $out "# flow/common/data_slew_stage.tcl on $::env(DB_IN) at the $corner corner: input pins over $aim ps, with their slew (ps) and driver"
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
    if { $slew > $aim } {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      # Instance and pin of the database, whose names keep their escapes
      set iterm [sta::sta_to_db_pin $pin]
      puts $out [format "%s %s %.1f %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew \
        [expr { $driver eq "" ? "port" : [get_full_name $driver] }]]
      incr count
    }
  }
  close $out
  puts [format "data_slew %s: %d input pins over %.0f ps, worst %.1f ps" $corner $count $aim $worst]
  exit
}

# The edit: the pins that any corner's list names, by driving net
set pins_of_net {}
foreach list_corner $::env(DATA_SLEW_CORNERS) {
  set file $build/reports/data_slew_$list_corner.txt
  if { ![file exists $file] } {
    error "data_slew: no list $file"
  }
  set in [open $file]
  while { [gets $in line] >= 0 } {
    # Split at white space, not read as a Tcl list, which would drop the names' backslashes
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 0 || [string match "#*" $line] } {
      continue
    }
    if { [llength $fields] != 4 } {
      error "data_slew: unparsed line in $file: $line"
    }
    set inst [$block findInst [lindex $fields 0]]
    if { $inst eq "NULL" } {
      error "data_slew: no instance [lindex $fields 0] in $::env(DB_IN)"
    }
    set iterm [$inst findITerm [lindex $fields 1]]
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" } {
      error "data_slew: [lindex $fields 0]/[lindex $fields 1] is on a clock net, which flow/common/clock_slew.tcl mends"
    }
    dict set pins_of_net [$net getName] [$inst getName]/[[$iterm getMTerm] getName] $iterm
  }
  close $in
}

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.25
# The partition's M6 (flow/tns_part/settings.tcl, m6_route_adjustment)
if { [info exists m6_route_adjustment] } {
  set_global_routing_layer_adjustment M6 $m6_route_adjustment
}
global_route -start_incremental
source $flow_dir/common/eco_fixes.tcl

set buffer_master [eco_buffer_master x16f]
set new_buffers {}
set index 0
dict for {net_name pins} $pins_of_net {
  set source [$block findNet $net_name]
  set iterms [dict values $pins]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set name slewbuf_eco_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  lappend new_buffers $name
  puts [format "data_slew: %s drives %d pins of %s at (%.1f, %.1f): %s" $name [llength $iterms] $net_name \
    $x $y [join [dict keys $pins] " "]]
  incr index
}
if { [llength $new_buffers] == 0 } {
  puts "data_slew: no pin over $aim ps at any corner; the database is unchanged"
}

legalize_only $new_buffers
set unwired 0
foreach name $new_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_data_slew.rpt
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "data_slew: $unguided nets without wires have no guides for the route step"
}
puts "data_slew: [llength $new_buffers] buffers; $unwired nets lost their wires and have new guides"
write_db $::env(DB_OUT)
