# Partition abstract with its M6 shapes as drawn, so that the top sees the free M6 tracks;
# every other layer is obstructed over the whole block
proc write_partition_abstract { out } {
  write_abstract_lef -bloat_occupied_layers $out.bloated
  write_abstract_lef $out.plain
  puts [exec python3 $::env(PROJECT)/flow/common/abstract_m6.py $out.bloated $out.plain $out]
  file delete $out.bloated $out.plain
}
