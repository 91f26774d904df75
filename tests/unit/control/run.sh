#!/usr/bin/env bash
# build and run the control unit bench, check that a planted wrong expectation fails it, then run the error count proof
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}
threads=${THREADS:-2}
seed=${SEED:-1}

mkdir -p "$build"
verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
  -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ -Wno-ZERODLY -Wno-SYNCASYNCNET \
  --x-assign unique --x-initial unique \
  --top-module tb_control \
  --Mdir "$build/obj" -o tb_control \
  "$root/rtl/vcb_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv" \
  "$root/tb/cells/AO22x2_ASAP7_75t_R.sv" \
  "$root/rtl/vcb_clock_gate.sv" \
  "$root/rtl/vcb_sync.sv" \
  "$root/rtl/vcb_reset_sync.sv" \
  "$root/rtl/vcb_clock_mux.sv" \
  "$root/rtl/vcb_start_cdc.sv" \
  "$root/rtl/vcb_snapshot_cdc.sv" \
  "$root/rtl/ctrl_regs.sv" \
  "$root/rtl/ring_node.sv" \
  "$here/tb_ring_neighbour.sv" \
  "$here/tb_control.sv" > "$build/verilator.log"

run() {
  "$build/obj/tb_control" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$1" +seed="$1" "${@:2}"
}

if ! run "$seed" 2>&1 | tee "$build/run.log"; then
  grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/run.log" | tail -n 1
  exit 1
fi

echo "negative check: one expected outcome inverted"
if run "$seed" +plant=1 > "$build/negative.log" 2>&1; then
  echo "FAIL: the bench passed with a wrong expectation"
  exit 1
fi
grep -E "^FAIL|passed" "$build/negative.log" | sed 's/^/  negative run: /'
echo "negative check: the bench failed as required"

echo "error count proof"
cd "$here"
for task in prove cover; do
  if ! sby -f -d "$build/count_$task" ctrl_regs_count.sby "$task" > "$build/count_$task.log"; then
    grep -E "Assert failed|Unreached|DONE" "$build/count_$task.log"
    exit 1
  fi
  tail -n 1 "$build/count_$task.log"
done
