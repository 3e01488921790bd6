# ==============================================================================
# flat_load.tcl        Flat session of the top and four partitions
# ==============================================================================

source [file join [file dirname [info script]] limits.tcl]

# A check that cannot run fails, so every gap below ends the session.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc ns {seconds} {
  format "%.3f" [expr {$seconds * 1e9}]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is missing"
  }
  return $::env($name)
}

# Runs one reading step and stops on any object it could not find
proc read_step {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$label: $message"
  }
  set missing [lsearch -all -inline -regexp [split $text \n] {not found}]
  if {[llength $missing]} {
    fail "$label: [llength $missing] objects not found, first: [lindex $missing 0]"
  }
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $name is missing or empty: $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
set mode [setting FLAT_MODE]
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}
set lanes {0 1 2 3}

set report_dir [setting FLAT_REPORTS]
file mkdir $report_dir

set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_spef     [input_file FLAT_TOP_SPEF]
set lane_spef    [input_file FLAT_LANE_SPEF]
set sdc_file     [input_file FLAT_SDC]
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef] {
  puts "input $path, written [clock format [file mtime $path] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

# Only cell and SRAM views: a partition view would turn u_laneN into a leaf.
set libraries [setting FLAT_LIBS]
foreach lib $libraries {
  if {![file isfile $lib]} {
    fail "Liberty file missing: $lib"
  }
  if {![string match "*_${corner}_*" [file tail $lib]]} {
    fail "Liberty file $lib is not of the $corner corner"
  }
  read_step "Liberty $lib" [list read_liberty $lib]
}

read_step "netlists" [list read_verilog $lane_netlist]
read_step "netlists" [list read_verilog $top_netlist]
read_step "link" {
  if {![link_design ior_top]} {
    error "ior_top does not link"
  }
}

# A cell without a timing view would link as an empty box and cut its paths.
set boxes [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      dict incr boxes [get_name [$inst cell]]
      break
    }
  }
  $pins finish
}
if {[dict size $boxes]} {
  fail "cells without a timing view: $boxes"
}

foreach lane $lanes {
  set inst [sta::find_instance u_lane$lane]
  if {$inst eq "NULL"} {
    fail "instance u_lane$lane is missing"
  }
  if {[$inst is_leaf] || [get_name [$inst cell]] ne "ior_lane"} {
    fail "u_lane$lane is not a linked ior_lane netlist"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Files are read into the default scene, without -corner. With -corner,
# OpenSTA 3.1 keeps only the file read last, so the lane copies and the top
# would replace each other.
read_step "top SPEF" [list read_spef $top_spef]
foreach lane $lanes {
  read_step "lane SPEF for u_lane$lane" [list read_spef -path u_lane$lane $lane_spef]
}

# Every driver with loads must be annotated in full. Drivers without a net
# (dummy clock loads, the unused read data of the elastic buffer's write
# port) carry nothing.
set annotation $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "annotation report not understood: $annotation"
}
set open_drivers {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    fail "annotation report names an unknown pin: $name"
  }
  if {$section eq "partial"} {
    lappend open_drivers "$name (partial)"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$loads} {
    lappend open_drivers $name
  }
}
puts [format "parasitics: %s and %s, %d unannotated and %d partially annotated drivers, %d of them with loads" \
  [file tail $top_spef] [file tail $lane_spef] $unannotated $partial [llength $open_drivers]]
if {[llength $open_drivers]} {
  puts [join [lrange $open_drivers 0 19] \n]
  fail "[llength $open_drivers] drivers with loads lack parasitics, see $annotation"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The clocks are asynchronous, so OpenSTA finds no common period for them and
# says so again on every search.
suppress_msg 1010

# As sign-off reads them: propagated clocks, and scan_enable held by the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_step "constraints $sdc_file" [list read_sdc $sdc_file]

# Inside the partitions the receive clock also meets the core and ring
# clocks. The top's constraints see only its pins, so the partition's own
# crossing bounds are set again here on the top's clock names. Every such
# path goes through ior_sync, a Gray count or a held handshake.
if {$mode eq "func"} {
  foreach lane $lanes {
    foreach {launch capture} [list lane${lane}_rx_clk core_clk lane${lane}_rx_clk ring_clk \
                                   ring_clk lane${lane}_rx_clk] {
      set_max_delay $::limit(crossing_delay) -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

puts "session: ior_top flat, $corner corner, $mode mode, [llength $libraries] Liberty files"
