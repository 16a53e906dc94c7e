#!/bin/sh
# Four-state reset check of usakos_llr (Icarus)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=$root/build/xcheck
mkdir -p "$out"

# take the RTL list from the design description
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$files" ]; then
  echo "FAIL xcheck: no RTL files in design.json"
  exit 1
fi

# compile with the SRAM model and the kit's clock mux and clock gate models
echo "xcheck: compiling"
(cd "$root" && iverilog -g2012 -Wno-timescale -o "$out/tb.vvp" -s tb_xcheck \
  $files \
  sim/fakeram_256x128.sv \
  "$here/tb_xcheck.sv" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v") > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | grep -v "sorry: constant selects" | head -40
if [ $status -ne 0 ]; then
  echo "FAIL xcheck: compile error"
  exit 1
fi

# run and take the verdict from the last lines
echo "xcheck: running $*"
vvp -n "$out/tb.vvp" "$@" | tee "$out/run.log"
if tail -n 5 "$out/run.log" | grep -q "^PASS xcheck"; then
  exit 0
fi
grep -q "^FAIL xcheck" "$out/run.log" || echo "FAIL xcheck: no verdict"
exit 1
