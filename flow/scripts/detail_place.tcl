# ==============================================================================
# detail_place.tcl     Electrical repair and legal placement
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

repair_design

# repair_design can leave a buf_1 on a long net of high fanout (245 fF on the
# top's head_floor_valid, 1.5 ns of slew). Setup repair sizes such drivers up
# now, so that the placed figure is not a full nanosecond pessimistic.
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros
check_constraints

estimate_parasitics -placement
report_stage_timing placement
report_design_area

write_db $::env(STAGE_OUT)
