#!/bin/bash
# ============================================================================
# run_width.sh : lane bench on a lane built with WORD_BITS = 16
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
out_dir="${LANE_WIDTH_OUT:-build/tblane/width16}"
: "${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}"

# Kit cells instantiated by the RTL (clock gate) come from the kit's own models
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "LANE_WIDTH FAIL: $cells not found"; exit 1; }
mkdir -p "$out_dir"

# The lane's sources in the order of its design file
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/qev_lane.json"))["files"]))') || {
  echo "LANE_WIDTH FAIL: designs/qev_lane.json not read"
  exit 1
}

# Build; the kit models come last because they set their own timescale. The
# bench's field reference becomes one very long function that takes minutes
# to optimise, and the run is short, so the build is not optimised.
verilator --binary --timing --timescale 1ns/1ps --top-module qev_lane_tb -DLANE_WORD_BITS=16 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  -j 4 --output-split 20000 -CFLAGS -O0 --Mdir "$out_dir/obj" -o bench \
  tb/models/fakeram7_64x256.sv $sources tb/lane/qev_lane_tb.sv "$cells" > "$out_dir/build.log" 2>&1 || {
  tail -n 20 "$out_dir/build.log"
  echo "LANE_WIDTH FAIL: Verilator could not build the bench"
  exit 1
}

# One point into an idle lane; a failed assertion stops the run without a verdict
"$out_dir/obj/bench" +verilator+seed+1 +test=single +period_ns=1.176 > "$out_dir/run.log" 2>&1
status=$?
grep -v "^- " "$out_dir/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out_dir/run.log" || grep -q "BENCH FAIL\|%Error" "$out_dir/run.log"; then
  echo "LANE_WIDTH FAIL: the run at WORD_BITS = 16 did not pass, see $out_dir/run.log"
  exit 1
fi
echo "LANE_WIDTH PASS"
