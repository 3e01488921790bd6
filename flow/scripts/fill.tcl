# ==============================================================================
# fill.tcl             Filler cells ahead of detailed routing
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

# Decap cells are left out. Plain fillers placed before detailed routing
# route clean on this kit.
set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) *decap*]
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies
report_design_area

write_db $::env(STAGE_OUT)
