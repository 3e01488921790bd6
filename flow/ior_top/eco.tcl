# ==============================================================================
# eco.tcl              Top hold and slew repair on the routed database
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

# Crossing repeaters may carry a do-not-touch mark from global routing, and
# hold repair on a port net whose only load cannot be touched stops with
# RSZ-3009. The marks are cleared, while the crossing nets keep theirs.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match *_repeater* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

global_route -start_incremental

# The first round gives each partition's core_clk pin a driver of its own
# and moves the top's register branches into the partitions' window of core
# sinks, with routed wires and ahead of its hold repair. In run top_close the
# top's registers came 0.24 ns earlier after routing than placement estimated,
# and in this flow the pins that had no pin buffer came 0.45 ns early. The
# figures come from a session of their own at the slow corner. The slow round
# measures the pins again, with their drivers routed, and puts a delay chain
# in front of each driver until the pin meets the latest one. In run
# top_freeze, where one round inserted buffers at the pins themselves, the
# pins ended 0.29 ns apart.
if {$::env(STAGE) in {5_5_eco_fast 5_6_eco_slow}} {
  source $::env(ROOT)/flow/scripts/clock_branches.tcl
  source $::env(ROOT)/flow/ior_top/hierarchy.tcl
  set ::env(SKEW_MEASURE) $::env(REPORT_DIR)/$::env(STAGE)_skew.tcl
  exec openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit \
    $::env(ROOT)/flow/ior_top/skew_measure.tcl >@ stdout 2>@ stderr
  source $::env(SKEW_MEASURE)
  set pin [tcl::mathfunc::max {*}[dict values $arrivals]]

  if {$::env(STAGE) eq "5_5_eco_fast"} {
    puts "partition pin drivers: [isolate_partition_pins $::env(PIN_DRIVER_BUF)]"

    # On the pin's net the scan_clk gate put its own delay after the core
    # tree's, and the receive synchronizers' first stages missed hold by up
    # to 0.060 ns in flat shift-mode timing (run top_pinbuf).
    set gate_nets [move_scan_gates_ahead]
  } else {
    puts "partition pin skew buffers: [delay_partition_pins $arrivals $pin $chain_step \
      $::env(PIN_CHAIN_BUF) $::env(SKEW_MAX_BUFFERS)]"
  }
  puts "branch skew buffers: [delay_top_branches $ranges [expr {$pin + [lindex $window 0]}] \
    [expr {$pin + [lindex $window 1]}] $step $::env(CTS_DELAY_BUF) $::env(SKEW_MAX_BUFFERS)]"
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
if {$corner eq "slow" && $::stage_mode eq "func"} {
  repair_timing -setup -skip_pin_swap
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
if {[info exists gate_nets]} {
  foreach net $gate_nets {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "changed cells: [llength $changed], nets rerouted: [dict size $nets]"

# A rerouted crossing net would take the global router's guides, mostly on
# Metal3, so it gets its Metal5 guides again.
source $::env(ROOT)/flow/ior_top/crossings.tcl
dict for {name net} $nets {
  foreach port $::env(CROSSING_PORTS) {
    if {[string match ${port}_crossing* $name]} {
      guide_on_layer $net $::env(CROSSING_LAYER)
    }
  }
}

# A round that changed nothing keeps its wires.
set markers $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt
set route_args [list -output_drc $markers -output_maze $::env(REPORT_DIR)/$::env(STAGE)_maze.log \
  -drc_report_iter_step 10 -verbose 1]
if {[dict size $nets]} {
  detailed_route {*}$route_args
} else {
  close [open $markers w]
}

# Each round of diodes needs another detailed route. The fillers make way
# for the diodes and are placed again after them.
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
keep_port_nets 0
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
