# ==============================================================================
# power_netlist.tcl    Netlist of a stage database, fillers left out
# ==============================================================================

read_db $::env(STAGE_IN)

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST)
