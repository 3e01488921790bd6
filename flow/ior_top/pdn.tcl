# ==============================================================================
# pdn.tcl              Top grid on TopMetal1 and TopMetal2
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# TopMetal2 runs across the whole die, partitions included. TopMetal1 serves
# the top's own rows and stops at the partitions, whose TopMetal1 is their own.
# The first TopMetal2 strap runs over the port buffer rows below the
# partitions, where the TopMetal1 straps end short of the partitions' halo.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 7.56
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Partitions are joined from TopMetal2 to their TopMetal1 supply pins alone.
define_pdn_grid -macro -name partition -cells ior_lane -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The epoch banks' VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5
# straps across each bank pick up every pin they cross.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 4.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The grid itself is checked after placement, once every cell sits on a rail.
check_supplies

write_db $::env(STAGE_OUT)
