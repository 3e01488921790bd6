# ==============================================================================
# macros.tcl           Elastic buffer south, payload bank above logic
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------

proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro of $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set elastic [find_macro RM_IHPSG13_2P_*]
set payload [find_macro RM_IHPSG13_1P_512x64_*]

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set core     [$block getCoreArea]
set halo     [ord::microns_to_dbu $::env(MACRO_HALO)]
set site     [[lindex [$block getRows] 0] getSite]
set step_x   [$site getWidth]
set step_y   [$site getHeight]
set core_x1  [$core xMin]
set core_y1  [$core yMin]
set core_x2  [$core xMax]
set core_y2  [$core yMax]

proc snap {value step origin} {
  expr {$origin + $step * round(double($value - $origin) / $step)}
}

proc centred_x {inst} {
  set width [[$inst getMaster] getWidth]
  snap [expr {($::core_x1 + $::core_x2 - $width) / 2}] $::step_x $::core_x1
}

# The payload bank splits the free height between the main logic band below it
# and the north band, in the ratio of the logic that each band holds.
set elastic_height [[$elastic getMaster] getHeight]
set payload_height [[$payload getMaster] getHeight]
set free_height    [expr {$core_y2 - $core_y1 - $elastic_height - $payload_height - 3 * $halo}]
set main_height    [expr {round($::env(MAIN_BAND_SHARE) * $free_height)}]
set payload_y      [snap [expr {$core_y1 + $elastic_height + 2 * $halo + $main_height}] $step_y $core_y1]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Both banks are mirrored about x (MX), so their pin edge faces north and their
# Metal4 supply pins keep running upright under the Metal5 straps.
$elastic setOrient MX
$elastic setLocation [centred_x $elastic] $core_y1
$elastic setPlacementStatus FIRM

$payload setOrient MX
$payload setLocation [centred_x $payload] $payload_y
$payload setPlacementStatus FIRM

foreach inst [list $elastic $payload] {
  set box [$inst getBBox]
  puts [format "%-24s %-34s %-3s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

check_macros

write_db $::env(STAGE_OUT)
