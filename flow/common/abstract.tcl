# Partition abstract with its M6 shapes as drawn, so that the top sees the free M6 tracks;
# every other layer is obstructed over the whole block
proc write_partition_abstract { out } {
  write_abstract_lef -bloat_occupied_layers $out.bloated
  # Without a bloat factor of 0 the writer merges neighbouring wires into solid blocks,
  # which covered the free tracks over dense M6 wiring (6.6% free where 36.0% are)
  write_abstract_lef -bloat_factor 0 $out.plain
  puts [exec python3 $::env(PROJECT)/flow/common/abstract_m6.py $out.bloated $out.plain $out]
  file delete $out.bloated $out.plain
}
