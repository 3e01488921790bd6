# ==============================================================================
# pdn.tcl              Lane grid on Metal5 and TopMetal1
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

set core       [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 runs upright and carries the partition's supply pins. Each VDD and
# VSS pair is kept tight and the pitch is stretched from 75.6 um until a pair
# lands in each side column beside the banks. A column that holds only one
# net's strap leaves the other net's rail stubs there unconnected.
set strap_width   2.2
set strap_spacing 3.0
set strap_margin  8.0
set span          [expr {$core_width - 2 * $strap_margin - 2 * $strap_width - $strap_spacing}]
set strap_count   [expr {round($span / 75.6)}]
set strap_pitch   [expr {0.01 * round(100.0 * $span / $strap_count)}]

# Metal5 runs horizontally, parallel to the rails, and crosses TopMetal1 only.
# Each strap lies midway between two rails. On a rail, or 2 um wide, it came
# too close to the rail's via stacks up to TopMetal1, and pdngen stopped on
# the rails left without a stack (PDN-0179).
set mesh_width 1.0
set mesh_pitch [expr {14 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {7 * $row_height - $mesh_width}] \
  -offset [expr {6.5 * $row_height - $mesh_width / 2}] -starts_with POWER
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_margin
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4. Their own denser
# Metal5 straps cross every one of those pins.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The grid itself is checked after placement, once every cell sits on a rail.
check_supplies

# Metal5 straps outside the SRAM grids, one per net every mesh pitch
set core_height [ord::dbu_to_microns [$core dy]]
foreach net {VDD VSS} {
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" &&
          [ord::dbu_to_microns [$box getDX]] > 0.9 * $core_width} {
        incr straps
      }
    }
  }
  puts "$net: $straps Metal5 straps across the core"
  if {$straps < int($core_height / $mesh_pitch) / 2} {
    error "$net has $straps full-width Metal5 straps"
  }
}
puts [format "TopMetal1 %d pairs at %.2f um, Metal5 every %.2f um a net" \
  [expr {$strap_count + 1}] $strap_pitch $mesh_pitch]

write_db $::env(STAGE_OUT)
