# ==============================================================================
# eco.tcl              Hold and slew repair on the routed database
# ==============================================================================

# The corner is the last word of the stage's name, one corner a session as in
# hold.tcl.
set ::stage_corners [list [lindex [split $::env(STAGE) _] end]]
set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

set corner $::stage_corners
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The previous stage's extraction. Extracting here would drop the router's
# patches, and the router then stops on the wires it reads back (DRT-1010).
read_spef [file rootname $::env(STAGE_IN)]_$corner.spef
report_stage_timing "routed, before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers

# Placed cells are locked, so that legalization moves only new and resized ones
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# A level's own edits of the round come ahead of the repairs
set ::trimmed_nets {}
set edits $::env(ROOT)/flow/$::env(LEVEL)/eco_edits.tcl
if {[file exists $edits]} {
  source $edits
}

# repair_design leaves nets under case analysis alone, and scan_mode reaches
# every clock gate's SCE pin (3.1 ns of slew after routing). Its case analysis
# is lifted for the repair and the constraints read again after it.
set held [get_ports -quiet scan_mode]
if {[llength $held]} {
  unset_case_analysis $held
}
repair_design {*}$::repair_margins
read_sdc $::env(SDC_FILE)

source $::env(ROOT)/flow/scripts/electrical.tcl
puts "buffers on routed slew and load misses: [buffer_routed_violators $::env(REPAIR_BUFFER)]"
puts "clock leaf buffers for slew: [repair_slow_clock_leaves $::env(CLOCK_LEAF_BUFFER) $::env(CLOCK_SLEW_[string toupper $corner])]"

keep_port_nets
repair_timing -hold -hold_margin $::hold_margin -skip_pin_swap
# The repair times its new buffers' nets by wire load until the next
# extraction, which put the payload gate copies' enable 0.32 ns later than
# the repair saw. The slow round repairs to ROUTED_SETUP_MARGIN for that.
if {$corner eq "slow" && $::stage_mode eq "func"} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTED_SETUP_MARGIN)
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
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
foreach net $::trimmed_nets {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "changed cells: [llength $changed], nets rerouted: [dict size $nets]"

# A round that changed nothing keeps its wires. The incremental global route
# can still take the wires off nets that a repair tried and undid (149 in the
# partition's last fast round, which changed no cell), so those are routed.
set markers $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt
set route_args [list -output_drc $markers -output_maze $::env(REPORT_DIR)/$::env(STAGE)_maze.log \
  -drc_report_iter_step 10 -verbose 1]
if {[dict size $nets] || ![design_is_routed]} {
  detailed_route {*}$route_args
} else {
  close [open $markers w]
}

# Each round of diodes needs another detailed route. The fillers make way
# for the diodes and are placed again after them. Port nets are free again
# for the diodes (scan_mode's first partition build broke the antenna rule
# and stopped on ODB-0373).
keep_port_nets 0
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

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_supplies
report_design_area

# The database is written ahead of extraction, which drops the router's
# patches. Each corner's parasitics go to the next stage.
write_db $::env(STAGE_OUT)

set stem [file rootname $::env(STAGE_OUT)]
foreach extracted {slow fast typ} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale $::env(RC_SCALE_[string toupper $extracted])
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef ${stem}_$extracted.spef
  if {![file exists ${stem}_$extracted.spef]} {
    error "no parasitics were extracted for the $extracted corner"
  }
}

read_spef ${stem}_$corner.spef
report_stage_timing "routed, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
