#!/usr/bin/env bash
# build and run the tree_stage unit bench, then check that a swapped expected node message fails it
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_tree}
threads=${THREADS:-2}
bench="$root/tests/unit/tree_stage"

mkdir -p "$build"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -O3 \
  -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ \
  --top-module tb_tree_stage \
  --Mdir "$build/obj" -o tb_tree_stage \
  "$root/rtl/vcb_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/models/fakeram7_64x256.sv" \
  "$root/rtl/vcb_clock_gate.sv" \
  "$root/rtl/vcb_sram_64x256.sv" \
  "$root/rtl/job_dispatch.sv" \
  "$root/rtl/tree_stage.sv" \
  "$root/rtl/digest_tx.sv" \
  "$bench/tree_bench_pkg.sv" \
  "$bench/engine_timing_model.sv" \
  "$bench/tb_tree_stage.sv" > "$build/verilator.log"

"$build/obj/tb_tree_stage" "$@" | tee "$build/run.log"

echo "negative check: left and right swapped in the expected node message"
if "$build/obj/tb_tree_stage" +only=height7 +swap_expected > "$build/negative.log" 2>&1; then
  echo "FAIL: the bench passed with a swapped expected message"
  exit 1
fi
grep -m 3 "wrong message" "$build/negative.log" || true
grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/negative.log" | sed 's/^/  negative run: /'
echo "negative check: the bench failed as required"
