# Pins on the west edge only, on M4 and M6
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude right:*
