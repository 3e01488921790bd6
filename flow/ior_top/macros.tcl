# ==============================================================================
# macros.tcl           Partition row south, epoch banks north
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

set core    [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]
set margin  [ord::microns_to_dbu $::env(PARTITION_MARGIN)]
set gap     [ord::microns_to_dbu $::env(EPOCH_GAP)]
set site    [[lindex [$block getRows] 0] getSite]
set step_x  [$site getWidth]

proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc snap {value} {
  set origin [$::core xMin]
  expr {$origin + $::step_x * round(double($value - $origin) / $::step_x)}
}

set partitions {}
set banks      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ior_lane"} {
    lappend partitions $inst
  } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
    lappend banks $inst
  }
}
if {[llength $partitions] != 4 || [llength $banks] != 2} {
  error "expected four partitions and two epoch banks, found [llength $partitions] and [llength $banks]"
}

# ------------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------------

# Lane 0 sits west. Every partition keeps R0, so its lane pins face south.
# PORT_BUFFER_ROWS rows below the row and its halo hold the buffers of the
# lane ports, each at its pin.
set row_height [$site getHeight]
set row_y [expr {[$core yMin] + $row_height * int(ceil(($::env(PORT_BUFFER_ROWS) * $row_height + \
  [ord::microns_to_dbu $::env(MACRO_HALO)]) / double($row_height)))}]
set x [expr {[$core xMin] + $margin}]
foreach inst [by_name $partitions] {
  $inst setOrient R0
  $inst setLocation [snap $x] $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}

# ------------------------------------------------------------------------------
# Epoch banks
# ------------------------------------------------------------------------------

# Both banks keep R0, so their pins face south towards the merge and drain at
# the centre. The core clock pin and its mux sit in the gap between them.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set banks  [by_name $banks]
set west   [lindex $banks 0]
set east   [lindex $banks 1]
set top    [expr {[$core yMax] - [[$west getMaster] getHeight]}]

$west setOrient R0
$west setLocation [snap [expr {$centre - $gap / 2 - [[$west getMaster] getWidth]}]] $top
$west setPlacementStatus FIRM

$east setOrient R0
$east setLocation [snap [expr {$centre + $gap / 2}]] $top
$east setPlacementStatus FIRM

foreach inst [concat $partitions $banks] {
  set box [$inst getBBox]
  puts [format "%-24s %-34s %-3s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

check_macros

write_db $::env(STAGE_OUT)
