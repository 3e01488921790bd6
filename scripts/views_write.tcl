# ==============================================================================
# views_write.tcl      Hand-off views of one level and corner
# ==============================================================================

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is missing"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $name is missing or empty: $path"
  }
  return $path
}

set level  [setting VIEW_LEVEL]
set corner [setting VIEW_CORNER]
set task   [setting VIEW_TASK]
set folder [setting VIEW_DIR]
file mkdir $folder

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays
define_corners $corner
foreach lib [setting VIEW_LIBS] {
  if {![file isfile $lib]} {
    fail "Liberty file missing: $lib"
  }
  read_liberty -corner $corner $lib
}

# The top's boundary SDC is taken flat in OpenSTA, as sign-off reads the
# layout. Read on the top's database, where the partitions are macros, the
# mean core arrival would leave out their registers, and the receive clocks
# would have no register to take a mean from.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_LANE_NETLIST)]} {
  read_verilog [input_file VIEW_LANE_NETLIST]
  read_verilog [input_file VIEW_NETLIST]
  if {![link_design $level]} {
    fail "$level does not link"
  }
  read_spef [input_file VIEW_SPEF]
  set partitions [get_cells -filter "ref_name == ior_lane" *]
  if {[llength $partitions] != 4} {
    fail "$level holds [llength $partitions] partitions, not 4"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [input_file VIEW_LANE_SPEF]
  }
} else {
  read_db [input_file VIEW_DB]
  read_spef [input_file VIEW_SPEF]
  if {[[ord::get_db_block] getName] ne $level} {
    fail "database holds [[ord::get_db_block] getName], not $level"
  }
}

# ------------------------------------------------------------------------------
# Timing model, abstract and netlists
# ------------------------------------------------------------------------------

# The model's SDC has no driving cell, as the level's abstract is written
if {$task eq "model"} {
  set ::timing_view 1
  set sdc [input_file VIEW_SDC]
  read_sdc $sdc

  set report [setting VIEW_LOGS]/latency_$corner.rpt
  set latency [open $report w]
  puts $latency "clock latency of $level at the $corner corner, from [file tail $sdc]"
  close $latency
  report_clock_latency -digits 3 >> $report

  write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib

  # Fillers leave both netlists, as they leave the flow's own
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend fillers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fillers $folder/$level.v
    write_verilog -remove_cells $fillers -include_pwr_gnd $folder/$level.pg.v
  }
  puts "views of $level written at the $corner corner"
  exit 0
}

if {$task ne "sdc"} {
  fail "task '$task' is neither model nor sdc"
}

# ------------------------------------------------------------------------------
# Boundary constraints
# ------------------------------------------------------------------------------

# Read as sign-off reads the mode, with the driving cell. The budgets that
# count from a register's clock pin (-reference_pin) are written with that
# pin's arrival, early for -min and late for -max, added to an input delay
# and taken off an output delay. The file then applies to the timing model,
# where the pin is hidden.
set mode [setting VIEW_MODE]
set ::env(SIGNOFF_MODE) $mode
set sdc [input_file VIEW_SDC]
read_sdc $sdc

set raw $folder/$level.$mode.$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel

set arrivals [dict create]
set resolved 0
set kept {}
foreach line $lines {
  if {[string match current_design* $line]} continue
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command delay head pin tail]} {
    set side [expr {[string match "* -min*" " $head"] ? "min" : "max"}]
    set clock ""
    if {![string match "* -$side*" " $head"]} {
      fail "constraint with a reference pin but neither -min nor -max: $line"
    }
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      fail "reference pin not found: $pin"
    }
    set arrival [get_property $object arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at reference pin $pin"
    }
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock
    dict set arrivals "$clock $pin $side" $arrival
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line [format "%s %.4f %s %s" $command [expr {$delay + $sign * $arrival}] $head $tail]
    incr resolved
  }
  lappend kept $line
}

set out [open $folder/$level.$mode.$corner.sdc w]
puts $out "# ${level} boundary constraints, $mode mode, $corner corner"
puts $out "# Written by scripts/views_write.tcl from [file tail $sdc] on the routed [expr {[info exists ::env(VIEW_LANE_NETLIST)] ? "netlists, flat" : "database"}]."
puts $out "# Budgets are taken from the mean register clock arrival at this corner:"
dict for {key arrival} $arrivals {
  puts $out [format "#   %-12s %-5s %-56s %8.4f ns" [lindex $key 0] [lindex $key 2] [lindex $key 1] $arrival]
}
puts $out [join $kept \n]
close $out
file delete $raw

puts "boundary SDC of $level, $mode mode, $corner corner: $resolved delays resolved from [dict size $arrivals] reference arrivals"
if {!$resolved} {
  fail "no budget in $sdc counts from a reference pin"
}
