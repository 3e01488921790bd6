# ==============================================================================
# views_check.tcl      Abstract and timing models read back in OpenROAD
# ==============================================================================

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# A fault that leaves the rest readable is counted, and the check goes on
set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is missing"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "view missing or empty: $path"
  }
  return $path
}

# Any error of a reading step fails the check with the tool's message
proc read_step {label script} {
  if {[catch {uplevel #0 $script} message]} {
    fail "$label: $message"
  }
}

set level  [setting VIEW_LEVEL]
set folder [setting VIEW_DIR]
set lef    [input_file [setting VIEW_LEF]]

# ------------------------------------------------------------------------------
# Outline from the routed DEF
# ------------------------------------------------------------------------------

set channel [open [input_file [setting VIEW_DEF]]]
set units ""
set die ""
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    break
  }
}
close $channel
if {$units eq "" || $die eq ""} {
  fail "no DIEAREA in [setting VIEW_DEF]"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_step "technology LEF" [list read_lef [setting TECH_LEF]]
foreach extra [split [string trim [expr {[info exists ::env(VIEW_LEFS)] ? $::env(VIEW_LEFS) : ""}]]] {
  if {$extra ne ""} {
    read_step "LEF $extra" [list read_lef [input_file $extra]]
  }
}
read_step "abstract $lef" [list read_lef $lef]

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "abstract $lef holds no macro $level"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK"} {
  fault "$level is of class [$master getType], not BLOCK"
}
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
  fault [format "abstract outline %.3f x %.3f um, die %.3f x %.3f um" $width $height {*}$die]
}

# Pins by type, side and layer
set signals {}
set sides [dict create]
set supply_layers [dict create]
set empty {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    lappend empty $name
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict incr supply_layers "$name [[$box getTechLayer] getName]"
    }
    continue
  }
  lappend signals $name
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  dict incr sides "$side [[$box getTechLayer] getName]"
}
if {[llength $empty]} {
  fail "[llength $empty] pins without shapes, first [lindex $empty 0]"
}
if {![llength $signals]} {
  fail "abstract $lef has no signal pins"
}
foreach supply {VDD VSS} {
  if {![llength [dict filter $supply_layers key "$supply *"]]} {
    fail "abstract $lef has no $supply pin shapes"
  }
}
set obstructions [llength [$master getObstructions]]
if {!$obstructions} {
  fail "abstract $lef has no obstructions"
}

puts [format "LEF %s: %s, %.3f x %.3f um, %d signal pins, %d obstruction shapes" \
  [file tail $lef] $level $width $height [llength $signals] $obstructions]
dict for {key count} $sides {
  puts [format "  pins %-6s %-10s %4d" {*}$key $count]
}
dict for {key count} $supply_layers {
  puts [format "  supply %-4s %-10s %4d shapes" {*}$key $count]
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# Each corner's model must hold the abstract's pins, no more and no fewer,
# and register arcs. The model lists the supplies as plain inputs.
set lef_pins [lsort [concat $signals VDD VSS]]
foreach corner [setting VIEW_CORNERS] {
  set lib [input_file $folder/${level}_$corner.lib]
  read_step "Liberty $lib" [list read_liberty $lib]
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    fail "$lib holds no cell ${level}_$corner/$level"
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [get_name [$members next]]
      }
      $members finish
    } else {
      lappend ports [get_name $port]
    }
  }
  $iterator finish
  set ports [lsort $ports]
  if {$ports ne $lef_pins} {
    set missing [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
    set extra   [lmap pin $ports {expr {$pin in $lef_pins ? [continue] : $pin}}]
    fault "$lib and $lef differ: [llength $missing] pins only in the LEF ([lrange $missing 0 3]), [llength $extra] only in the model ([lrange $extra 0 3])"
  }

  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  foreach role {setup hold "Reg Clk to Q"} {
    if {![dict exists $roles $role]} {
      fault "$lib has no $role arcs"
    }
  }
  puts [format "Liberty %s: %d pins, arcs %s" [file tail $lib] [llength $ports] \
    [join [lmap {role count} $roles {string cat "$role $count"}] {, }]]
}
if {$faults} {
  fail "$faults faults in the views of $level"
}
puts "PASS views of $level read back in OpenROAD"
