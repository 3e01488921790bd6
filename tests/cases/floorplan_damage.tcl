# ==============================================================================
# floorplan_damage.tcl Placed lane with five planted floorplan faults
# ==============================================================================

# Each fault must make scripts/check_floorplan.tcl fail its own item:
#   macro_orientation  the elastic buffer turned back to R0, pins south
#   pin_side           credit moved from the south edge to the east edge
#   routing_layers     ack moved up to TopMetal2
#   scan_chain         the second flop of chain 1 fed from scan_in[1]
#   clock_gates        one clock gate's SCE tied low

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# Elastic buffer
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
  }
}

# credit
odb::dbBPin_destroy [lindex [[$block findBTerm credit] getBPins] 0]
set pin [odb::dbBPin_create [$block findBTerm credit]]
set y   [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin [$tech findLayer Metal3] [expr {[$die xMax] - 400}] $y [$die xMax] [expr {$y + 200}]
$pin setPlacementStatus PLACED

# ack
set pin [lindex [[$block findBTerm ack] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x1 [$box xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm ack]]
odb::dbBox_create $pin [$tech findLayer TopMetal2] $x1 [$die yMin] [expr {$x1 + 1640}] [expr {[$die yMin] + 1640}]
$pin setPlacementStatus PLACED

# Chain 1, behind the port buffer
set scan_in [[$block findBTerm {scan_in[1]}] getNet]
foreach term [$scan_in getITerms] {
  if {[[$term getMTerm] getName] eq "A"} {
    set scan_in [[[$term getInst] findITerm X] getNet]
  }
}
set first ""
foreach term [$scan_in getITerms] {
  if {[[$term getMTerm] getName] eq "SCD"} {
    set first [$term getInst]
  }
}
if {$first eq ""} {
  error "no scan flop on scan_in[1]"
}
set second ""
foreach term [[[$first findITerm Q] getNet] getITerms] {
  if {[[$term getMTerm] getName] eq "SCD"} {
    set second [$term getInst]
  }
}
[$second findITerm SCD] connect $scan_in

# Clock gate
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    set gate $inst
    break
  }
}
set low [odb::dbNet_create $block damage_tie_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] damage_tie]
[$tie findITerm L_LO] connect $low
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $low

write_db $::env(STAGE_OUT)
