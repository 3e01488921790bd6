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

# The SDC leaves the ports' driving cell out for a view, since
# write_timing_model would add its delay to every arc of the clock port.
set ::clock_tree_built 1
set ::timing_view 1
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)

# Routed stages bring their own extraction
set spef [file rootname $::env(STAGE_IN)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_clock_latency

set folder [file dirname $::env(STAGE_OUT)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $folder/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
}
