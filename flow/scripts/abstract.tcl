# ==============================================================================
# abstract.tcl         Abstract and timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Trial clock tree, not saved. Without it the model carries the unbuffered
# clock nets' delay as the partition's insertion (27 ns on core_clk). The
# kit's fanout limit of 8 binds the leaves.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

set folder [file dirname $::env(STAGE_OUT)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $folder/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
}
