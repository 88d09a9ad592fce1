# Bad input for flow/common/views_check.tcl: each level's slow model timed at the fast corner
# and its fast model at the slow corner, with the reports kept apart from the set's.
# make -f tests/cases/handoff_swapped_corners.mk -f Makefile handoff-views
VIEWS_MODEL_slow := fast
VIEWS_MODEL_fast := slow
HANDOFF_CHECKS := build/checks/handoff_swapped
