#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
engine=${1:-both}
shift || true
design=${BENCH_DESIGN:-design.json}
out=${BENCH_OUT:-$root/build/tb}
# The folder whose tb/plumbago_tb.f and bench files are used: the project's, or an ECO's copy.
tb_root=${BENCH_TB_ROOT:-$root}
threads=${BENCH_THREADS:-4}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "bench: FAIL: $*"
  exit 1
}

case $engine in
  verilator | simulator | both) ;;
  *) fail "the first argument is verilator, simulator or both, then the tests" ;;
esac

cd "$root" || fail "no project root"
mkdir -p "$out" || fail "cannot make $out"

[ -f "$design" ] || fail "no design JSON $design"
[ -f "$tb_root/tb/plumbago_tb.f" ] || fail "no bench file list $tb_root/tb/plumbago_tb.f"

# RUNS AND CLOCK
# The runs are the bench entry of the design JSON (BENCH_DESIGN, design.json by default), with
# the first clock's period added last.
if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
else
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("'"$design"'"))["bench"]["plusargs"]]') \
    || fail "cannot read the runs from $design"
fi
[ ${#runs[@]} -gt 0 ] || fail "no runs"
period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])') \
  || fail "cannot read the clock period from $design"

# FILE LIST AND DEFINES
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))') \
  || fail "cannot read the RTL files from $design"
defines=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'")).get("defines") or []))') \
  || fail "cannot read the defines from $design"
# The SRAM models are those of the design's macros, with the core model that they share.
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
  for define in $defines; do
    echo "+define+$define"
  done
  printf '%s\n' "${models[@]}"
  for file in $rtl; do
    echo "$root/$file"
  done
  sed -e '/^#/d' -e '/^$/d' -e "s#^#$tb_root/#" "$tb_root/tb/plumbago_tb.f"
} > "$out/files.f"

status=0

summary() {
  local name=$1 log=$2 seconds=$3
  local last cycles verdict
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  cycles=$(grep -m 1 '^FIGURE cycles ' "$log" | awk '{print $3}')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-10s %-26s %-5s %8s cycles %7s s\n' "$engine_name" "$name" "$verdict" "${cycles:-?}" "$seconds"
  grep '^FIGURE ' "$log" | grep -v '^FIGURE cycles ' | sed 's/^/           /'
}

run_timed() {
  local log=$1
  shift
  local start end
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  end=$(date +%s.%N)
  awk -v a="$start" -v b="$end" 'BEGIN { printf "%.2f", b - a }'
}

# VERILATOR
if [ "$engine" = verilator ] || [ "$engine" = both ]; then
  engine_name=verilator
  build=$out/verilator
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+FUNCTIONAL --top-module plumbago_tb -j "$threads" \
    --Mdir "$build" -o plumbago_tb -f "$out/files.f" > "$out/verilator_build.log" 2>&1 \
    || fail "Verilator build, see $out/verilator_build.log"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    # shellcheck disable=SC2086
    seconds=$(run_timed "$out/verilator_$name.log" "$build/plumbago_tb" $run +period_ns="$period")
    summary "$name" "$out/verilator_$name.log" "$seconds"
  done
fi

# SIMULATOR
if [ "$engine" = simulator ] || [ "$engine" = both ]; then
  engine_name=simulator
  sim=$(make -s -f tools/bench.mk bench-sim-command) || fail "no simulator command from tools/bench.mk"
  [ -n "$sim" ] || fail "empty simulator command"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    # shellcheck disable=SC2086
    seconds=$(run_timed "$out/simulator_$name.log" $sim -f "$out/files.f" --top plumbago_tb \
      $run +period_ns="$period")
    summary "$name" "$out/simulator_$name.log" "$seconds"
  done
fi

exit $status
