#!/usr/bin/env bash
# build and run the b2s_engine unit bench, then check that a wrong expected digest fails it
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_engine}
threads=${THREADS:-2}

mkdir -p "$build"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-ASCRANGE \
  --top-module tb_b2s_engine \
  --Mdir "$build/obj" -o tb_b2s_engine \
  "$root/rtl/vcb_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/vcb_clock_gate.sv" \
  "$root/rtl/b2s_add_step.sv" \
  "$root/rtl/b2s_engine.sv" \
  "$root/tests/unit/b2s_engine/tb_b2s_engine.sv" > "$build/verilator.log"

vectors="$root/tests/cases/b2s_engine_vectors.hex"
"$build/obj/tb_b2s_engine" +verilator+quiet +vectors="$vectors" | tee "$build/run.log"

echo "negative check: one expected digest bit flipped"
if "$build/obj/tb_b2s_engine" +verilator+quiet +vectors="$vectors" +flip_expected=17 > "$build/negative.log" 2>&1; then
  echo "FAIL: the bench passed with a wrong expected digest"
  exit 1
fi
grep -E "digest|passed" "$build/negative.log" | sed 's/^/  negative run: /'
echo "negative check: the bench failed as required"
