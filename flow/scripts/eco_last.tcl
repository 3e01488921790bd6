# ==============================================================================
# eco_last.tcl         Last routed ECO on the final extraction
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl
source $::env(ROOT)/flow/scripts/electrical.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Routed slew and load misses. A level that sets ECO_SLEW_LIMIT takes every
# net over it as a miss: in the partition a data net taken round the payload
# bank (_08404_, 2.386 ns at the slow corner) came out of this stage's routing
# at 2.542 ns against the kit's 2.507 ns, without any edit of its own, since
# the router moved it with its neighbours. The design-wide limit is then
# raised above the kit's, which leaves the kit's limits in force.
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}
puts "buffers on routed slew and load misses: [buffer_routed_violators $::env(REPAIR_BUFFER)]"
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set_max_transition 100 [current_design]
}

# Setup by resizing alone
#
# Buffers that a repair adds are timed by wire load until the next
# extraction, which put some of the partition's gate enables 0.3 ns later
# than the routed rounds saw. Here only cells are resized, which the loaded
# extraction times in full. A level that sets ECO_SETUP_MARGIN gets it.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
}

# A level's own edits of the round
set edits $::env(ROOT)/flow/$::env(LEVEL)/eco_last_edits.tcl
if {[file exists $edits]} {
  source $edits
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose

set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) *decap*]
filler_placement $fillers
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "changed cells: [llength $changed], nets rerouted: [dict size $nets]"

# A level's edits may guide the rerouted nets
if {[llength [info procs guide_changed_nets]]} {
  guide_changed_nets $nets
}

set markers $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt
set route_args [list -output_drc $markers -output_maze $::env(REPORT_DIR)/$::env(STAGE)_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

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

if {![design_is_routed]} {
  error "nets are left unrouted"
}
set channel [open $markers]
set count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations left: $count (markers: $markers)"
if {$count} {
  error "$count router violations left"
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_supplies
report_design_area
write_db $::env(STAGE_OUT)

set stem [file rootname $::env(STAGE_OUT)]
foreach corner {slow fast typ} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale $::env(RC_SCALE_[string toupper $corner])
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef ${stem}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
