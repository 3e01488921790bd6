# ==============================================================================
# floorplan.tcl        Top die from the partition row, 2:1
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
# Die size
# ------------------------------------------------------------------------------

# Four partitions and three channels set the width, the 2:1 outline the height.
set partition [[ord::get_db] findMaster ior_lane]
if {$partition eq "NULL"} {
  error "the partition's abstract is not loaded"
}
set lane_width  [ord::dbu_to_microns [$partition getWidth]]
set lane_height [ord::dbu_to_microns [$partition getHeight]]

foreach lib [[$::tech getDb] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

set core_width  [expr {4 * $lane_width + 3 * $::env(PARTITION_CHANNEL) + 2 * $::env(PARTITION_MARGIN)}]
set core_width  [expr {$site_width * ceil($core_width / $site_width)}]
set margin_x    [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
set margin_y    [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set core_height [expr {$row_height * round(($die_width / 2.0 - 2 * $margin_y) / $row_height)}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "partition %.2f x %.2f um, die %.2f x %.2f um, band north of the row %.2f um" \
  $lane_width $lane_height $die_width $die_height [expr {$core_height - $lane_height}]]
if {$core_height - $lane_height < 2 * $::env(MACRO_HALO)} {
  error "a 2:1 die leaves no band north of the partitions"
}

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
