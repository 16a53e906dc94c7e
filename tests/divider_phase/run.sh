#!/bin/sh
# Divider phase simulation of llr_clock_reset (Icarus)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=$root/build/divider_phase
mkdir -p "$out"

# compile against the kit's cell models
echo "divider_phase: compiling"
iverilog -g2012 -Wno-timescale -o "$out/tb.vvp" -s tb_divider_phase \
  "$here/tb_divider_phase.sv" \
  "$root/rtl/llr_clock_reset.sv" \
  "$root/rtl/llr_clock_mux.sv" \
  "$root/rtl/llr_sync.sv" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$out/compile.log"
  echo "FAIL divider_phase: compile error"
  exit 1
fi

# run and take the verdict from the last line
echo "divider_phase: running $*"
vvp -n "$out/tb.vvp" "$@" | tee "$out/run.log"
if tail -n 5 "$out/run.log" | grep -q "^PASS divider_phase"; then
  exit 0
fi
grep -q "^FAIL divider_phase" "$out/run.log" || echo "FAIL divider_phase: no verdict"
exit 1
