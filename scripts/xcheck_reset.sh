#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${XCHECK_SEED:-1}
design=${XCHECK_DESIGN:-design.json}
out=${XCHECK_OUT:-$root/build/xcheck}
# The folder whose cell models and X-check bench are used: the project's, or an ECO's copy.
tb_root=${XCHECK_TB_ROOT:-$root}
limit_s=${XCHECK_TIMEOUT_S:-1200}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

cd "$root" || fail "no project root"
mkdir -p "$out" || fail "cannot make $out"

# simulator command
sim=$(make -s -f tools/sim.mk sim-command) || fail "no simulator command from tools/sim.mk"
[ -n "$sim" ] || fail "empty simulator command"

# file list and defines
[ -f "$design" ] || fail "no design JSON $design"
[ -f "$tb_root/tb/cells/sg13g2_slgcp_1.v" ] || fail "no clock gate model in $tb_root/tb/cells"
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))') \
  || fail "cannot read the RTL files from $design"
defines=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'")).get("defines") or []))') \
  || fail "cannot read the defines from $design"
# SRAM models of the design's macros, with their shared core model
macros=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["macros"]))') \
  || fail "cannot read the macros from $design"
[ -n "$macros" ] || fail "no macro in $design"
models=()
for macro in $macros; do
  models+=("$sram_models/$macro.v")
done
models+=("$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing SRAM model $model"
done
{
  echo "+define+FUNCTIONAL"
  for define in $defines; do
    echo "+define+$define"
  done
  echo "--timescale 1ns/1ps"
  printf '%s\n' "${models[@]}"
  for model in "$tb_root"/tb/cells/*.v; do
    echo "$model"
  done
  for file in $rtl; do
    echo "$root/$file"
  done
  echo "$tb_root/tests/xcheck/plumbago_xcheck_tb.sv"
} > "$out/files.f"

# run
log=$out/sim_seed$seed.log
timeout "$limit_s" $sim -f "$out/files.f" --top plumbago_xcheck_tb --seed "$seed" > "$log" 2>&1
status=$?
grep '^XCHECK' "$log"
[ "$status" -eq 124 ] && fail "simulation timed out after $limit_s s (log $log)"
[ "$status" -eq 0 ] || fail "simulator exit status $status (log $log)"
grep -q 'XCHECK FAIL' "$log" && fail "see $log"
[ "$(grep '^XCHECK' "$log" | tail -n 1)" = "XCHECK PASS" ] || fail "no pass line in $log"
echo "xcheck: PASS (seed $seed)"
