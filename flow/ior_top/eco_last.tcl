# ==============================================================================
# eco_last.tcl         Last routed ECO at the top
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

# Routed slew and load misses
puts "buffers on routed slew and load misses: [buffer_routed_violators $::env(REPAIR_BUFFER)]"

# Side port registers
#
# The side inputs are timed from the mean core arrival. Across the hierarchy
# that mean includes the partitions' sinks and lies up to 0.1 ns later than
# the top's view gives, so flat timing found hold misses of up to 0.042 ns at
# these registers (run top_scangate). Each register fed from a side input
# with less than ECO_PORT_HOLD_SLACK of view hold slack at the fast corner
# gets a delay cell at its D pin.
proc buffered_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend pins {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set side_ports {a_ready a_marker a_marker_valid b_ready b_marker b_marker_valid}
set delayed 0
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port ni $side_ports} continue
  foreach iterm [buffered_loads [$bterm getNet]] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set pin [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/D]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $::env(ECO_PORT_HOLD_SLACK)} continue
    set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]

    # A ready crossing's net keeps its do-not-touch mark, lifted for the edit
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -load_pins $pin -location $location \
      -buffer_name port_hold -net_name port_hold_net
    $net setDoNotTouch $held
    puts [format "%s: hold slack %.3f ns" [get_full_name $pin] $slack]
    incr delayed
  }
}
puts "port hold delay cells: $delayed"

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

source $::env(ROOT)/flow/ior_top/crossings.tcl
dict for {name net} $nets {
  foreach port $::env(CROSSING_PORTS) {
    if {[string match ${port}_crossing* $name]} {
      guide_on_layer $net $::env(CROSSING_LAYER)
    }
  }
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
