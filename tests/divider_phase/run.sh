#!/bin/sh
# Divider phase simulation of llr_clock_reset (Icarus)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=$root/build/divider_phase
mkdir -p "$out"

# compile against the kit's AO22 and clock gate models
echo "divider_phase: compiling"
iverilog -g2012 -Wno-timescale -o "$out/tb.vvp" -s tb_divider_phase \
  "$here/tb_divider_phase.sv" \
  "$root/rtl/llr_clock_reset.sv" \
  "$root/rtl/llr_clock_mux.sv" \
  "$root/rtl/llr_div_gate.sv" \
  "$root/rtl/llr_sync.sv" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -40
if [ $status -ne 0 ]; then
  echo "FAIL divider_phase: compile error"
  exit 1
fi

# run
echo "divider_phase: running $*"
vvp -n "$out/tb.vvp" "$@" | tee "$out/run.log"

# Fail on the RTL's own assertions too. The bench does not count them.
if grep -q "^ERROR:" "$out/run.log"; then
  echo "FAIL divider_phase: RTL assertion failed"
  exit 1
fi

# take the verdict from the last lines
if tail -n 5 "$out/run.log" | grep -q "^PASS divider_phase"; then
  exit 0
fi
grep -q "^FAIL divider_phase" "$out/run.log" || echo "FAIL divider_phase: no verdict"
exit 1
