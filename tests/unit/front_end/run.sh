#!/usr/bin/env bash
# build the front-end unit bench, check that a wrong expected leaf fails it, then run it
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_front}
threads=${THREADS:-2}
seed=${SEED:-1}

mkdir -p "$build"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ \
  --x-assign unique --x-initial unique \
  --top-module tb_front_end \
  --Mdir "$build/obj" -o tb_front_end \
  "$root/rtl/vcb_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/tb/models/fakeram7_64x256.sv" \
  "$root/rtl/vcb_clock_gate.sv" \
  "$root/rtl/vcb_sram_256x64.sv" \
  "$root/rtl/vcb_sram_64x256.sv" \
  "$root/rtl/lde_rx.sv" \
  "$root/rtl/tile_buffer.sv" \
  "$root/rtl/leaf_pack.sv" \
  "$root/tests/unit/front_end/tb_front_end.sv" > "$build/verilator.log"

run() {
  "$build/obj/tb_front_end" +verilator+quiet +verilator+seed+"$seed" +verilator+rand+reset+2 "$@"
}

echo "negative check: one expected leaf of batch 1 changed"
if run +plant_bad_expectation=3 > "$build/negative.log" 2>&1; then
  echo "FAIL: the bench passed with a wrong expected leaf"
  exit 1
fi
grep -E "^cycle|passed" "$build/negative.log" | head -n 2 | sed 's/^/  negative run: /'
echo "negative check: the bench failed as required"

status=0
run > "$build/run.log" 2>&1 || status=$?
grep -v -E "passed, [0-9]+ failed$" "$build/run.log" || true
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  summary="0 passed, 1 failed"
  status=1
fi
echo "$summary"
exit "$status"
