# ==============================================================================
# cts.tcl              Clock trees and setup repair
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, and it binds the clock nets too. Leaves
# are clustered by 8 and the trunk gets a buffer every CTS_BUF_DISTANCE. Each
# clock gate and the receive clock mux start a tree of their own below them.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# Port budgets count from the built tree's mean arrival, so the constraints are
# read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing "clock tree, before repair"

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set violations [sta::max_fanout_violation_count]
if {$violations} {
  report_check_types -max_fanout -violators
  error "$violations nets drive more than the kit's fanout limit"
}

report_stage_timing "clock tree"
report_clock_latency -digits 3
report_design_area

write_db $::env(STAGE_OUT)
