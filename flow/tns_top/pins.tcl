# Rows and TAP in at the south edge, results out at the north edge, clk fixed on the spine's centre line
set_io_pin_constraint -region bottom:* -pin_names [get_ports {in_* rst_n tck tms tdi tdo trst_n scan_* test_mode}]
set_io_pin_constraint -region top:* -pin_names [get_ports {out_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:*
