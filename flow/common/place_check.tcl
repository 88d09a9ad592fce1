# Placed database against its constraints, macros and supplies; exits 1 on any finding
# Reads DB, SDC_FILE and BUILD_DIR from the environment. The make rule also fails on any
# STA warning that a constraint matched nothing, since read_sdc only warns.
set build $::env(BUILD_DIR)
set flow_dir $::env(PROJECT)/flow
source $flow_dir/common/libraries.tcl

read_db $::env(DB)
source $flow_dir/common/design_setup.tcl
read_sdc $::env(SDC_FILE)

set findings 0

# Unconstrained endpoints and unclocked registers; check_setup returns 1 when clean
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
if { !$setup_clean } {
  puts "place_check: check_setup reported findings"
  incr findings
}

# Macros: placed, fixed, inside the core and on the manufacturing grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    puts "place_check: macro $name is [$inst getPlacementStatus], not fixed"
    incr findings
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "place_check: macro $name lies outside the core"
    incr findings
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "place_check: macro $name is off the manufacturing grid"
    incr findings
  }
}
if { [catch { check_placement -verbose } message] } {
  puts "place_check: check_placement: $message"
  incr findings
}

# Every supply pin on a connected grid
foreach net_name { VDD VSS } {
  if { [catch { check_power_grid -net $net_name } message] } {
    puts "place_check: check_power_grid $net_name: $message"
    incr findings
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      puts "place_check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr findings
    }
  }
}

if { $findings > 0 } {
  puts "place_check: FAIL, $findings findings"
  exit 1
}
puts "place_check: PASS"
