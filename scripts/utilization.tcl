# ==============================================================================
# utilization.tcl      Partition utilization, partition channels and die outline
# ==============================================================================

set failures 0

proc result {item passed text} {
  if {$passed} {
    puts [format "PASS %-22s %s" $item $text]
  } else {
    puts [format "FAIL %-22s %s" $item $text]
    incr ::failures
  }
}

proc load_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc area {block box} {
  expr {[um $block [expr {[$box xMax] - [$box xMin]}]] * [um $block [expr {[$box yMax] - [$box yMin]}]]}
}

# ------------------------------------------------------------------------------
# Partition utilization
# ------------------------------------------------------------------------------

# Utilization is standard-cell area over the core area less the macro
# footprints, the rule by which the floorplan sizes the core and the run
# records count. Filler and decap cells (LEF class CORE SPACER) are left
# out, so the figure holds for the finished database too. The halos are
# not subtracted. The figure with them taken off as well, clipped to the
# core, is printed for information.
set target_utilization 52.0
set utilization_band   3.0
set macro_halo         $::env(MACRO_HALO)
set port_buffer_rows   $::env(PORT_BUFFER_ROWS)

set lane [load_block $::env(LANE_DB)]
set core [$lane getCoreArea]

set cell_area  0.0
set macro_area 0.0
set halo_area  0.0
set cells      0
set macros     0
foreach inst [$lane getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area $lane $box]}]
    set halo [expr {round($macro_halo * [$lane getDbUnitsPerMicron])}]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set halo_area [expr {$halo_area + [um $lane [expr {$x2 - $x1}]] * [um $lane [expr {$y2 - $y1}]]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed in $::env(LANE_DB)"
    }
    incr cells
    set cell_area [expr {$cell_area + [area $lane $box]}]
  }
}
if {!$cells || !$macros} {
  error "$::env(LANE_DB) holds $cells standard cells and $macros macros"
}

set core_area   [area $lane $core]
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result partition_utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.1f%% (%.0f um2 of %d cells over %.0f um2 of core less %d macros), target %.0f%% within %.0f points" \
     $utilization $cell_area $cells $free_area $macros $target_utilization $utilization_band]
puts [format "INFO %-22s %.1f%% with %.0f um halos also taken off" utilization_less_halos \
  [expr {100.0 * $cell_area / ($core_area - $halo_area)}] $macro_halo]

# ------------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------------

set top      [load_block $::env(TOP_DB)]
set top_core [$top getCoreArea]
set die      [$top getDieArea]

set row {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "ior_lane"} {
    if {![$inst isPlaced]} {
      error "partition [$inst getName] is not placed in $::env(TOP_DB)"
    }
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $row] != 4} {
  error "$::env(TOP_DB) holds [llength $row] partitions, not 4"
}
set row [lsort -integer -index 0 $row]

# The row stands above the port buffer rows and the partitions' halo
set row_height [[[lindex [$top getRows] 0] getSite] getHeight]
set row_y [expr {[$top_core yMin] + $row_height * int(ceil(($port_buffer_rows * $row_height + \
  $macro_halo * [$top getDbUnitsPerMicron]) / double($row_height)))}]

set names   {}
set offsets {}
foreach entry $row {
  set box [[lindex $entry 1] getBBox]
  lappend names [[lindex $entry 1] getName]
  if {[$box yMin] != $row_y} {
    lappend offsets [format "%s %.2f um" [[lindex $entry 1] getName] [um $top [expr {[$box yMin] - $row_y}]]]
  }
}
result partition_row [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3} && ![llength $offsets]}] \
  "west to east $names, [um $top [expr {$row_y - [$top_core yMin]}]] um above the core's south edge, off it: [expr {[llength $offsets] ? $offsets : {none}}]"

# The partition placed at the top is the one measured above
set master [[lindex $row 0 1] getMaster]
set outline [format "%.2f x %.2f um" [um $top [$master getWidth]] [um $top [$master getHeight]]]
set measured [format "%.2f x %.2f um" [um $lane [[$lane getDieArea] dx]] [um $lane [[$lane getDieArea] dy]]]
result partition_outline [expr {$outline eq $measured}] "$outline at the top, $measured in the partition"

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

set max_channel 60.0

set widths {}
for {set i 1} {$i < 4} {incr i} {
  set west [[lindex $row [expr {$i - 1}] 1] getBBox]
  set east [[lindex $row $i 1] getBBox]
  lappend widths [um $top [expr {[$east xMin] - [$west xMax]}]]
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
result channels [expr {$widest <= $max_channel && $narrowest >= 0.0}] \
  [format "%s um between the partitions, at most %.0f um" [lmap width $widths {format %.2f $width}] $max_channel]

# ------------------------------------------------------------------------------
# Die outline
# ------------------------------------------------------------------------------

# The die height is rounded to whole rows, so the outline may miss 2:1 by
# up to one row height.
set row_height  [um $top [[[lindex [$top getRows] 0] getSite] getHeight]]
set die_width   [um $top [$die dx]]
set die_height  [um $top [$die dy]]
set aspect_miss [expr {abs($die_width / 2.0 - $die_height)}]
result die_aspect [expr {$aspect_miss <= $row_height}] \
  [format "die %.2f x %.2f um (%.2f mm2), aspect %.4f:1, %.2f um from 2:1 (at most one row, %.2f um)" \
     $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
     $aspect_miss $row_height]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "partition database $::env(LANE_DB)"
puts "top database       $::env(TOP_DB)"
if {$failures} {
  puts "utilization: $failures checks failed"
  exit 1
}
puts "utilization: all checks passed"
