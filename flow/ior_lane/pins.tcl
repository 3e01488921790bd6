# ==============================================================================
# pins.tcl             Lane pins south, top interface north
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Pin groups by name
# ------------------------------------------------------------------------------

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

set lane_pins  [ports_matching {rx_clk rx_rst_n rx_data* credit ack}]
set head_pins  [ports_matching {head_*}]
set clock_pins [ports_matching {core_clk core_rst_n scan_clk scan_mode scan_enable}]
set time_pins  [ports_matching {time_gray* time_high*}]
set pay_pins   [ports_matching {pay_*}]
set ring_pins  [ports_matching {ring_* scan_in* scan_out*}]

set grouped [concat $lane_pins $head_pins $clock_pins $time_pins $pay_pins $ring_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

# Lane pins sit in the west column beside the elastic buffer, whose pin edge
# faces north and leaves no room for logic south of it.
set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set southern {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      ($southern eq "" || [[$inst getBBox] yMin] < [[$southern getBBox] yMin])} {
    set southern $inst
  }
}
set column_end [expr {[ord::dbu_to_microns [[$southern getBBox] xMin]] - $::env(MACRO_HALO)}]

proc span {from to} {
  format "%.2f-%.2f" [expr {$from * $::width}] [expr {$to * $::width}]
}

set_io_pin_constraint -region bottom:[format "%.2f-%.2f" 2.0 $column_end] -pin_names $lane_pins -group -order
set_io_pin_constraint -region top:[span 0.02 0.45] -pin_names $head_pins  -group -order
set_io_pin_constraint -region top:[span 0.45 0.55] -pin_names $clock_pins -group -order
set_io_pin_constraint -region top:[span 0.55 0.70] -pin_names $time_pins  -group -order
set_io_pin_constraint -region top:[span 0.70 0.88] -pin_names $pay_pins   -group -order
set_io_pin_constraint -region top:[span 0.88 0.98] -pin_names $ring_pins  -group -order

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 1.0

write_db $::env(STAGE_OUT)
