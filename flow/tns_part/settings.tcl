# Partition floorplan and placement targets, read by the flow and by scripts/check_floorplan.py

# outline
set utilization 0.50
set aspect 1.5
set growth_allowance 0.15
set core_margin 1.08

# macro columns, west to east: port strip, A, street 1, B, channel, C, street 2, D
set column_pitch_bank 43.2
set column_pitch_retained 86.4
set street_weights {20 30 25}
set channel 4.32
set channel_max 12.0
set band_min 20.0
set macro_halo 2.0
set column_orientations {MY R0 MY R0}

# pins and layers
set pin_layers {M4 M6}
set pin_edge west
set max_layer M6
set m6_free_share 3

# placement
set remove_synthesis_buffers 1
set place_density 0.60
set place_repair_timing 1

# scan
set scan_chains 4
set scan_chain_max 2000
set scan_balance 0.05
