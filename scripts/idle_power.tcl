# ==============================================================================
# idle_power.tcl       Idle to full-load standard-cell power ratio
# ==============================================================================

set failures 0

proc result {item passed text} {
  if {$passed} {
    puts [format "PASS %-18s %s" $item $text]
  } else {
    puts [format "FAIL %-18s %s" $item $text]
    incr ::failures
  }
}

proc input_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "cannot read input '$path'"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Libraries, netlists and constraints
# ------------------------------------------------------------------------------

# Typical corner, as for the sign-off power figure
foreach lib $::env(POWER_LIBS) {
  read_liberty [input_file $lib]
}

# The partition netlist gives the body of the top's four ior_lane instances
read_verilog [input_file $::env(LANE_NETLIST)]
read_verilog [input_file $::env(TOP_NETLIST)]
link_design ior_top
read_sdc [input_file $::env(SDC_FILE)]

set partitions [get_cells -filter "ref_name == ior_lane" *]
if {[llength $partitions] != 4} {
  error "the top holds [llength $partitions] partitions, not 4"
}

# A cell without a library would be a black box of no power
set masters [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical]} {
    dict set masters [get_property $inst ref_name] 1
  }
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    error "no library holds $master"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$::env(TOP_SPEF) ne ""} {
  read_spef [input_file $::env(TOP_SPEF)]
}
if {$::env(LANE_SPEF) ne ""} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [input_file $::env(LANE_SPEF)]
  }
}
if {$::env(TOP_SPEF) eq "" || $::env(LANE_SPEF) eq ""} {
  puts "NOTE a level has no parasitics, so its wires count as pin loads only"
}

# ------------------------------------------------------------------------------
# Power of each run
# ------------------------------------------------------------------------------

# A later read_vcd replaces the activity of every pin it names. Both files
# name the same pins, so the load run does not inherit the idle activity.
set min_annotated 95.0
set max_ratio     15.0

proc run_power {run vcd} {
  read_vcd -scope $::env(VCD_SCOPE) [input_file $vcd]

  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set pins 0
  set from_vcd 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source eq "vcd"} {
        set from_vcd $count
      }
    } elseif {[string trim $line] ne ""} {
      error "unread line in the activity annotation: $line"
    }
  }
  if {!$pins} {
    error "no pins in the activity annotation"
  }
  set share [expr {100.0 * $from_vcd / $pins}]
  result ${run}_annotation [expr {$share >= $::min_annotated}] \
    [format "%.1f%% of %d pins from %s (at least %.0f%%)" $share $pins [file tail $vcd] $::min_annotated]

  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
           $line -> group internal switching leakage total]} {
      dict set groups $group [expr {$total * 1e3}]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "report_power gave no $group row"
    }
  }
  dict set groups cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] +
                               [dict get $groups Clock]}]
  return $groups
}

set idle [run_power idle $::env(IDLE_VCD)]
set load [run_power load $::env(LOAD_VCD)]

# ------------------------------------------------------------------------------
# Figure
# ------------------------------------------------------------------------------

puts [format "%-22s %12s %12s" "Group (mW)" idle load]
foreach {group label} {Sequential sequential Combinational combinational Clock clock
                       cells "standard cells" Macro "SRAM macros" Total total} {
  puts [format "%-22s %12.4f %12.4f" $label [dict get $idle $group] [dict get $load $group]]
}

if {[dict get $load cells] <= 0.0} {
  error "the load run gives no standard-cell power"
}
set ratio [expr {100.0 * [dict get $idle cells] / [dict get $load cells]}]
result idle_ratio [expr {$ratio <= $max_ratio}] \
  [format "idle standard-cell power %.2f%% of full load (%.4f of %.4f mW), at most %.0f%%" \
     $ratio [dict get $idle cells] [dict get $load cells] $max_ratio]

puts "top netlist  $::env(TOP_NETLIST)"
puts "lane netlist $::env(LANE_NETLIST)"
if {$failures} {
  puts "idle_power: $failures checks failed"
  exit 1
}
puts "idle_power: all checks passed"
