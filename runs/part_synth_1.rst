part_synth_1: first synthesis of the partition
==============================================

The partition was synthesized at full size with ``NETWORK_WIDTH`` = 8 for the slow corner (the
flow's Yosys step, no adder map, ``-noabc`` ahead of the final mapping). Four variants were
compared at synthesis only.

========================== ======= ====== ======== ========== ====== ====== ======
Variant                    Cells   Flops  Buffers  Area (um2) LVT %  RVT %  SLVT %
========================== ======= ====== ======== ========== ====== ====== ======
LVT RVT SLVT, flat         51,570  7,128  5,301    6,218      19.9   48.7   31.4
RVT LVT SLVT, flat         51,605  7,128  5,336    6,210      6.2    62.3   31.5
LVT RVT SLVT, ABC_AREA = 1 58,142  7,128  3,473    6,456      14.1   64.6   21.3
LVT RVT SLVT, hierarchical 54,525  7,128  6,937    6,314      20.3   35.8   43.9
========================== ======= ====== ======== ========== ====== ====== ======

We kept the first. The hierarchical netlist broke the 35% SLVT share and had more cells, and
ABC_AREA gave 13% more cells.

The cell count is about twice the plan's 25,000, while the area (6,218 um2) is close to the
planned 5,000 um2 of cells. ASAP7 cells are small, and the 65-bit compare-exchanges and the
256-entry count arrays map to many of them. The count stays within the sign-off size bar (1.5
times the 50,000 of the limits, buffers aside).

``NETWORK_WIDTH`` stays at 8. A partition sustains W rows in W + 1 cycles, so 7 gives 875 and 4
gives 800 rows per thousand cycles, both under the 888 limit. A smaller width would bring the cell
count nearer 25,000 only by missing the throughput limit.

The 7,128 flip-flops fit four chains of 1,782. The count arrays take 2,048 of them and the merge
pipeline (M1 to M7) 4,261.
