# ==============================================================================
# pins.tcl             Lanes south, sides west and east, rest north
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# ------------------------------------------------------------------------------
# Lane pins
# ------------------------------------------------------------------------------

# Each lane's pins sit below its own partition's west column, where the
# partition has its lane pins.
set grouped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ior_lane"} continue
  regexp {([0-9]+)$} [$inst getName] -> lane
  set pins [ports_matching [list lane${lane}_*]]
  set x1   [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set x2   [expr {$x1 + 0.08 * [ord::dbu_to_microns [[$inst getBBox] getDX]]}]
  set_io_pin_constraint -region bottom:[format "%.2f-%.2f" $x1 $x2] -pin_names $pins -group -order
  lappend grouped {*}$pins
}

# ------------------------------------------------------------------------------
# Side ports and the north edge
# ------------------------------------------------------------------------------

set side_a [ports_matching {a_*}]
set side_b [ports_matching {b_*}]
set ring   [ports_matching {ring_*}]
set core   [ports_matching {core_*}]
set scan   [ports_matching {scan_*}]
lappend grouped {*}$side_a {*}$side_b {*}$ring {*}$core {*}$scan

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

proc span {from to} {
  format "%.2f-%.2f" [expr {$from * $::width}] [expr {$to * $::width}]
}

# Side pins stay beside the band north of the partitions, where their
# registers are. Beside the partitions only a 50 um strip would carry them.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ior_lane"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band [format "%.2f-%.2f" [expr {[ord::dbu_to_microns $band_bottom] + $::env(MACRO_HALO)}] \
  [expr {[ord::dbu_to_microns [$die yMax]] - $::env(MACRO_HALO)}]]

set_io_pin_constraint -region left:$band  -pin_names $side_a -group -order
set_io_pin_constraint -region right:$band -pin_names $side_b -group -order
set_io_pin_constraint -region top:[span 0.30 0.45] -pin_names $ring  -group -order
set_io_pin_constraint -region top:[span 0.49 0.51] -pin_names $core  -group -order
set_io_pin_constraint -region top:[span 0.55 0.70] -pin_names $scan  -group -order

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 1.0

write_db $::env(STAGE_OUT)
