# Hold at the ports, one corner a session (HOLD_CORNER), with the port delays counted from
# that corner's mean arrival: one plain number cannot serve two corners there. Reads DB_IN,
# writes DB_OUT; the fast corner's session comes first. HOLD_SCOPE=ports keeps the repair to
# the paths from the inputs (flow/common/corner_session.tcl).
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set corner $::env(HOLD_CORNER)
set db_in $::env(DB_IN)
set parasitics placement
source $::env(PROJECT)/flow/common/corner_session.tcl

report_worst_slack -min -digits 1
hold_scope
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(DB_OUT)
