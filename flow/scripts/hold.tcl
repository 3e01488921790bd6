# ==============================================================================
# hold.tcl             Hold repair at one corner
# ==============================================================================

# The corner is the last word of the stage's name. With both corners in one
# session, a generated or gated clock can carry the slow latency into the fast
# corner, and the repair then chases misses that sign-off does not see.
set ::stage_corners [list [lindex [split $::env(STAGE) _] end]]
set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

keep_port_nets
repair_timing -hold -hold_margin $::hold_margin -skip_pin_swap
detailed_placement
check_placement -verbose

# At the slow corner setup is repaired again, since the fast pass could not
# see what its hold buffers cost there.
if {$::stage_corners eq "slow" && $::stage_mode eq "func"} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_design_area

keep_port_nets 0
write_db $::env(STAGE_OUT)
