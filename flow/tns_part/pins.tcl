# Pins on the west edge only, on M4 and M6, in groups that face the node across the spine:
# scan inputs at the south end, then requests, clock and reset, results, BIST and the scan
# outputs at the north end. Each bus keeps its bit order.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set edge_height [expr { [[$block getDieArea] dy] / double($dbu) }]

proc edge_band { from to } {
  return [format "left:%.3f-%.3f" [expr { $from * $::edge_height }] [expr { $to * $::edge_height }]]
}

set pin_groups {
  {0.04 0.12 {scan_en test_mode scan_in*}}
  {0.14 0.46 {req_valid req_kind req_slot* req_key* req_id* req_n* req_descending req_credit}}
  {0.47 0.53 {clk rst_n}}
  {0.54 0.86 {res_valid res_slot* res_rank* res_key* res_id* res_last res_flush_done res_credit}}
  {0.88 0.96 {bist_start bist_done bist_fail* scan_out*}}
}
# The database keeps the floorplan's constraints and groups, which placement must not add twice
if { [llength [$block getBTermGroups]] == 0 } {
  foreach group $pin_groups {
    lassign $group from to names
    set ports {}
    foreach name $names {
      set bits [lmap port [get_ports $name] { get_name $port }]
      lappend ports {*}[lsort -dictionary $bits]
    }
    set_io_pin_constraint -region [edge_band $from $to] -pin_names [get_ports $ports] -group -order
  }
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude right:*
