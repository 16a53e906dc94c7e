#!/bin/bash
# Floorplan and scan check of a placed database
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
placed=${1:?usage: run.sh PLACED_ODB [FLOORPLAN_ODB]}
floorplan=${2:-$(dirname "$placed")/2_floorplan.odb}
for file in "$placed" "$floorplan" "$root/flow/config.mk"; do
  if [ ! -f "$file" ]; then
    echo "check: FAIL (missing $file)"
    exit 1
  fi
done
echo "check: $placed against the floorplan and scan targets"
LLR_PLACED_ODB=$placed LLR_FLOORPLAN_ODB=$floorplan LLR_CONFIG=$root/flow/config.mk \
  openroad -no_init -no_splash -threads 8 -exit "$root/tests/floorplan_check/check.tcl"
