# ==============================================================================
# clock_sinks.tcl      Late receive registers moved to nearby leaf nets
# ==============================================================================

# The routed rounds' clock slew repair (repair_slow_clock_leaves) puts one
# leaf buffer at the middle of the slow sinks of a net. In run lane_outline
# three registers of the free receive tree shared such a net although they lie
# up to 1,000 um apart (u_rx.u_align.data_q[14] and previous_q[0] near the
# south-west corner, u_rx_bridge.req_sync near the north-east), so that two
# rounds strung two buf_8 between them. The last net kept 170.62 ps of slew at
# the typical corner against 150 ps, and the three sinks arrived 0.55 ns after
# the tree's other 44 registers (3.52 against 2.72 to 2.97 ns, slow), which
# broke the rx_clk port skew limit by 0.16 ns.
#
# This round takes every register of the tree (below ECO_SINK_NET) that
# arrives more than ECO_SINK_LATE after the tree's median, and hangs it on the
# leaf net of the same tree whose nearest register is closest to it, among
# the nets that drive fewer than ECO_SINK_FANOUT pins and whose registers
# arrive no later than the median plus ECO_SINK_WINDOW. Where that net's
# driver lies more than ECO_SINK_REACH from the register, the register and the
# net's registers within half that distance get a leaf buffer of their own
# (CLOCK_LEAF_BUFFER) beside them. Buffers left without loads are removed,
# and only the touched nets are routed again.

set ::stage_corners {slow fast typ}
set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $::stage_corners {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_tree_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Nets of the tree below a net, through buffers only
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_buffer $inst]} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival {iterm} {
  set value [get_property [pin_of $iterm] arrival_max_rise]
  if {$value eq ""} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return $value
}

set root [$block findNet $::env(ECO_SINK_NET)]
if {$root eq "NULL"} {
  error "no net $::env(ECO_SINK_NET)"
}
set nets [tree_nets $root]

# Arrivals at the slow corner, from the routed extraction
set arrivals [dict create]
foreach net $nets {
  foreach iterm [register_sinks $net] {
    dict set arrivals $iterm [arrival $iterm]
  }
}
set sorted [lsort -real [dict values $arrivals]]
if {[llength $sorted] < 8} {
  error "only [llength $sorted] registers below $::env(ECO_SINK_NET)"
}
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set late_limit   [expr {$median + $::env(ECO_SINK_LATE)}]
set window_limit [expr {$median + $::env(ECO_SINK_WINDOW)}]
puts [format "tree %s: %d nets, %d registers, %.3f to %.3f ns, median %.3f" \
  $::env(ECO_SINK_NET) [llength $nets] [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median]

# Candidate leaf nets
set candidates {}
foreach net $nets {
  set sinks [register_sinks $net]
  if {![llength $sinks]} continue
  set latest [tcl::mathfunc::max {*}[lmap iterm $sinks {dict get $arrivals $iterm}]]
  if {$latest > $window_limit} continue
  lappend candidates $net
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
set moved 0
set moved_pins {}
dict for {iterm value} $arrivals {
  if {$value <= $late_limit} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {$net eq [$iterm getNet]} continue
    if {[llength [$net getITerms]] - 1 >= $::env(ECO_SINK_FANOUT)} continue
    foreach other [register_sinks $net] {
      lassign [[$other getInst] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net for [$inst getName]"
  }
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  dict set touched [$best getName] $best
  $iterm disconnect
  $iterm connect $best
  incr moved
  lappend moved_pins [pin_of $iterm]
  puts [format "moved %s (%.3f ns) from %s to %s, %.1f um from its nearest register" \
    [$inst getName] $value [$old getName] [$best getName] [ord::dbu_to_microns $best_distance]]

  # A net whose driver lies far from the register gets a leaf buffer beside
  # it for the registers around it. In the first build of this round
  # u_rx_bridge.req_sync joined a buf_16's net whose registers lie 790 um
  # from it, and the rerouted net then reached them at 161 ps of slew
  # (typical) against 150 ps.
  set driver [[$best getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set reach [ord::microns_to_dbu $::env(ECO_SINK_REACH)]
  if {abs($dx - $x) + abs($dy - $y) > $reach} {
    set pins {}
    set xs {}
    set ys {}
    foreach other [register_sinks $best] {
      lassign [[$other getInst] getLocation] ox oy
      if {abs($ox - $x) + abs($oy - $y) > $reach / 2} continue
      lappend pins [pin_of $other]
      lappend xs $ox
      lappend ys $oy
    }
    set bx [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set by [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $pins -location [list $bx $by] \
      -buffer_name sink_leaf -net_name sink_leaf_clock
    set leaf [$iterm getNet]
    $leaf setSigType CLOCK
    dict set touched [$leaf getName] $leaf
    puts [format "leaf buffer for %d registers at %.1f %.1f, %.0f um from %s" [llength $pins] $bx $by \
      [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]] [$driver getName]]
  }
}
if {!$moved} {
  error "no register of $::env(ECO_SINK_NET) arrives after [format %.3f $late_limit] ns"
}

# Buffers left without loads, up the chain
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net [dict values $touched] {
    if {[catch {$net getName}]} continue
    if {[llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal] || ![is_tree_buffer [$driver getInst]]} continue
    set inst  [$driver getInst]
    set input [[$inst findITerm A] getNet]
    dict unset touched [$net getName]
    puts "removed [$inst getName] ([[$inst getMaster] getName]) and net [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set touched [$input getName] $input
    incr removed
    set again 1
  }
}
puts "registers moved: $moved, buffers removed: $removed"

# Only the new leaf buffers move
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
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
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) *decap*]
filler_placement $fillers
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [dict size $touched]"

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
foreach corner $::stage_corners {
  read_spef -corner $corner ${stem}_$corner.spef
}

# The tree's registers again, and the slew at the moved registers
set values {}
foreach net [tree_nets $root] {
  foreach iterm [register_sinks $net] {
    lappend values [arrival $iterm]
  }
}
set values [lsort -real $values]
puts [format "tree %s after the moves: %d registers, %.3f to %.3f ns (slow)" \
  $::env(ECO_SINK_NET) [llength $values] [lindex $values 0] [lindex $values end]]
foreach pin $moved_pins {
  report_slews $pin
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
