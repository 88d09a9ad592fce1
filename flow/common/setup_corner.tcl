# Setup repair with one corner loaded (SETUP_CORNER), the port delays counted from that
# corner's mean arrival. In a session with both corners, one plain number serves both, so at
# the fast corner every input looked 320 ps late at the top (top_place_4) and repair spent its
# moves there. Reads DB_IN, writes DB_OUT; placement parasitics. The two-corner repair that
# comes before it (flow/common/repair.tcl) leaves setup to this stage where
# setup_repair_moves is 0.
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set corner $::env(SETUP_CORNER)
set db_in $::env(DB_IN)
set parasitics placement
source $::env(PROJECT)/flow/common/corner_session.tcl

report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_last_gasp -repair_tns $setup_repair_tns -max_iterations $setup_corner_moves
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
write_db $::env(DB_OUT)
