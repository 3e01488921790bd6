# ==============================================================================
# global_route.tcl     Top global routing, partition edges, ready crossings
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl
source $::env(ROOT)/flow/ior_top/crossings.tcl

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
# Partition edges
# ------------------------------------------------------------------------------

# The partition's abstract has no antenna values, so the router cannot see the
# gates behind its inputs nor the diffusion behind its outputs. A diode is
# placed beside each partition input that a top wire reaches and beside each
# top gate that a partition output drives.
set diodes [protect_partition_edges $::env(PARTITION_DIODE)]
puts "partition edge diodes: $diodes"

# ------------------------------------------------------------------------------
# Ready crossings
# ------------------------------------------------------------------------------

# Each side's ready runs from its edge pin to its register over repeaters
# about CROSSING_REPEATER_DISTANCE apart. Repair must leave them as placed.
set crossings [lmap net [place_crossing_repeaters $::env(CROSSING_PORTS) $::env(CROSSING_REPEATER) \
  $::env(CROSSING_REPEATER_DISTANCE)] {$net getName}]

global_connect
detailed_placement
check_placement -verbose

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

# Slew and capacitance are repaired on the routed estimate. scan_mode is held
# by case analysis, and repair_design leaves such a net alone, though it
# reaches every clock gate's test enable and both clock muxes across the die.
# It is repaired with the case lifted, and the constraints are then read
# again. Setup is repaired up to a margin, because no later stage repairs it
# and the partitions' outputs into long top nets have little to spare.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design {*}$::repair_margins
read_sdc $::env(SDC_FILE)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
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
# Crossing guides
# ------------------------------------------------------------------------------

# The global router takes Metal3 as readily as Metal5 for a long horizontal
# wire, so each crossing segment gets guides of its own, after antenna repair
# has added its diodes.
foreach name $crossings {
  guide_on_layer [$block findNet $name] $::env(CROSSING_LAYER)
}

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
