#!/bin/bash
# ============================================================================
# run.sh : build and run the unit benches in Verilator
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
rtl_dir="${UNIT_RTL:-rtl}"
out_dir="${UNIT_OUT:-build/tbunit}"
: "${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}"

# Kit cells instantiated by the RTL (clock gate) come from the kit's own models
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "UNIT FAIL: $cells not found"; exit 1; }
mkdir -p "$out_dir"

benches="${*:-$(ls tb/unit/*_tb.sv)}"
[ -n "$benches" ] || { echo "UNIT FAIL: no bench in tb/unit"; exit 1; }

failed=0
for bench in $benches; do
  name=$(basename "$bench" .sv)

  # Kit models come last because they set their own timescale
  if ! verilator --binary --timing --timescale 1ns/1ps --top-module "$name" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
      -j 4 -CFLAGS -O1 --Mdir "$out_dir/$name" -o bench \
      "$rtl_dir"/common/*.sv "$rtl_dir"/lane/*.sv "$rtl_dir"/cluster/*.sv tb/models/*.sv "$bench" "$cells" \
      > "$out_dir/$name.build.log" 2>&1; then
    echo "FAIL $name: Verilator could not build it, see $out_dir/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  "$out_dir/$name/bench" +verilator+seed+1 > "$out_dir/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$out_dir/$name.log" && ! grep -q "BENCH FAIL\|%Error" "$out_dir/$name.log"; then
    echo "PASS $name"
  else
    grep "BENCH FAIL\|%Error" "$out_dir/$name.log" | head -n 5
    echo "FAIL $name, see $out_dir/$name.log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] && echo "UNIT PASS" || { echo "UNIT FAIL: $failed benches"; exit 1; }
