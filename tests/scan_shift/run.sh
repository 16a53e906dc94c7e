#!/bin/bash
# Scan shift simulation of every chain on the layout netlist
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/scan_shift
results=$root/build/flow/results/asap7/usakos_llr/base
kit=$FLOW_HOME/platforms/asap7/verilog

cut=0
if [ "${1:-}" = "--cut-link" ]; then
  cut=1
  shift
fi
odb=${1:-$results/6_final.odb}
if [ $# -eq 0 ] && [ ! -f "$odb" ]; then
  odb=$results/3_place.odb
fi
chains=${2:-$(dirname "$odb")/scan_chains.txt}
for file in "$odb" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "shift: missing $file"
    echo "shift: FAIL"
    exit 1
  fi
done
mkdir -p "$work"
echo "shift: $odb with the chain order in $chains"

# chain lengths from the stitch report
lengths=()
count=0
while read -r word index flops lockups; do
  if [ "$word" = "chain" ]; then
    lengths+=("+length$index=$flops")
    count=$((count + 1))
    echo "shift: chain $index has $flops flops and $lockups lockup latches"
  fi
done < "$chains"
if [ "$count" -ne 16 ]; then
  echo "shift: $count chains in $chains, 16 expected"
  echo "shift: FAIL"
  exit 1
fi

# For the failing case, cut the link into the middle flop of chain 0.
cut_name=""
if [ $cut -eq 1 ]; then
  flops=$(awk '$1 == "chain" && $2 == 0 {print $3}' "$chains")
  cut_name=$(awk -v middle=$((flops / 2)) '$1 == 0 && $3 == "flop" {if (seen++ == middle) {print $4; exit}}' "$chains")
fi

# Write the netlist, then name every cell by its RVT twin, since the kit
# has models for RVT only and the Vt flavours share their function.
SHIFT_ODB=$odb SHIFT_NETLIST=$work/usakos_llr.v SHIFT_CUT=$cut_name \
  openroad -no_init -no_splash -threads 4 -exit "$root/tests/scan_shift/netlist.tcl" 2>&1 \
  | grep -v "STA-1111" | tee "$work/netlist.log"
if [ ! -s "$work/usakos_llr.v" ]; then
  echo "shift: no netlist written"
  echo "shift: FAIL"
  exit 1
fi
lockup_line=$(grep '^shift: lockup clocks: ' "$work/netlist.log" || true)
if [ -z "$lockup_line" ]; then
  echo "shift: no lockup clock check in the netlist step"
  echo "shift: FAIL"
  exit 1
fi
lockup_misplaced=$(echo "$lockup_line" | awk '{print $4}')
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/usakos_llr.v" > "$work/usakos_llr_rvt.v"

echo "shift: compiling with Icarus"
iverilog -g2012 -o "$work/shift.vvp" -s tb_scan_shift \
  "$root/tests/scan_shift/tb_scan_shift.sv" "$work/usakos_llr_rvt.v" \
  "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/stdcell/empty.v" \
  "$root/sim/fakeram_256x128.sv" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "shift: FAIL (compile)"
  exit 1
}

echo "shift: simulating"
vvp -n "$work/shift.vvp" "${lengths[@]}" | tee "$work/shift.log"
if [ "$(tail -n 2 "$work/shift.log" | grep -c '^shift: PASS$')" -ne 1 ]; then
  exit 1
fi
if [ "$lockup_misplaced" != "0" ]; then
  echo "shift: $lockup_misplaced lockup latches off their source's clock net"
  echo "shift: FAIL"
  exit 1
fi
