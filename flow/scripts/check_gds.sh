#!/bin/bash
# ==============================================================================
# check_gds.sh         Stops on a layout stream with missing parts
# ==============================================================================

log=$1

# The reader loses vias and cells with warnings only
if grep -iE "^\[ERROR|warning" "$log" | grep -v "Matches GDS_ALLOW_EMPTY"; then
  echo "$log: the stream is missing parts"
  exit 1
fi

if ! grep -q "No orphan cells in the final layout" "$log"; then
  echo "$log: the stream did not finish"
  exit 1
fi
