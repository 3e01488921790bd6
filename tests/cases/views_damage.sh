#!/bin/bash
# ==============================================================================
# views_damage.sh      One fault in each kind of hand-off view
# ==============================================================================

# Usage: views_damage.sh SOURCE_FOLDER DAMAGED_FOLDER LEVEL
#   LEF            outline 10 um wider than the die
#   Liberty        fast model's pin ack renamed ack_x
#   supply netlist first cell's VDD pin tied to VSS
#   SPEF           first net driven by a cell dropped from the slow corner
#   SDC            typical func constraints naming a port that does not exist
#   GDS            stream cut to half its length
set -euo pipefail
source_dir=$1
damaged=$2
level=$3

mkdir -p "$damaged"
cp "$source_dir"/$level* "$damaged"/

awk '!done && /^  SIZE / { $2 += 10; done = 1; print "  " $0; next } { print }' \
  "$source_dir/$level.lef" > "$damaged/$level.lef"
sed -i 's/pin("ack")/pin("ack_x")/' "$damaged/${level}_fast.lib"
sed -i '0,/\.VDD(VDD)/s//.VDD(VSS)/' "$damaged/$level.pg.v"
awk '
  /^\*D_NET / && !dropped { held = $0; inside = 1; section = ""; next }
  inside {
    section = section $0 "\n"
    if ($0 ~ /^\*END/) {
      inside = 0
      if (!dropped && section ~ /\*I [^ ]+:[A-Z]+ O/) { dropped = 1; next }
      printf "%s\n%s", held, section
    }
    next
  }
  { print }
  END { if (!dropped) exit 1 }
' "$source_dir/$level.slow.spef" > "$damaged/$level.slow.spef"
sed -i '0,/get_ports {rx_data\[0\]}/s//get_ports {rx_data_x[0]}/' "$damaged/$level.func.typ.sdc"
size=$(stat -c %s "$source_dir/$level.gds")
head -c $((size / 2)) "$source_dir/$level.gds" > "$damaged/$level.gds"

# Each fault must have landed
! cmp -s "$source_dir/$level.lef" "$damaged/$level.lef"
! cmp -s "$source_dir/${level}_fast.lib" "$damaged/${level}_fast.lib"
! cmp -s "$source_dir/$level.pg.v" "$damaged/$level.pg.v"
! cmp -s "$source_dir/$level.slow.spef" "$damaged/$level.slow.spef"
! cmp -s "$source_dir/$level.func.typ.sdc" "$damaged/$level.func.typ.sdc"
echo "views of $level damaged in $damaged"
