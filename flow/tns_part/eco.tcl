# Partition ECO on the routed database, in four steps (ECO_STEP):
#   edits   extracted parasitics; a buffer at each bare port and the port registers' leaf
#           drivers moved up or down the tree toward the mean arrival (flow/common/eco_fixes.tcl)
#           (5_3_eco_edits.odb)
#   repair  extracted parasitics, then electrical,
#           hold and bounded setup repair against plain port delays; only new and resized
#           cells move; the nets whose pins changed
#           or whose cells moved lose their wires and are routed globally again, the rest
#           keep theirs (5_3_eco_grt.odb)
#   clock   clock pins whose slew at the typical corner is over ECO_CLOCK_SLEW_PS get a
#           buffer of their own near them, fed from their old driver (5_3_eco_clk.odb)
#   input_hold  (the top) hold on the paths from the input ports, mended by a buffer in front of
#           each short endpoint (flow/common/endpoint_hold.tcl), with both corners loaded
#           (5_3_input_hold.odb)
#   route   a detailed route of the nets without wires on the wires that the others kept
#           (5_3_eco.odb), which the finish stage reads with PART_ECO=1. part_eco_2 routed
#           every net again and lost 164 ps of setup with 108 new slew misses.
#
# The top runs the same steps on its routed database (LEVEL=tns_top, flow/tns_top/stages.mk),
# with the partition's timing model of each loaded corner (PART_LIB_SLOW, PART_LIB_TYPICAL,
# PART_LIB_FAST); its repair step leaves setup out (ECO_SETUP_PASSES=0) for a setup_corner step
# with the slow corner alone, since with both corners loaded the plain input delays, counted
# from the slow corner's mean arrival (928 ps at the top), read setup at FF 94.6 ps short on
# paths that sign-off passes; its port_hold step runs once a corner (ECO_HOLD_CORNER fast, then
# slow) and takes on the output ports' hold too (ECO_HOLD_OUTPUTS=1).
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
set step $::env(ECO_STEP)
proc env_or { name default } {
  return [expr { [info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default }]
}
set level [env_or LEVEL tns_part]
set hold_corner [env_or ECO_HOLD_CORNER fast]
# The one corner of the one-corner steps
set one_corner [expr { $step eq "setup_corner" ? [env_or ECO_SETUP_CORNER slow] : $hold_corner }]

if { $step eq "clock" } {
  # The clock-slew limit is the typical corner's, so that corner alone is loaded
  set corner typical
  source $flow_dir/common/libraries_corner.tcl
} elseif { $step in {port_hold setup_corner} } {
  # Hold at the input ports, with one corner alone (the fast one unless ECO_HOLD_CORNER says
  # otherwise), or setup at one corner: its plain port delays count from that corner's mean
  # arrival, which one number for both corners cannot
  set corner $one_corner
  source $flow_dir/common/libraries_corner.tcl
} else {
  source $flow_dir/common/libraries.tcl
}
# The partition's models at the top, each with its corner
if { $step in {clock port_hold setup_corner} } {
  set part_lib [env_or PART_LIB_[string toupper $corner] ""]
  if { $part_lib ne "" } {
    read_liberty $part_lib
  }
} else {
  foreach corner {slow fast} {
    set part_lib [env_or PART_LIB_[string toupper $corner] ""]
    if { $part_lib ne "" } {
      read_liberty -corner $corner $part_lib
    }
  }
}
source $flow_dir/$level/settings.tcl
# ECO_PLAIN_COMMON_SHARE: the plain port delays' clock-reconvergence share for these steps in
# place of the level's setting (flow/common/port_delays.tcl). On top_eco_2 sign-off credited no
# input path, and the top's 0.6 read input hold 37 ps (FF) and input setup 56 ps (SS) too well
# (runs/top_eco_2.rst)
if { [env_or ECO_PLAIN_COMMON_SHARE ""] ne "" } {
  set ::plain_common_share $::env(ECO_PLAIN_COMMON_SHARE)
  puts "eco: plain port delays with a common share of $::plain_common_share"
}
# ECO_PLAIN_INPUT_REFERENCE=1: input delays count from their reference register's own arrival,
# with no share (flow/common/port_delays.tcl), as sign-off reads them
if { [env_or ECO_PLAIN_INPUT_REFERENCE 0] } {
  set ::plain_input_reference 1
  puts "eco: plain input delays from the reference register's own arrival"
}
file mkdir $build/reports
# ECO_DB_IN and ECO_DB_OUT name other databases for a later round (ECO_ROUND 3: the second
# round's routed database, flow/tns_part/reroute.tcl)
# The extracted parasitics that a step reads, written by flow/common/extract.tcl
proc eco_spef {} {
  if { ![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)] } {
    error "eco: no extracted parasitics (ECO_SPEF) for step $::step"
  }
  return $::env(ECO_SPEF)
}
# Parasitics of a step: the extraction of its input database (ECO_SPEF) for the nets with wires,
# and global-route estimates for the nets that an earlier step left without wires. read_spef
# drops the parasitics of every net that its file does not name, so on top_eco_1 those nets were
# timed with no wire (wire capacitance 0.000) and the setup step read +8.9 ps at SS where their
# estimates read -43.6 ps. The estimates of those nets are appended to the extraction
# (flow/common/spef_merge.py), and the merged file is read. CORNERS: the corners to read it
# for, or "" for a session with one corner. ECO_ESTIMATE_UNWIRED=0 reads the extraction alone,
# as the partition's rounds of record (part_eco_6, part_eco_7) did; the top sets 1.
proc eco_parasitics { corners } {
  set spef [eco_spef]
  if { ![env_or ECO_ESTIMATE_UNWIRED 0] } {
    estimate_parasitics -global_routing
    if { $corners eq "" } {
      read_spef $spef
    } else {
      foreach corner $corners {
        read_spef -corner $corner $spef
      }
    }
    puts "eco: extracted parasitics alone; nets without wires have none"
    return
  }
  set base $::build/eco_estimate_$::step
  foreach old [glob -nocomplain ${base}*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file $base.spef
  set unwired {}
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unwired [$net getName]
    }
  }
  set files {}
  set merged_of {}
  foreach corner [expr { $corners eq "" ? [list ""] : $corners }] {
    if { [llength $unwired] == 0 } {
      lappend files $spef
      continue
    }
    set estimate $base.spef
    if { ![file exists $estimate] } {
      set estimate ${base}_$corner.spef
    }
    if { ![file exists $estimate] } {
      error "eco: estimate_parasitics wrote none of [glob -nocomplain ${base}*]"
    }
    if { [dict exists $merged_of $estimate] } {
      lappend files [dict get $merged_of $estimate]
      continue
    }
    set listing $base.nets
    set out [open $listing w]
    puts $out [join $unwired "\n"]
    close $out
    set merged ${base}_merged$corner.spef
    set python [expr { [info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3" }]
    puts [exec $python $::flow_dir/common/spef_merge.py $spef $estimate $listing $merged]
    lappend files $merged
    dict set merged_of $estimate $merged
  }
  if { $corners eq "" } {
    read_spef [lindex $files 0]
  } else {
    foreach corner $corners file $files {
      read_spef -corner $corner $file
    }
  }
  puts "eco: [llength $unwired] nets without wires on global-route estimates, the rest extracted"
}

set db_in [env_or ECO_DB_IN $build/[dict get {edits 5_2_route.odb repair 5_3_eco_edits.odb clock 5_3_eco_grt.odb route 5_3_eco_clk.odb port_hold 5_3_eco_grt.odb setup_corner 5_3_eco_grt.odb input_hold 5_3_eco_setup.odb} $step]]
set db_out [env_or ECO_DB_OUT $build/[dict get {edits 5_3_eco_edits.odb repair 5_3_eco_grt.odb clock 5_3_eco_clk.odb route 5_3_eco.odb port_hold 5_3_eco_hold.odb setup_corner 5_3_eco_setup.odb input_hold 5_3_eco_input_hold.odb} $step]]
read_db $db_in
if { $step ne "clock" } {
  source $flow_dir/common/design_setup.tcl
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
set block [ord::get_db_block]
if { $step ni {repair port_hold setup_corner input_hold} } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.25
# The partition's M6 (flow/tns_part/settings.tcl, m6_route_adjustment)
if { [info exists m6_route_adjustment] } {
  set_global_routing_layer_adjustment M6 $m6_route_adjustment
}

# legalize_only and the edits
source $flow_dir/common/eco_fixes.tcl

set loaded_corners [expr { $step in {port_hold setup_corner} ? [list $one_corner] : {slow fast} }]
proc report_slack { label } {
  foreach corner $::loaded_corners {
    puts [format "%s %s setup %.1f ps (%d endpoints) hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] \
      [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0]] \
      [worst_slack -corner $corner -min]]
  }
}

if { $step in {edits repair port_hold setup_corner input_hold} } {
  # Extracted parasitics of the database that the step reads (ECO_SPEF); unchanged nets keep
  # them, changed nets (and those that an earlier step left without wires) get global route
  # estimates (eco_parasitics). The extraction runs in a session of its own (flow/common/extract.tcl), since
  # extract_parasitics encodes every net's wire anew: on part_eco_5 it changed all 60,783 of
  # them, and a database written after it gave the kept-wire route 767,212 violations at three
  # tenths of its first pass, where the routed database read 214 (runs/part_eco_5.rst).
  global_route -start_incremental
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  if { $step in {port_hold setup_corner} } {
    eco_parasitics ""
    set ::plain_setup_corner $one_corner
    set ::plain_hold_corner $one_corner
  } else {
    eco_parasitics {slow fast}
  }
  set ::clock_tree_built 1
  source $flow_dir/common/port_delays.tcl
  read_sdc $::env(SDC_FILE)
  puts "port delays counted from mean arrivals $::arrival_means"
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  # ECO_PART_EARLY_DERATE (the top): the partition's timing models read its outputs' hold later
  # than flat timing of both netlists does. On top_route_4 with part_eco_7,
  # u_part1/bist_fail[6] into u_node1.bist_fail[6] read -28.3 ps at SS and -49.3 ps at FF in
  # sign-off, -68.0 and -69.0 ps flat (runs/top_route_4.rst): 40 ps at SS, 20 ps at FF on a
  # clock-to-output arc of about 290 ps at FF. The repairs time the models' early arcs at this
  # factor, so that hold is mended for the flat reading too; sign-off is not changed.
  set part_early [env_or ECO_PART_EARLY_DERATE ""]
  if { $part_early ne "" } {
    set part_cells [get_cells -quiet -filter "ref_name == tns_part" *]
    if { [llength $part_cells] == 0 } {
      error "eco: ECO_PART_EARLY_DERATE set, but no tns_part instance"
    }
    set_timing_derate -early -cell_delay $part_early $part_cells
    puts "eco: early cell delays of [llength $part_cells] partitions derated to $part_early"
  }
  if { $step eq "input_hold" } {
    # The paths from the input ports alone
    set_false_path -hold -from [all_registers]
    puts "hold repair: paths from the input ports, at their endpoints"
  } elseif { $step eq "port_hold" && [env_or ECO_HOLD_OUTPUTS 0] && ![env_or ECO_HOLD_INPUTS 1] } {
    # The paths to the output ports alone: an input_hold step mended the inputs at their
    # endpoints, where the resizer would put its buffers on their stems. A session with one
    # fast corner cannot keep setup at SS, so the paths into the partitions stay with the
    # repair step too: on top_eco_2 this step's hold buffers on u_node3's request nets into
    # u_part3 (req_id[106] among them) left setup at -45.9 ps at SS (runs/top_eco_2.rst)
    set_false_path -hold -to [all_registers -data_pins]
    set_false_path -hold -from [all_inputs -no_clocks]
    set part_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tns_part" *] -filter "direction == input"]
    if { [llength $part_inputs] } {
      set_false_path -hold -to $part_inputs
    }
    puts "hold repair: paths to the output ports"
  } elseif { $step eq "port_hold" && [env_or ECO_HOLD_OUTPUTS 0] } {
    # The paths from the input ports and to the output ports
    set_false_path -hold -from [all_registers] -to [all_registers]
    puts "hold repair: paths from the input ports and to the output ports"
  } elseif { $step eq "port_hold" } {
    # The paths from the input ports alone
    source $flow_dir/common/hold_scope.tcl
    set ::env(HOLD_SCOPE) ports
    hold_scope
  } else {
    set_false_path -hold -from [all_inputs -no_clocks]
    set_false_path -hold -to [all_outputs]
  }
  report_slack "before"
  # Nets named in ECO_KEEP_NETS are left alone by the repairs: on part_eco_5's routed database,
  # global route reached 5 of the 6 pins of net6593 and 1 of the 2 of net10500 (both into
  # _80640_, resized in the third round; EST-0026), and repair_design stopped on them
  # (RSZ-0074); taking their wires off first did not change that
  proc eco_keep_net { name } {
    set nets [get_nets -quiet $name]
    if { [llength $nets] != 1 } {
      error "eco: no net $name to leave alone"
    }
    set_dont_touch $nets
    # and the cells on them: the top's setup repair resized a load of one such net and then
    # stopped when it undid the move (ODB-0372, a pin of a dont_touch net disconnected)
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $nets]]
    puts "eco: repairs leave $name and its cells alone"
  }
  foreach name [env_or ECO_KEEP_NETS ""] {
    eco_keep_net $name
  }

  # Such nets differ from one routed database to the next (net8394 on top_route_5), so a net
  # that stops repair_design with RSZ-0074 is left alone too and the repair runs again; so is a
  # net on which it stops with RSZ-3006 because a load is a cell left alone (top_route_5: net8611)
  proc eco_repair_design { margin } {
    for { set attempt 0 } { $attempt < 40 } { incr attempt } {
      utl::redirectStringBegin
      set failed [catch { repair_design -slew_margin $margin } message]
      set output [utl::redirectStringEnd]
      if { !$failed } {
        puts -nonewline $output
        return
      }
      # The stop is handled here, so its line must not read as a failed stage (flow/run_stage.sh)
      puts -nonewline [string map {"\[ERROR " "eco, handled: \[ERROR "} $output]
      if { ![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> name]
           && ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $output -> name] } {
        error $message
      }
      eco_keep_net $name
    }
    error "eco: repair_design stopped 40 times on nets it cannot repair"
  }

  # Each instance's master and origin, and each net's pins, to find what the step touched
  set before_master {}
  set before_location {}
  foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_location [$inst getName] [$inst getOrigin]
  }
  proc net_pins { net } {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  set before_pins {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set before_pins [$net getName] [net_pins $net]
    }
  }

  if { $step eq "setup_corner" } {
    # Without buffer removal: on the top's routed database its move crashed the resizer
    # (segmentation fault in UnbufferMove)
    repair_timing -setup -skip_last_gasp -skip_gate_cloning -skip_buffer_removal \
      -setup_margin [env_or ECO_SETUP_MARGIN_PS 5] \
      -max_passes [env_or ECO_SETUP_PASSES 50] -repair_tns [env_or ECO_SETUP_TNS_PCT 100] -verbose
    report_slack "after setup repair"
  } elseif { $step eq "input_hold" } {
    # Hold read at FF, setup at SS: each plain delay is right at the corner that the step reads it at
    source $flow_dir/common/endpoint_hold.tcl
    # The cells with their delays (ps, FF then SS) for the plan: BUFx2 is 12.8 and 24.4 ps in
    # the Liberty at the smallest load, and 29 to 56 ps at SS in a chain with its wire. HB4xp67
    # (33.8 and 67.1 ps in the Liberty) took 111 to 130 ps at SS behind its weak output in a
    # trial and broke setup on the ingress beat paths by 190 ps, so it is left out.
    set cells [env_or ECO_INPUT_HOLD_CELLS {{BUFx2_ASAP7_75t_R 10 40}}]
    set new_buffers [endpoint_hold fast slow [env_or ECO_HOLD_MARGIN_PS 15] [env_or ECO_INPUT_HOLD_KEEP_PS 20] \
      $cells [env_or ECO_INPUT_HOLD_ROUNDS 8] eco_ihold]
    puts "eco: [llength $new_buffers] endpoint hold buffers"
    report_slack "after input hold repair"
  } elseif { $step eq "port_hold" } {
    repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN_PS 10] -skip_last_gasp -verbose
    report_slack "after port hold repair"
  } elseif { $step eq "edits" } {
    # Bare ports and port-register skew (flow/common/eco_fixes.tcl), edited in the database.
    # They have a session of their own: any resizer command after such edits stops with
    # EST-0104 (inconsistent parasitics), which estimate_parasitics does not mend.
    # ECO_EDITS ports (the first round) or skew (useful skew by clock gate, a later round)
    # port_skew (the top): the node taps levelled (ECO_TAP_BALANCE_PS above zero), then the port
    # registers' clocks
    if { [env_or ECO_EDITS ports] eq "port_skew" } {
      set port_edits {}
      if { [env_or ECO_TAP_BALANCE_PS 0] > 0 } {
        source $flow_dir/common/tap_balance.tcl
        set port_edits [balance_taps clk slow $::env(ECO_TAP_BALANCE_PS) 2]
      }
      lappend port_edits {*}[fix_port_skew clk slow [env_or ECO_PORT_SKEW_PS 40] 3]
    } elseif { [env_or ECO_EDITS ports] eq "skew" } {
      set port_edits [skew_clock_gates [env_or ECO_SKEW_GATES "u_merge.*"] [env_or ECO_SKEW_BELOW_PS 30] \
        [env_or ECO_SKEW_MIN_GAIN_PS 3] eco_skew_gate [env_or ECO_SKEW_SPREAD_PS 0]]
    } else {
      set port_edits [buffer_bare_ports [env_or ECO_SCAN_IN_STAGES 4]]
      lappend port_edits {*}[fix_port_skew clk slow [env_or ECO_PORT_SKEW_PS 40] 3]
    }
    puts "eco: [llength $port_edits] port and clock edits"
  } else {
    # Electrical repair: slew misses on long nets that no repair saw after routing. Changed
    # nets are estimated from global route, which reads shorter than the routed wires, hence
    # the margin (part_route_4: 92 pins over at sign-off)
    eco_repair_design [env_or ECO_SLEW_MARGIN_PCT 10]
    report_slack "after repair_design"

    # Hold, with setup allowed to stay as it is: the request-port registers and the paths
    # inside that the tree left short
    repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN_PS 10] -skip_last_gasp \
      -max_buffer_percent 10 -verbose
    report_slack "after hold repair"

    # Setup, bounded (none with ECO_SETUP_PASSES=0)
    if { [env_or ECO_SETUP_PASSES 50] > 0 } {
      repair_timing -setup -skip_last_gasp -skip_gate_cloning -setup_margin [env_or ECO_SETUP_MARGIN_PS 5] \
        -max_passes [env_or ECO_SETUP_PASSES 50] -repair_tns [env_or ECO_SETUP_TNS_PCT 100] -verbose
      report_slack "after setup repair"
    }
  }

  # Only new and resized cells move
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName] } {
      lappend changed_cells $name
    }
  }
  legalize_only $changed_cells

  # Nets whose pins changed or whose cells moved lose their wires
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before_location $name] || [dict get $before_location $name] ne [$inst getOrigin] \
           || [dict get $before_master $name] ne [[$inst getMaster] getName] } {
      dict set moved $name 1
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set changed [expr { ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net] }]
    if { !$changed } {
      foreach iterm [$net getITerms] {
        if { [dict exists $moved [[$iterm getInst] getName]] } {
          set changed 1
          break
        }
      }
    }
    if { $changed && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  # The resizer already took the wires off the nets it changed
  set unwired 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unwired
    }
  }
  puts "eco: [dict size $moved] instances new, resized or moved; $touched more nets lose their wires; $unwired nets to route"
  # ECO_ALLOW_CONGESTION=1 (the top's port hold steps): the input ports' hold buffers left the
  # incremental global route congested at the spine's foot (GRT-0116); the report names the
  # places, and the detailed route settles them or fails
  set congestion_report $build/reports/congestion_eco_${step}_$one_corner.rpt
  if { [env_or ECO_ALLOW_CONGESTION 0] } {
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  } else {
    global_route -end_incremental -congestion_report_file $congestion_report
  }
  # Every net without wires needs guides for the route step
  set unguided 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
         && [llength [$net getGuides]] == 0 } {
      incr unguided
    }
  }
  puts "eco: $unguided nets to route have no guides"
  if { $unguided > 0 } {
    error "eco: $unguided nets without wires have no guides for the route step"
  }
  # Every net on global route estimates now, which read somewhat worse than extraction
  estimate_parasitics -global_routing
  report_slack "eco at global route"
  write_db $db_out
} elseif { $step eq "clock" } {
  # Long clock wires to a few far sinks (the lockup latches on the root's wire buffer, the
  # result registers at the ends of their gate's branches): each driver whose sinks are over
  # the limit gets one buffer at their centroid, which drives them alone.
  # Extracted parasitics of the routed database, which the repair step wrote; the repair
  # touched no clock net
  global_route -start_incremental
  eco_parasitics ""
  set limit [env_or ECO_CLOCK_SLEW_PS 55]
  source $flow_dir/common/clock_slew.tcl
  set new_buffers [fix_clock_slew $limit clkbuf_eco]

  # Legalize the new buffers alone; their nets and the drivers' nets lose their wires
  legalize_only $new_buffers
  foreach name $new_buffers {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # A fresh session routes every net globally again, over the detailed wires, and reads
  # congestion that the detailed router doesn't meet; only the clock nets take these guides.
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_clock.rpt
  estimate_parasitics -global_routing
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  set slow_left [lsort -real -decreasing -index 1 [lmap pin [all_registers -clock_pins] {
    list [get_full_name $pin] [get_property $pin slew_max] }]]
  foreach item [lrange $slow_left 0 4] {
    puts [format "eco clock: slew %.1f ps at %s" [lindex $item 1] [lindex $item 0]]
  }
  puts [format "eco clock: %d buffers added or resized, worst clock-pin slew now %.1f ps (typical, extracted and global route)" \
    [llength $new_buffers] $worst]
  write_db $db_out
} else {
  # The nets without wires follow the incremental global route's guides; every other net
  # keeps its wires. DRT-1231 (a pin without access point) on an untouched net is mended by
  # taking that net's wires off too and running the step again.
  # The nets of the pins named in ECO_UNWIRE_PINS (instance/pin) lose their wires too: the
  # fourth round's route stopped in its third pass with DRT-1231 (a pin without access point)
  # on u_merge.stage2_records[3]$_DFF_P_/SE, then with that net unwired on
  # u_merge.stage5_records[46]$_DFF_P_/SI, both on nets that it had kept, on flip-flops with no
  # new, moved or resized cell within 3 um. Its pin access had scanned every cell (212,023
  # pins, as in a full route), so why these two pins had no access point is not known.
  # Split at white space, not read as a Tcl list, which would drop the names' backslashes
  foreach name [regexp -all -inline {\S+} [env_or ECO_UNWIRE_PINS ""]] {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco route: no connected pin $name (ECO_UNWIRE_PINS)"
    }
    set net [$iterm getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      puts "eco route: wires taken off [$net getName] ($name)"
    }
  }
  set unwired 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unwired
    }
  }
  puts "eco route: $unwired nets to route"
  # Kept wires failed while the ECO steps extracted parasitics in their own sessions: on
  # part_eco_4 the route read 767,212 violations at three tenths of its first pass and
  # 2,005,414 at its end, then crashed (checkConnectivity break), guides given back or not.
  # extract_parasitics encodes every wire anew, and the steps wrote their databases after it.
  # On part_eco_5's routed database as routed, with 19 nets' wires taken off and every other
  # net's wires and guides kept, the first pass ended at 565 (runs/part_eco_5.rst). So the
  # steps now read parasitics extracted in a session of their own (ECO_SPEF).
  # ECO_ROUTE_ALL=1 takes every signal net's wires off and routes along the guides.
  if { [env_or ECO_ROUTE_ALL 1] } {
    set destroyed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco route: wires taken off $destroyed more nets; every signal net is routed again"
  } else {
    # Every net keeps its guides, so that a kept net that the router takes up has a way to go
    puts "eco route: every other net keeps its wires and guides"
  }
  detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  write_db $db_out
}
