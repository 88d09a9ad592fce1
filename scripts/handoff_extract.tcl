# Parasitics of a final database at one corner, extracted as sign-off extracts them
# Reads DB, CORNER (slow, typical or fast) and SPEF from the environment.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# ASAP7's rules hold one process corner, so every corner reads model 0
set models {slow 0 typical 0 fast 0}
if { ![dict exists $models $corner] } {
  error "handoff_extract: corner $corner is not one of [dict keys $models]"
}

read_db $::env(DB)

# Sign-off sets the platform's per-cut resistance (set_layer_rc gives kohm) before it extracts,
# so we do too. This RCX leaves the SPEF unchanged by it, and V9, which has no value there,
# carries supply only.
set cuts 0
set channel [open $platform_dir/setRC.tcl]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm] } {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer eq "NULL" } {
      error "handoff_extract: no layer $name in the database"
    }
    $layer setResistance [expr { $kohm * 1000.0 }]
    puts "handoff_extract: $name [format %.1f [expr { $kohm * 1000.0 }]] ohm a cut"
    incr cuts
  }
}
close $channel
if { $cuts == 0 } {
  error "handoff_extract: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index [dict get $models $corner] X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
