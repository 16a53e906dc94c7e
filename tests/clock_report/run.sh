#!/bin/bash
# Clock tree report at the slow and fast corners
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/clock_report
results=$root/build/flow/results/asap7/usakos_llr/base

# the specification's limits, in ps
declare -A limit=([insertion_clk_link]=350 [insertion_clk_sw]=420 [insertion_clk_rb]=420 [skew]=80 [crossing_skew]=80)
corners="slow fast"
spef=""
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corners=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --limit)
      name=${2%%=*}
      if [ -z "${limit[$name]+set}" ]; then
        echo "clock: unknown limit $name"
        exit 2
      fi
      limit[$name]=${2#*=}
      shift 2 ;;
    *) break ;;
  esac
done
odb=${1:-$results/6_final.odb}
if [ $# -eq 0 ] && [ ! -f "$odb" ]; then
  odb=$results/4_cts.odb
fi
for file in "$odb" ${spef:+"$spef"}; do
  if [ ! -f "$file" ]; then
    echo "clock: missing $file"
    echo "clock: FAIL"
    exit 1
  fi
done
mkdir -p "$work"
limits=""
for name in "${!limit[@]}"; do
  limits="$limits $name ${limit[$name]}"
done

status=0
for corner in $corners; do
  variable=$(echo "$corner" | tr a-z A-Z)_LIB_FILES
  libs=$(make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/config.mk" "print-$variable" | sed -n "s/^$variable: //p")
  platform=$(make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/config.mk" print-PLATFORM_DIR | sed -n "s/^PLATFORM_DIR: //p")
  if [ -z "$libs" ]; then
    echo "clock: no Liberty files for the $corner corner"
    status=1
    continue
  fi
  echo "clock: $corner corner"
  CLOCK_CORNER=$corner CLOCK_LIBS=$libs CLOCK_ODB=$odb CLOCK_SPEF=$spef PLATFORM_DIR=$platform \
    CLOCK_SDC=$root/constraints/usakos_llr_func.sdc CLOCK_LIMITS=$limits \
    openroad -no_init -no_splash -threads 4 -exit "$root/tests/clock_report/clock_report.tcl" \
    > "$work/$corner.log" 2>&1
  grep '^clock: ' "$work/$corner.log"
  if ! tail -n 1 "$work/$corner.log" | grep -q '^clock: PASS'; then
    grep -E '^(Error|\[ERROR)' "$work/$corner.log" | head -5
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "clock: PASS"
else
  echo "clock: FAIL"
fi
exit $status
