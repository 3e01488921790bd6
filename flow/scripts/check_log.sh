#!/bin/bash
# ==============================================================================
# check_log.sh         Stops a stage on warnings that hide a fault
# ==============================================================================

log=$1

# A constraint that matches nothing
if grep -E "^\[WARNING STA-[0-9]+\] .* not found\.$|no valid objects specified" "$log"; then
  echo "$log: a constraint names an object that does not exist"
  exit 1
fi

# An error that the tool reported and survived
if grep -E "^\[ERROR |^Error: |Segmentation fault|core dumped" "$log"; then
  echo "$log: the tool reported an error"
  exit 1
fi
