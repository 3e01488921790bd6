# ==============================================================================
# global_route.tcl     Global routing and antenna repair
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Overflow stops the stage, since global_route then raises an error.
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing "global route, before repair"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew and capacitance are repaired on the routed estimate. Setup repair runs
# only on what is still failing.
global_route -start_incremental
repair_design {*}$::repair_margins
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_repair_congestion.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/$::env(STAGE)_antennas.rpt

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_supplies

estimate_parasitics -global_routing
report_stage_timing "global route"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_OUT)
