# Supply-grid trial on a finished level (LEVEL tns_part or tns_top): the grid is ripped up and
# made again from the level's pdn.tcl with settings overridden by TRIAL_SET ("name value ..."),
# and the database written to TRIAL_DB for sign-off's power and ir checks (signoff run
# signoff/LEVEL.toml -D build=FOLDER --only power,ir). Signal wires stay as routed, so new
# straps may overlap them: the trial database serves the drop alone, never the layout.
# Usage: LEVEL=tns_part DB=build/tns_part/6_final.odb TRIAL_DB=... TRIAL_SET="m5_strap_pitch 2.7" \
#          openroad -no_init -exit scripts/pdn_trial.tcl
set flow_dir $::env(PROJECT)/flow
foreach name {LEVEL DB TRIAL_DB TRIAL_SET} {
  if { ![info exists ::env($name)] } {
    error "pdn_trial: $name is not set"
  }
}
source $flow_dir/common/libraries.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
read_db $::env(DB)
foreach {name value} $::env(TRIAL_SET) {
  if { ![info exists $name] } {
    error "pdn_trial: $name is no setting of $::env(LEVEL)"
  }
  set $name $value
  puts "pdn_trial: $name $value"
}
pdngen -ripup
source $flow_dir/$::env(LEVEL)/pdn.tcl
pdngen
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set count 0
  foreach wire [[$block findNet $net] getSWires] {
    incr count [llength [$wire getWires]]
  }
  puts "pdn_trial: $net special shapes $count"
}
write_db $::env(TRIAL_DB)
