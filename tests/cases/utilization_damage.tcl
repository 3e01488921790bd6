# ==============================================================================
# utilization_damage.tcl  Top copy with a 100 um partition channel
# ==============================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Lanes 2 and 3 move east together, so only the middle channel widens
set west  [[$block findInst u_lane1] getBBox]
set east  [[$block findInst u_lane2] getBBox]
set shift [expr {[ord::microns_to_dbu 100.0] - ([$east xMin] - [$west xMax])}]

foreach name {u_lane2 u_lane3} {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
  $inst setPlacementStatus FIRM
}

write_db $::env(STAGE_OUT)
