part_synth_2: the partition's RTL after the merge and count-gate changes
========================================================================

``part_route_2``'s sign-off report traced its setup misses at the slow corner to two path
families of the logic: the count gates' enables (read pointer, 256-way fill-count read, append
decision, clock-gate enable: -313.6 ps) and the merge stages (stage 5 to stage 6, two
compare-exchange layers, -315 ps at global route). The RTL changed in three places:

- the merge network computes the two layers of each stage at one compare depth (all six
  comparisons of a group of four records at once, each output a 4:1 selection), proved equal to
  the old network by ``scripts/merge_equiv.sh``;
- the fill-count write waits a cycle in a register and is forwarded to its readers, so the
  count gates take their enables from a register, proved equal at the ports by
  ``scripts/counts_equiv.sh``;
- the input strobes leave reset with the pin, so an entry in the first cycle after reset is kept
  (found by the bench's ``reset_first_cycle``).

Synthesis (the flow's, slow corner, run ``run2`` build folder):

================================ =========== ===========
Figure                           part_synth_1 part_synth_2
================================ =========== ===========
Cells                            51,570      59,605
Flip-flops                       7,128       7,180
Clock gates                      n/a         49
Buffers                          5,301       7,244
Cell area (um2)                  6,218       6,890
SLVT share                       31.4%       30.4%
================================ =========== ===========

Merge stage slack at the slow corner on the synthesized netlist with ideal clocks and no
parasitics (``scripts/merge_stage_timing.tcl``) went from +208 to +218 ps to +358 to +391 ps,
and the logic levels of the worst stage from 23 to 21. The count-gate enables now start at the
write register. The 52 new flip-flops give chains of 1,795; the partition holds 7,180 of its
8,000. The larger cell area would need a 39,375 um2 die at 50%, over the specification's
39,000, so the floorplan now caps the die there (161.6 x 241.1 um, 50.9% planned).

The bench passes every run on this RTL (``signoff run ... --only lock,design,bench``: 15 of 15).
