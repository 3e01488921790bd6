# ==============================================================================
# load.tcl             Libraries, design and constraints of a stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# A stage that repairs hold loads one corner only, as sign-off times them.
if {![info exists ::stage_corners]} {
  set ::stage_corners {slow fast}
}
define_corners {*}$::stage_corners
foreach corner $::stage_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_IN)
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# A stage named *_shift_* repairs the scan shift mode
set ::stage_mode func
if {[info exists ::env(STAGE)] && [string match *_shift_* $::env(STAGE)]} {
  set ::stage_mode shift
  set ::env(SDC_FILE) [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform bars sg13g2_slgcp_1, which the RTL and synthesis place on
# purpose as clock gates. Repair may still not pick the others.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) sg13g2_slgcp_1]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Routed nets come out longer than placement estimates them, and the routed
# repair rounds can only resize. Slew and capacitance are repaired with margin
# so that the routed nets stay within the kit's limits, and within an SRAM
# input's 0.476 ns at the typical corner, which the flow does not load.
set ::repair_margins [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)]
set ::hold_margin [expr {$::stage_mode eq "shift" ? $::env(SHIFT_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

# Hold repair must not put its buffers between a port and its port buffer,
# where they would delay every branch behind the port. The time count's
# Gray bits need hold delay towards the core register beside the pin but
# none towards their synchronizer, which has 2 ns of its 6 ns bound. A top
# port wired to partition pins alone has no port buffer and stays free.
# The mark is kept in the database, so it is taken off before writing.
proc keep_port_nets {{keep 1}} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set cells 0
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        incr cells
      }
    }
    if {$cells} {
      $net setDoNotTouch $keep
    }
  }
}

# Worst slack, totals and the failing endpoints of each path group, slow corner
proc report_stage_timing {label} {
  set report $::env(REPORT_DIR)/$::env(STAGE)_timing.rpt
  puts "\n=== timing $label ==="
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  set corner [lindex $::stage_corners 0]
  report_checks -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -format end > $report
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 >> $report

  set channel [open $report]
  set group ""
  set failing [dict create]
  foreach line [split [read $channel] \n] {
    if {[string match Startpoint:* $line]} break
    if {[regexp {^max_delay/setup group (.*)$} $line -> group]} continue
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack] && ![dict exists $failing $group]} {
      dict set failing $group [list 0 $slack]
    }
    if {[string match *VIOLATED* $line]} {
      dict set failing $group [list [expr {[lindex [dict get $failing $group] 0] + 1}] \
                                    [lindex [dict get $failing $group] 1]]
    }
  }
  close $channel
  dict for {group entry} $failing {
    puts [format "  %-16s %6d failing endpoints, worst %s ns" $group {*}$entry]
  }
  puts "endpoints and worst paths: $report"
}

# Stop on an endpoint that the constraints leave untimed
proc check_constraints {} {
  set report $::env(REPORT_DIR)/$::env(STAGE)_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
    -generated_clocks > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean, see $report"
  }
}

# Stop on a supply pin that no net reaches
proc check_supplies {} {
  set open 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Stop on a macro that is unplaced, turned, off the grid, outside the core or
# overlapping another
proc check_macros {} {
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$::block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "illegal macro $name: not placed"
      incr faults
      continue
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "illegal macro $name: [$inst getOrient] turns its upright supply pins across the straps"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "illegal macro $name: off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro $name: outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || ![$other isPlaced]} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "illegal macro $name: overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro faults"
  }
}
