#!/usr/bin/env bash
# build and run the tree_stage unit bench, then check that a swapped expected node message fails it, and that a
# pending memory whose read flag ignores the enable breaks the memory rule
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_tree}
threads=${THREADS:-2}
bench="$root/tests/unit/tree_stage"

mkdir -p "$build"
build_bench() {
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -O3 \
    -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ \
    --top-module tb_tree_stage \
    --Mdir "$1" -o tb_tree_stage \
    "$root/rtl/vcb_pkg.sv" \
    "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
    "$root/tb/models/fakeram7_64x256.sv" \
    "$root/rtl/vcb_clock_gate.sv" \
    "$2" \
    "$root/rtl/job_dispatch.sv" \
    "$root/rtl/tree_stage.sv" \
    "$root/rtl/digest_tx.sv" \
    "$bench/tree_bench_pkg.sv" \
    "$bench/engine_timing_model.sv" \
    "$bench/pending_memory_checker.sv" \
    "$bench/tb_tree_stage.sv" > "$1.log"
}
build_bench "$build/obj" "$root/rtl/vcb_sram_64x256.sv"

"$build/obj/tb_tree_stage" "$@" | tee "$build/run.log"

echo "negative check: left and right swapped in the expected node message"
if "$build/obj/tb_tree_stage" +only=height7 +swap_expected > "$build/negative.log" 2>&1; then
  echo "FAIL: the bench passed with a swapped expected message"
  exit 1
fi
grep -m 3 "wrong message" "$build/negative.log" || true
grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/negative.log" | sed 's/^/  negative run: /'
echo "negative check: the bench failed as required"

echo "negative check: the pending memory's read flag set in every cycle without a write"
sed 's/read_done <= enable & ~write;/read_done <= ~write;/' "$root/rtl/vcb_sram_64x256.sv" > "$build/read_flag_stuck.sv"
if cmp -s "$root/rtl/vcb_sram_64x256.sv" "$build/read_flag_stuck.sv"; then
  echo "FAIL: the read flag of the pending memory was not found"
  exit 1
fi
build_bench "$build/stuck" "$build/read_flag_stuck.sv"
if "$build/stuck/tb_tree_stage" +only=height7 > "$build/stuck.log" 2>&1; then
  echo "FAIL: the bench passed with the read flag stuck"
  exit 1
fi
grep -m 2 "pending memory" "$build/stuck.log" || true
echo "negative check: the bench failed as required"
