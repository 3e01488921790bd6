# ==============================================================================
# ring_delay.tcl       The partition's ring delay mirrored on the top's ring sinks
# ==============================================================================

# The top's trees are built against the partition's tree view, written after
# the partition's routed slow round. The partition's shift round then puts a
# chain of RING_DELAY_MAX_BUFFERS RING_DELAY_BUF between its ring_clk pin and
# its ring tree (16 sg13g2_buf_4, eco_edits.tcl), so that its ring registers
# arrive with its other trees in shift mode. The final view carries that
# delay: its ring outputs leave 2.19 ns later than in the tree view (slow),
# and its ring inputs want 2.0 ns more hold. Timed with the final views, the
# routed top of run top_outline missed hold at the partitions' ring inputs
# by up to 0.953 ns, and its ring registers arrived 2.4 ns before the
# partitions' ones.
#
# This round puts the same chain, the same cell the same number of times,
# ahead of every part of the top's ring tree that reaches no partition: the
# top's ring registers then move with the partitions' ones at every corner,
# as they were balanced against the tree view. Only new cells are placed, and
# only the touched nets are routed again.

set ::stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $::stage_corners {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}
report_worst_slack -min -digits 3

# The partition's own chain, counted in its final netlist
set netlist $::env(LANE_NETLIST)
set channel [open $netlist]
set count [regexp -all -line "^\\s*$::env(RING_DELAY_BUF)\\s+ring_delay\\S*\\s" [read $channel]]
close $channel
if {$count < 1} {
  error "no $::env(RING_DELAY_BUF) ring_delay cells in $netlist"
}
puts "partition ring delay: $count $::env(RING_DELAY_BUF)"

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a clock net reaches a hardened block's pin
proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[[$inst getMaster] isSequential]} continue
    set output [output_of $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_block [$output getNet]]} {
      return 1
    }
  }
  return 0
}

# Load pin groups that get a chain: below a net that reaches a block, each
# buffer whose subtree reaches none, and the registers on the net as one group
proc chain_groups {net} {
  set groups {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend registers $iterm
      continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[reaches_block [$output getNet]]} {
      lappend groups {*}[chain_groups [$output getNet]]
    } else {
      lappend groups [list $iterm]
    }
  }
  if {[llength $registers]} {
    lappend groups $registers
  }
  return $groups
}

# Below the ring clock mux
set mux [$block findInst $::env(RING_CLOCK_MUX)]
if {$mux eq "NULL"} {
  error "no instance $::env(RING_CLOCK_MUX)"
}
set root [[output_of $mux] getNet]
if {![reaches_block $root]} {
  error "the ring tree below $::env(RING_CLOCK_MUX) reaches no partition"
}
set groups [chain_groups $root]
if {![llength $groups]} {
  error "no ring sinks of the top's own below $::env(RING_CLOCK_MUX)"
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

set touched [dict create]
set inserted 0
foreach group $groups {
  set first [lindex $group 0]
  set source [$first getNet]
  dict set touched [$source getName] $source
  set names [lmap iterm $group {[$iterm getInst] getName}]
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set from [get_property [pin_of $first] arrival_max_rise]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set pins [lmap iterm $group {pin_of $iterm}]
    insert_buffer -buffer_cell $::env(RING_DELAY_BUF) -load_pins $pins -location [list $x $y] \
      -buffer_name top_ring_delay -net_name top_ring_delay_clock
    set net [$first getNet]
    $net setSigType CLOCK
    dict set touched [$net getName] $net
    incr inserted
  }
  puts [format "chain ahead of %d pins (%s ...) at %.1f %.1f, arrival %.3f ns before" \
    [llength $group] [lindex $names 0] $x $y $from]
}
puts "ring delay chains: [llength $groups], buffers: $inserted"

set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $before $name]
  }
}
check_placement -verbose

set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) *decap*]
filler_placement $fillers
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "new cells: [llength $changed], nets rerouted: [dict size $touched]"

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
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations left: $violations (markers: $markers)"
if {$violations} {
  error "$violations router violations left"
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
foreach corner $::stage_corners {
  read_spef -corner $corner ${stem}_$corner.spef
}
foreach group $groups {
  set pin [pin_of [lindex $group 0]]
  puts [format "after: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
