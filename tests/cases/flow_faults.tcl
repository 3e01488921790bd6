# ==============================================================================
# flow_faults.tcl      Placed lane with a fault for each flow check
# ==============================================================================

# Each fault must stop its own check in flow/scripts/load.tcl, and the object
# that matches nothing must stop flow/scripts/check_log.sh on this run's log.

source $::env(ROOT)/flow/scripts/load.tcl

set caught 0

# Unconstrained endpoints: the ring registers without their clock
delete_clock [get_clocks ring_clk]
if {[catch check_constraints message]} {
  puts "caught: $message"
  incr caught
}

# Payload bank moved onto the elastic buffer
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
    set payload $inst
  } elseif {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set elastic $inst
  }
}
$payload setPlacementStatus PLACED
$payload setLocation {*}[$elastic getLocation]
if {[catch check_macros message]} {
  puts "caught: $message"
  incr caught
}

# Unconnected supply
[[lindex [$block getInsts] 0] findITerm VDD] disconnect
if {[catch check_supplies message]} {
  puts "caught: $message"
  incr caught
}

# Constraint that matches nothing
set_false_path -to [get_ports no_such_port]

puts "flow checks caught $caught of 3 faults"
