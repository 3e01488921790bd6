# ==============================================================================
# detail_place.tcl     Electrical repair and legal placement
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every data port gets a buffer of its own beside the pin, so that the level
# above sees one known input load and output driver. Clock ports are left to
# the clock trees.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports puts a buffer next to its logic, which at the top can be
# across a partition from the pin. Each goes to its pin instead.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} continue
    lassign [$bterm getFirstPinLocation] ok x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
  }
}

# Long outputs of hardened blocks get a buffer at the pin (electrical.tcl)
if {[info exists ::env(BLOCK_OUTPUT_BUFFER)]} {
  source $::env(ROOT)/flow/scripts/electrical.tcl
  set added [buffer_block_outputs $::env(BLOCK_OUTPUT_BUFFER) $::env(BLOCK_OUTPUT_MIN_UM)]
  puts "block output buffers $added"
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

repair_design {*}$::repair_margins

# repair_design can leave a buf_1 on a long net of high fanout (245 fF on the
# top's head_floor_valid, 1.5 ns of slew). Setup repair sizes such drivers up
# now, so that the placed figure is not a full nanosecond pessimistic.
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros
check_constraints

estimate_parasitics -placement
report_stage_timing placement
report_design_area

write_db $::env(STAGE_OUT)
