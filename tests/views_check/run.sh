#!/bin/bash
# Hand-off views check
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$root/build/views}
work=$views/work/check
here=$root/tests/views_check
design=usakos_llr

# the views that make views writes
libraries=()
for corner in slow fast; do
  for mode in func shift; do
    libraries+=("$views/${design}_${corner}_$mode.lib")
  done
done
files=("$views/$design.gds" "$views/$design.lef" "$views/$design.v" "$views/${design}_pg.v"
  "${libraries[@]}" "$views/$design.spef" "$views/${design}_func.sdc" "$views/${design}_shift.sdc"
  "$views/crossing_skew_slow.txt" "$views/crossing_skew_fast.txt" "$views/manifest.txt")

echo "views_check: $views"
rm -rf "$work"
mkdir -p "$work"

# presence
missing=0
for file in "${files[@]}"; do
  if [ -s "$file" ]; then
    echo "views_check: present $(basename "$file") ($(du -h "$file" | cut -f1))"
  else
    echo "views_check: FAIL missing or empty $(basename "$file")"
    missing=$((missing + 1))
  fi
done

# Read the abstract and the models in OpenROAD, on the kit's technology LEF.
tech_lef=$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/config.mk" print-TECH_LEF | sed -n 's/^TECH_LEF: //p')
if [ ! -f "$tech_lef" ]; then
  echo "views_check: FAIL no technology LEF from the flow settings"
  exit 1
fi
present=()
for library in "${libraries[@]}"; do
  [ -s "$library" ] && present+=("$library")
done
CHECK_WORK=$work CHECK_TECH_LEF=$tech_lef CHECK_LEF=$views/$design.lef CHECK_LIBS="${present[*]}" \
  timeout 600 openroad -no_init -no_splash -threads 1 -exit "$here/views_check.tcl" > "$work/openroad.log" 2>&1
status=$?
grep '^views_check:' "$work/openroad.log"
errors=$(grep -c '^\[ERROR' "$work/openroad.log")
if [ $status -ne 0 ] || [ "$errors" -ne 0 ] || ! tail -n 1 "$work/openroad.log" | grep -q '^views_check: OpenROAD read every view$'; then
  echo "views_check: FAIL OpenROAD session (exit $status, $errors errors), see $work/openroad.log"
  missing=$((missing + 1))
fi

# Compare every pin list with the netlist, and read the GDS in KLayout.
timeout 600 "$PYTHON_EXE" "$here/views_check.py" "$views" "$work" "${libraries[@]}"
status=$?
if [ $status -ne 0 ] || [ $missing -ne 0 ]; then
  echo "views_check: FAIL"
  exit 1
fi
echo "views_check: PASS"
