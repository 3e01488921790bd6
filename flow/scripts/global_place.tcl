# ==============================================================================
# global_place.tcl     Timing-driven global placement
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven

estimate_parasitics -placement
report_stage_timing "global placement"

write_db $::env(STAGE_OUT)
