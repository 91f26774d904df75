#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_reset_skew}
seed=${SEED:-1}
trials=${TRIALS:-400}
simcells=$(yosys-config --datdir)/simcells.v

# gate netlist of one version of ctrl_regs and vcb_snapshot_cdc, with a delay on every reset sink
build_bench() {
  local out=$build/$1
  local units=$2
  mkdir -p "$out"
  SKEW_RTL=$units SKEW_BUILD=$out yosys -q -l "$out/yosys.log" -c "$here/synth.tcl" > "$out/split.log"
  sed "s/^split_reset: /  $1: /" "$out/split.log"
  iverilog -g2012 -o "$out/tb_reset_skew" -P tb_reset_skew.SINKS="$(wc -l < "$out/sinks.txt")" \
    "$root/rtl/vcb_pkg.sv" \
    "$units/ctrl_regs.sv" \
    "$root/rtl/vcb_reset_sync.sv" \
    "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
    "$root/tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv" \
    "$simcells" \
    "$out/netlist.v" \
    "$here/reset_skew_delay.sv" \
    "$here/tb_reset_skew.sv"
}

run_bench() {
  vvp -n "$build/$1/tb_reset_skew" +seed="$seed" +trials="$trials" > "$build/$1/run.log" 2>&1
}

# the held copy and the status registers clearing straight from rst, as before the registered copies, must give
# mixed snapshots
echo "negative check: ctrl_regs and vcb_snapshot_cdc clearing straight from the synchronized reset"
mkdir -p "$build/previous"
sed 's/if (status_rst/if (rst/' "$root/rtl/ctrl_regs.sv" > "$build/previous/ctrl_regs.sv"
sed 's/if (held_rst)/if (core_rst)/' "$root/rtl/vcb_snapshot_cdc.sv" > "$build/previous/vcb_snapshot_cdc.sv"
if [ "$(grep -c 'if (rst' "$build/previous/ctrl_regs.sv")" != 8 ] || ! grep -q 'if (core_rst)' "$build/previous/vcb_snapshot_cdc.sv"; then
  echo "FAIL: the reset conditions to undo were not found in the RTL"
  exit 1
fi
build_bench previous "$build/previous"
if run_bench previous; then
  echo "FAIL: the bench passed with the registers clearing straight from the reset"
  exit 1
fi
{ grep -m 2 "^FAIL" "$build/previous/run.log" || true; grep -E "^(first edge|second edge|[0-9]+ snapshots straddled|[0-9]+ passed)" \
  "$build/previous/run.log"; } | sed 's/^/  negative run: /'
if ! grep -q -E "^[0-9]+ snapshots straddled the reset .*, [1-9][0-9]* of them mixed$" "$build/previous/run.log"; then
  echo "FAIL: the bench failed with the registers clearing straight from the reset, but without a mixed snapshot"
  exit 1
fi
echo "negative check: the bench failed as required"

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
