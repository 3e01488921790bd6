# ==============================================================================
# detail_route.tcl     Detailed routing and antenna repair
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set markers $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt
set route_args [list -output_drc $markers -output_maze $::env(REPORT_DIR)/$::env(STAGE)_maze.log \
  -drc_report_iter_step 10 -verbose 1]

detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each round of diodes needs another detailed route. The fillers make way
# for the diodes and are placed again after them.
set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) *decap*]
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  set added [repair_antennas]
  filler_placement $fillers
  check_placement -verbose
  if {!$added} break
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/$::env(STAGE)_antennas.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {![design_is_routed]} {
  error "nets are left unrouted"
}

set channel [open $markers]
set count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations left: $count (markers: $markers)"

global_connect
check_supplies
report_design_area

write_db $::env(STAGE_OUT)
