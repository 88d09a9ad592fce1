# Swap every plain flip-flop for its scan twin of the same drive and Vt
# The twins have QN only, like DFFHQN, so the logic is unchanged. SE joins scan_en now;
# SI stays open until the chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQx4_} $master_name] || [regexp {^DFFLQx4_} $master_name] } {
    error "[$inst getName] is $master_name, which has no scan twin"
  }
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped"
