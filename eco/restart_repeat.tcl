# ==============================================================================
# restart_repeat.tcl   Restart repeat ECO on the routed partition
# ==============================================================================

# The patched RTL clears request_pending's repeat term in the cycle that
# completes the restart (restart_done). The register's next state becomes
# its old next state AND NOT restart_done. restart_wait's register is mapped
# with an inverted output (its reset value is 1), so restart_done, which is
# the only way restart_wait falls, equals NOT Q AND D on that register.

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}

# ------------------------------------------------------------------------------
# Registers and nets
# ------------------------------------------------------------------------------

proc eco_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $inst_name/$pin_name"
  }
  return $iterm
}

set pending_d [eco_pin {u_credit.request_pending$_DFFE_PN0P_} D]
set wait_q    [eco_pin {restart_wait$_DFFE_PN1P_} Q]
set wait_d    [eco_pin {restart_wait$_DFFE_PN1P_} D]
set pending   [$pending_d getInst]

foreach name {eco_restart_done eco_request_pending_next eco_restart_done_gate eco_pending_next_gate} {
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "$name exists: the ECO was applied to this database already"
  }
}

set pending_pin [get_full_name [get_pins -of_objects [get_cells [$pending getName]] -filter "name == D"]]
puts "before: request_pending D"
report_checks -path_delay max -to $pending_pin -corner slow -digits 3 -format end
report_checks -path_delay min -to $pending_pin -corner fast -digits 3 -format end

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

global_route -start_incremental

set master [[ord::get_db] findMaster sg13g2_nor2b_1]
if {$master eq "NULL"} {
  error "no master sg13g2_nor2b_1"
}
set old_next [$pending_d getNet]
set done_net [odb::dbNet_create $block eco_restart_done]
set next_net [odb::dbNet_create $block eco_request_pending_next]

# restart_done = NOT A AND B_N, with A = NOT restart_wait and B_N = NOT next
# restart_wait
set done_gate [odb::dbInst_create $block $master eco_restart_done_gate]
[$done_gate findITerm A]   connect [$wait_q getNet]
[$done_gate findITerm B_N] connect [$wait_d getNet]
[$done_gate findITerm Y]   connect $done_net

# next request_pending = NOT restart_done AND old next state
set next_gate [odb::dbInst_create $block $master eco_pending_next_gate]
[$next_gate findITerm A]   connect $done_net
[$next_gate findITerm B_N] connect $old_next
[$next_gate findITerm Y]   connect $next_net
$pending_d disconnect
$pending_d connect $next_net

global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The gates go on filler sites near the register where no Metal2 wire runs
# over the cell, so that their pins can be reached without moving a wire of
# another net. At the first sites tried, next to the register, the router
# could connect them only by ripping up about 150 other nets, clock nets
# among them.
set sites [dict create $done_gate {792.48 449.82} $next_gate {795.84 453.60}]
set removed 0
dict for {gate site} $sites {
  lassign $site x y
  set x0 [ord::microns_to_dbu $x]
  set y0 [ord::microns_to_dbu $y]
  set x1 [expr {$x0 + [[$gate getMaster] getWidth]}]
  set y1 [expr {$y0 + [[$gate getMaster] getHeight]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set fill [$inst getBBox]
    if {[$fill xMax] > $x0 && [$fill xMin] < $x1 && [$fill yMax] > $y0 && [$fill yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  $gate setLocation $x0 $y0
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      $gate setOrient [$candidate getOrient]
    }
  }
  $gate setPlacementStatus PLACED
}
puts "fillers removed: $removed"

set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sites $inst]} {
    dict set fixed [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $fixed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
dict for {gate site} $sites {
  lassign [$gate getLocation] x y
  puts [format "%s at %.2f %.2f um, %s" [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$gate getOrient]]
  if {abs([ord::dbu_to_microns $x] - [lindex $site 0]) > 0.001 ||
      abs([ord::dbu_to_microns $y] - [lindex $site 1]) > 0.001} {
    error "[$gate getName] was moved off its site"
  }
}

set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) *decap*]
filler_placement -prefix ECO_FILLER_ $fillers
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set nets [list [$wait_q getNet] [$wait_d getNet] $old_next $done_net $next_net]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_restart_congestion.rpt

# Read back from the database, the routed partition shows the router about
# 580 spacing markers of its own at clock buffer pins, which the kit's DRC
# does not flag. Its fourth iteration rips up the nets around every marker,
# so the ECO stops after the third, and any marker on the ECO's nets or gates
# stops it.
set markers $::env(REPORT_DIR)/eco_restart_drc.rpt
detailed_route -output_drc $markers -output_maze $::env(REPORT_DIR)/eco_restart_maze.log \
  -drc_report_iter_step 1 -droute_end_iter 2 -verbose 1
if {[check_antennas -report_file $::env(REPORT_DIR)/eco_restart_antennas.rpt]} {
  error "antenna violations after the ECO's routing"
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

set names [concat [lmap net $nets {$net getName}] [list [$done_gate getName] [$next_gate getName]]]
set channel [open $markers]
set report [read $channel]
close $channel
set total 0
set own 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
  incr total
  foreach source $sources {
    if {[lindex [split $source :] 1] in $names} {
      incr own
      puts "marker on the ECO: $sources"
      break
    }
  }
}
puts "router markers: $total, on the ECO's nets and gates: $own (markers: $markers)"
if {$own} {
  error "$own router markers on the ECO's nets and gates"
}
puts "nets rerouted: [join [lmap net $nets {$net getName}] {, }]"

# ------------------------------------------------------------------------------
# Database and timing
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
puts "after: request_pending D"
report_checks -path_delay max -to $pending_pin -corner slow -digits 3 -fields {slew cap} -format full_clock_expanded
report_checks -path_delay min -to $pending_pin -corner fast -digits 3 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
