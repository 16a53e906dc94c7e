#!/bin/bash
# SLVT share of the standard cells in a database or netlist
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/usakos_llr/base

# the specification's ceiling, in percent of cells
limit=28
if [ "${1:-}" = "--limit" ]; then
  limit=$2
  shift 2
fi
design=${1:-$results/6_final.odb}
if [ $# -eq 0 ] && [ ! -f "$design" ]; then
  design=$results/3_place.odb
fi
if [ ! -f "$design" ]; then
  echo "slvt: missing $design"
  echo "slvt: FAIL"
  exit 1
fi
echo "slvt: counting cells in $design"

# Count kit cells by name. Tap, filler and decap cells carry no logic and
# are left out, as are the SRAMs.
case $design in
  *.odb)
    output=$(SLVT_ODB=$design openroad -no_init -no_splash -threads 1 -exit \
      "$root/tests/slvt_share/slvt_share.tcl" 2>&1)
    echo "$output" | grep '^slvt: [0-9]'
    counts=$(echo "$output" | sed -n 's/^slvt: counts //p') ;;
  *.v)
    counts=$(awk '$1 ~ /_ASAP7_75t_(R|L|SL)$/ && $1 !~ /^(TAPCELL|FILLER|DECAP)/ {total++; if ($1 ~ /_SL$/) slvt++}
      END {print total + 0, slvt + 0}' "$design") ;;
  *)
    echo "slvt: $design is neither a database nor a netlist"
    echo "slvt: FAIL"
    exit 1 ;;
esac
read -r total slvt <<< "$counts"
if [ -z "${total:-}" ] || [ "$total" -eq 0 ]; then
  echo "slvt: no standard cells found"
  echo "slvt: FAIL"
  exit 1
fi
share=$(awk -v s="$slvt" -v t="$total" 'BEGIN {printf "%.2f", 100 * s / t}')
echo "slvt: $slvt of $total standard cells are SLVT ($share%), limit $limit%"
if awk -v share="$share" -v limit="$limit" 'BEGIN {exit !(share <= limit)}'; then
  echo "slvt: PASS"
else
  echo "slvt: FAIL"
  exit 1
fi
