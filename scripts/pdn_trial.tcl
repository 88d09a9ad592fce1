# Supply-grid trial on the finished top: the top's grid is ripped up and made again with other
# M7 straps (TRIAL_M7_WIDTH and TRIAL_M7_PITCH, um), and the database written to TRIAL_DB for
# sign-off's power and ir checks (signoff run signoff/tns_top.toml -D build=FOLDER --only
# power,ir). Signal wires stay as routed, so new straps may overlap them: the trial database
# serves the drop alone, never the layout.
# Usage: DB=build/tns_top/6_final.odb TRIAL_DB=... TRIAL_M7_WIDTH=0.544 TRIAL_M7_PITCH=5.4 \
#          openroad -no_init -exit scripts/pdn_trial.tcl
set flow_dir $::env(PROJECT)/flow
foreach name {DB TRIAL_DB TRIAL_M7_WIDTH TRIAL_M7_PITCH} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "pdn_trial: $name is not set"
  }
}
source $flow_dir/common/libraries.tcl
source $flow_dir/tns_top/settings.tcl
read_db $::env(DB)
set m7_strap_width $::env(TRIAL_M7_WIDTH)
set m7_strap_pitch $::env(TRIAL_M7_PITCH)
pdngen -ripup
source $flow_dir/tns_top/pdn.tcl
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
