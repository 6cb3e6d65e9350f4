#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${SCAN_NETLIST:-$root/build/plumbago/7_fill.v}
out=${SCAN_OUT:-$root/build/scan}
# The folder whose scan bench is used: the project's, or a patched copy's.
tb_root=${SCAN_TB_ROOT:-$root}
# The variant's bank memory, as make exports it.
sram_macro=${SRAM_MACRO:-RM_IHPSG13_2P_512x32_c2_bm_bist}
limit_s=${SCAN_TIMEOUT_S:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
chains=9
domains=core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,apb_pclk
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

cd "$root" || fail "no project root"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$tb_root/tests/scan/plumbago_scan_tb.sv" ] || fail "no scan bench in $tb_root/tests/scan"
mkdir -p "$out" || fail "cannot make $out"

# simulator command
sim=$(make -s -f tools/sim.mk sim-netlist-command) || fail "no simulator command from tools/sim.mk"
[ -n "$sim" ] || fail "empty simulator command"
command -v "${sim%% *}" > /dev/null || fail "simulator '${sim%% *}' not found"

# chains traced in the netlist
python3 scripts/scan_chains.py "$netlist" --chains "$chains" --domains "$domains" \
  --plusargs "$out/chains.args" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ "$status" -eq 0 ] || fail "the chains of $netlist do not trace (log $out/chains.log)"

# file list
cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
# A netlist with another SRAM than the variant's would leave that one without a model.
others=$(grep -o '\bRM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u | grep -vx "$sram_macro")
[ -z "$others" ] || fail "$netlist has SRAMs other than $sram_macro: $others"
if grep -q "\b$sram_macro\b" "$netlist"; then
  cells+=(
    "$kit/sg13g2_sram/verilog/$sram_macro.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  )
fi
for model in "${cells[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
{
  echo "+define+FUNCTIONAL"
  echo "--timescale 1ns/1ps"
  printf '%s\n' "${cells[@]}"
  echo "$(realpath "$netlist")"
  echo "$tb_root/tests/scan/plumbago_scan_tb.sv"
  cat "$out/chains.args"
} > "$out/files.f"

# run
log=$out/sim.log
timeout "$limit_s" $sim -f "$out/files.f" --top plumbago_scan_tb > "$log" 2>&1
status=$?
grep '^SCAN' "$log"
[ "$status" -eq 124 ] && fail "simulation timed out after $limit_s s (log $log)"
[ "$status" -eq 0 ] || fail "simulator exit status $status (log $log)"
grep -q 'SCAN FAIL' "$log" && fail "see $log"
[ "$(grep -c '^SCAN chain .*, ok$' "$log")" -eq "$chains" ] || fail "not every chain reported ok in $log"
[ "$(grep '^SCAN' "$log" | tail -n 1)" = "SCAN PASS" ] || fail "no pass line in $log"
echo "scan_shift: PASS ($chains chains of $(realpath "$netlist"), $(($(date +%s) - start)) s)"
