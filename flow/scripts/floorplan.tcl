# ==============================================================================
# floorplan.tcl        Core sized from the scan netlist's cell area
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# The netlist is timed while it still has the synthesis buffers, since without
# them and without placement the fanout trees are missing.
check_constraints
report_stage_timing "synthesis netlist, no wires"

# Synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Tie cells
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout -separation 5 [get_lib_pins */[join $tie /]]
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Utilization is judged on the placed design. Flops are therefore counted at
# their scan twin's area, and the buffers that placement adds are allowed for.
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [[$::tech getDb] findMaster $scan]
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [dict get $twins [$master getName]]
    incr flop_count
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[$::tech getDb] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set margin_x    [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
set margin_y    [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]

set core_width  [expr {$site_width * round($::env(CORE_WIDTH) / $site_width)}]
set placed_area [expr {$cell_area * (1.0 + $::env(PLACE_GROWTH) / 100.0)}]
set core_height [expr {($placed_area / $utilization + $macro_area) / $core_width}]
set core_height [expr {$row_height * ceil($core_height / $row_height)}]

# A hardened outline, once the top is planned around it, stays fixed
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set core_height [expr {$row_height * round($::env(CORE_HEIGHT) / $row_height)}]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "cells %.0f um2 (%d flops as scan), placed %.0f um2, macros %.0f um2" \
  $cell_area $flop_count $placed_area $macro_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% placed" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * $placed_area / ($core_width * $core_height - $macro_area)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The platform's tracks miss the cells' 0.48 x 0.42 grid on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

write_db $::env(STAGE_OUT)
