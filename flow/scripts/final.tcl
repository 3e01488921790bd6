# ==============================================================================
# final.tcl            Final database, netlist and parasitics
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

global_connect
check_supplies

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
set stem [file rootname $::env(STAGE_OUT)]
write_db  $::env(STAGE_OUT)
write_def $stem.def

# Fillers leave the netlist. Antenna diodes stay, since they load their nets.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $stem.v

# ------------------------------------------------------------------------------
# Parasitics per corner
# ------------------------------------------------------------------------------

# The kit's rules are nominal. Each corner is extracted afresh and its ground
# and coupling capacitance scaled.
foreach corner {slow fast typ} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale $::env(RC_SCALE_[string toupper $corner])
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef ${stem}_$corner.spef
  if {![file exists ${stem}_$corner.spef]} {
    error "no parasitics were extracted for the $corner corner"
  }
}
