# Partition floorplan and placement targets, read by the flow and by scripts/check_floorplan.py

# outline
set utilization 0.50
set aspect 1.5
set growth_allowance 0.15
set core_margin 1.08
# the specification's largest die, um2
set die_area_max 39000

# macro columns, west to east: port strip, A, street 1, B, channel, C, street 2, D
set column_pitch_bank 43.2
set column_pitch_retained 86.4
set street_weights {20 30 25}
set channel 4.32
set channel_max 12.0
set band_min 20.0
set macro_halo 2.0
set column_orientations {MY R0 MY R0}

# supply straps; the M6 straps are the partition's supply pins
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_pitch 5.4

# pins and layers
set pin_layers {M4 M6}
set pin_edge west
set max_layer M6
# the partition's own M6 tracks: four of every seven, so that with the M6 straps' spacing
# at least one platform track in three stays free for the top's buses
set m6_track_period 7
set m6_partition_tracks {0 2 4 6}
# Global route's M6 adjustment: the track grid already leaves out the tracks kept for the top,
# and over the macro columns, whose obstructions cover M1 to M4, M6 is the only horizontal layer.
# With 0.25 on top of the grid, global route took clknet_2_3_0_clk (73 um from its driver to
# the leaf buffer across g_bank[6] and g_retained[1]) round the macros' north end, 386 um of
# guides and none on M6, and read the registers' clock spread at 216.7 ps at SS; with 0.0 the
# same database read 181 um, four M6 guides and 112.4 ps (runs/part_fold_4.rst)
set m6_route_adjustment 0.0

# placement
set remove_synthesis_buffers 1
set place_density 0.60
set place_repair_timing 1

# scan
set scan_chains 4
set scan_chain_max 2000
set scan_balance 0.05

# clock tree: gates over gate_split_over registers get a copy for each gate_split_sinks, and
# macro and leaf buffers take a source within clock_source_reach um
set gate_split_over 100
set gate_split_sinks 40
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_source_reach 40

# repair after the tree and after global route: the share of setup misses that repair
# takes on, its moves (each times most of the design again: about 3 s at 60,000 cells, so
# 3,600 endpoints took hours) and the hold margin
set setup_repair_tns 100
set setup_repair_moves 400
set hold_margin 10

# clock-pin slew at typical before routing, under sign-off's 60 ps
set clock_slew_target 50
