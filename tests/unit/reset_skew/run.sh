#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_reset_skew}
seed=${SEED:-1}
trials=${TRIALS:-400}
root_trials=${ROOT_TRIALS:-200}
simcells=$(yosys-config --datdir)/simcells.v

# gate netlist of one version of ctrl_regs, vcb_snapshot_cdc and digest_tx, with a delay on every reset sink
build_bench() {
  local out=$build/$1
  local units=$2
  mkdir -p "$out"
  SKEW_RTL=$units SKEW_BUILD=$out yosys -q -l "$out/yosys.log" -c "$here/synth.tcl" > "$out/split.log"
  sed "s/^split_reset: /  $1: /" "$out/split.log"
  iverilog -g2012 -o "$out/tb_reset_skew" -P tb_reset_skew.SINKS="$(wc -l < "$out/sinks.txt")" \
    "$root/rtl/vcb_pkg.sv" \
    "$root/rtl/vcb_clock_gate.sv" \
    "$units/ctrl_regs.sv" \
    "$units/digest_tx.sv" \
    "$root/rtl/vcb_reset_sync.sv" \
    "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
    "$root/tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv" \
    "$simcells" \
    "$out/netlist.v" \
    "$here/reset_skew_delay.sv" \
    "$here/tb_reset_skew.sv"
}

run_bench() {
  vvp -n "$build/$1/tb_reset_skew" +seed="$seed" +trials="$trials" +root_trials="$root_trials" > "$build/$1/run.log" 2>&1
}

# a version of the RTL that must fail, and the summary line that must count its mixed snapshots
negative_run() {
  local name=$1
  local mixed=$2
  local version=$3
  build_bench "$name" "$build/$name"
  if run_bench "$name"; then
    echo "FAIL: the bench passed with $version"
    exit 1
  fi
  { grep -m 2 "^FAIL" "$build/$name/run.log" || true; grep -E "^(first edge|second edge|[0-9]+ snapshots straddled|root at the port|[0-9]+ passed)" \
    "$build/$name/run.log"; } | sed 's/^/  negative run: /'
  if ! grep -q -E "$mixed" "$build/$name/run.log"; then
    echo "FAIL: the bench failed with $version, but without the mixed snapshots expected"
    exit 1
  fi
  echo "negative check: the bench failed as required"
}

# the held copy and the status registers clearing straight from rst, as before the registered copies, must give
# mixed snapshots
echo "negative check: ctrl_regs and vcb_snapshot_cdc clearing straight from the synchronized reset"
mkdir -p "$build/previous"
sed 's/if (status_rst/if (rst/' "$root/rtl/ctrl_regs.sv" > "$build/previous/ctrl_regs.sv"
sed 's/if (held_rst)/if (core_rst)/' "$root/rtl/vcb_snapshot_cdc.sv" > "$build/previous/vcb_snapshot_cdc.sv"
cp "$root/rtl/digest_tx.sv" "$build/previous/digest_tx.sv"
if [ "$(grep -c 'if (rst' "$build/previous/ctrl_regs.sv")" != 8 ] || ! grep -q 'if (core_rst)' "$build/previous/vcb_snapshot_cdc.sv"; then
  echo "FAIL: the reset conditions to undo were not found in the RTL"
  exit 1
fi
negative_run previous "^[0-9]+ snapshots straddled the reset .*, [1-9][0-9]* of them mixed$" \
  "the registers clearing straight from the reset"

# a root counted from the reset-gated dig_tvalid must give busy and done disagreeing at the second edge
echo "negative check: digest_tx forming root_taken from the gated dig_tvalid"
mkdir -p "$build/gated_root"
cp "$root/rtl/ctrl_regs.sv" "$root/rtl/vcb_snapshot_cdc.sv" "$build/gated_root/"
sed 's/assign root_taken = transfer & dig_tlast;/assign root_taken = dig_tvalid \& dig_tready \& dig_tlast;/' "$root/rtl/digest_tx.sv" \
  > "$build/gated_root/digest_tx.sv"
if ! grep -q 'assign root_taken = dig_tvalid & dig_tready & dig_tlast;' "$build/gated_root/digest_tx.sv"; then
  echo "FAIL: the root_taken assignment to undo was not found in the RTL"
  exit 1
fi
negative_run gated_root "^root at the port .*, [1-9][0-9]* mixed\)$" "root_taken formed from the gated dig_tvalid"

# current RTL
build_bench current "$root/rtl"
status=0
run_bench current || status=$?
grep -v -E "^[0-9]+ passed, [0-9]+ failed$|finish called" "$build/current/run.log" || true
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/current/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  summary="0 passed, 1 failed"
  status=1
fi
if [ "${summary##*, }" != "0 failed" ]; then
  status=1
fi
echo "$summary"
exit "$status"
