#!/usr/bin/env bash
# Proves the front end with one register's reset changed equal to the RTL at its outputs (equal), or finds the difference (differs): OUT LANES ROOT CHANGE:EXPECT...
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$1
lanes=$2
root=$3
shift 3
limit=${RESET_PROOF_LIMIT_S:-600}

fail() {
  echo "reset mutant proofs: FAIL: $*"
  exit 1
}

for tool in yosys yosys-abc tclsh timeout; do
  command -v "$tool" > /dev/null || fail "missing $tool"
done
[[ $lanes =~ ^[1-9][0-9]*$ ]] || fail "lane count '$lanes' is not a number"
[ -d "$root/rtl" ] || fail "no rtl folder in '$root'"
[ $# -gt 0 ] || fail "no proofs listed"
root=$(cd "$root" && pwd)

units="capture baseline clock_gate merge peak_detect peak_figures acquire binning frontend"

# ONE COPY
# The front end flattened into one module named NAME from the RTL files in DIR. Each clock gate
# becomes a clock enable and scan_en is tied low and leaves the ports. A flop left on a gated
# clock stops the copy, because the proof would load it in every cycle.
copy() {
  local rtl=$1 name=$2 dir=$3
  local files=""
  for unit in $units; do
    files="$files $rtl/plumbago_$unit.sv"
  done
  # shellcheck disable=SC2086
  yosys -q -l "$dir/$name.log" -p "
    read_slang --top plumbago_frontend -G PEAK_LANES=$lanes --ignore-assertions $files \
      $root/tb/cells/sg13g2_slgcp_1.v
    hierarchy -top plumbago_frontend
    proc
    flatten
    opt_clean
    formalff -declockgate
    select -assert-none t:\$*ff* %x:+[CLK] t:\$*ff* %d w:core_clk %d
    delete -port plumbago_frontend/scan_en
    setundef -undriven -zero
    opt_clean
    rename plumbago_frontend $name
    write_rtlil $dir/$name.il" > /dev/null 2>&1
}

# MITER AND PROOF
# Every output of the two copies in every cycle. Both start from all registers at zero, and every
# input, the reset included, is free in every cycle. core_clk is held low once every flop runs on
# the proof's global clock, which leaves the gates' latches open.
prove() {
  local dir=$1
  yosys -q -l "$dir/miter.log" -p "
    read_rtlil $dir/reference.il
    read_rtlil $dir/changed.il
    miter -equiv -flatten reference changed miter
    hierarchy -top miter
    async2sync
    formalff -clk2ff
    delete -port miter/in_core_clk
    setundef -undriven -zero
    setundef -zero -init
    opt_clean
    techmap
    opt -fast -nodffe -nosdff
    dffunmap
    aigmap
    opt_clean
    write_aiger -zinit $dir/miter.aig" > /dev/null 2>&1 || return 1
  timeout $((limit + 60)) yosys-abc -c "read_aiger $dir/miter.aig; print_stats; strash; scorr; dc2; write_verilog $dir/reduced.v; pdr -T $limit" \
    > "$dir/proof.log" 2>&1
  return 0
}

# ONE PROOF
# Writes the verdict line and the proof's key line into report.txt in the proof's folder, and
# PASS or FAIL into result.
run() {
  local change=$1 expect=$2 dir=$3
  local start verdict result
  start=$(date +%s)

  for unit in $units; do
    cp "$root/rtl/plumbago_$unit.sv" "$dir/rtl/"
  done

  if ! tclsh "$here/mutant_reset.tcl" "$change" "$root/rtl" "$dir/rtl" 2> "$dir/change.log"; then
    verdict="no changed copy, see $dir/change.log"
  elif ! copy "$root/rtl" reference "$dir" || ! copy "$dir/rtl" changed "$dir"; then
    verdict="no copy of the front end, see $dir"
  elif ! prove "$dir"; then
    verdict="no miter, see $dir/miter.log"
  elif grep -q '^Property proved' "$dir/proof.log" \
       || grep -q '^ *assign po0 = 1.b0;$' "$dir/reduced.v" 2> /dev/null; then
    verdict=equal
  elif grep -q 'was asserted in frame' "$dir/proof.log"; then
    verdict=differs
  else
    verdict=undecided
  fi

  result=FAIL
  [ "$verdict" = "$expect" ] && result=PASS
  {
    printf 'reset mutant proof %-18s %-5s %s (expected %s), %s s\n' "$change" "$result" "$verdict" "$expect" \
      $(($(date +%s) - start))
    if grep -q '^ *assign po0 = 1.b0;$' "$dir/reduced.v" 2> /dev/null; then
      echo "  Register correspondence alone reduced the miter to zero."
    else
      grep -h -E '^Property proved|was asserted in frame|UNDECIDED|timeout' "$dir/proof.log" 2> /dev/null \
        | sed 's/^ */  /'
    fi
  } > "$dir/report.txt"
  echo "$result" > "$dir/result"
}

# The proofs run side by side, at most RESET_PROOF_JOBS at a time, and report in their order.
echo "reset mutant proofs at $lanes peak lanes on $root/rtl"
jobs_limit=${RESET_PROOF_JOBS:-3}
[[ $jobs_limit =~ ^[1-9][0-9]*$ ]] || fail "job count '$jobs_limit' is not a number"
dirs=()
for entry in "$@"; do
  IFS=: read -r change expect <<< "$entry"
  dir=$out/$change
  rm -rf "$dir"
  mkdir -p "$dir/rtl" || fail "cannot make $dir"
  dirs+=("$dir")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
    wait -n
  done
  run "$change" "$expect" "$dir" &
done
wait

status=0
for dir in "${dirs[@]}"; do
  if [ -s "$dir/report.txt" ]; then
    cat "$dir/report.txt"
  else
    echo "reset mutant proof $(basename "$dir"): no report"
  fi
  [ "$(cat "$dir/result" 2> /dev/null)" = PASS ] || status=1
done

[ $status -eq 0 ] || fail "a proof did not give its expected verdict"
echo "reset mutant proofs: PASS"
