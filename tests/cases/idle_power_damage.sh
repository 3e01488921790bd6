#!/usr/bin/env bash
# ==============================================================================
# idle_power_damage.sh  Damaged activity files for idle_power.tcl
# ==============================================================================

set -euo pipefail
idle=$1
load=$2
out=$3
mkdir -p "$out"

# Idle activity equal to the load
cp "$load" "$out/idle_as_load.vcd"

# Idle activity with every variable below the design's own scope renamed, so
# that no cell pin and no partition pin finds its value
awk '
  /^ *\$scope/   { depth++ }
  /^ *\$upscope/ { depth-- }
  /^ *\$var/ && depth > 3 { $5 = "lost_" $5 }
  { print }
' "$idle" > "$out/idle_nets_only.vcd"
