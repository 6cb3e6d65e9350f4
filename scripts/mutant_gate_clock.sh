#!/usr/bin/env bash
# Proves a bank queue with one clock gate's clock inverted equal to the RTL at its outputs at both clock edges (equal), or finds the difference (differs).
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$1
lanes=$2
banks=$3
root=$4
shift 4
limit=${GATE_CLOCK_PROOF_LIMIT_S:-600}

fail() {
  echo "gate clock mutant proofs: FAIL: $*"
  exit 1
}

for tool in yosys yosys-abc tclsh timeout; do
  command -v "$tool" > /dev/null || fail "missing $tool"
done
[[ $lanes =~ ^[1-9][0-9]*$ ]] || fail "lane count '$lanes' is not a number"
[[ $banks =~ ^[48]$ ]] || fail "bank count '$banks' is neither 8 nor 4"
[ -d "$root/rtl" ] || fail "no rtl folder in '$root'"
[ $# -gt 0 ] || fail "no proofs listed"
root=$(cd "$root" && pwd)

# ONE COPY
# The queue flattened into one module named NAME from the RTL files in DIR/NAME, with the
# gates' latches and scan_en kept.
copy() {
  local name=$1 dir=$2 queue=$3
  yosys -q -l "$dir/$name.log" -p "
    read_slang --top plumbago_bank_queue -G PEAK_LANES=$lanes -G BANKS=$banks -G BANK=$queue \
      --ignore-assertions $dir/$name/plumbago_bank_queue.sv $dir/$name/plumbago_clock_gate.sv \
      $root/tb/cells/sg13g2_slgcp_1.v
    hierarchy -top plumbago_bank_queue
    proc
    flatten
    opt_clean
    select -assert-count 9 t:\$dlatch
    rename plumbago_bank_queue $name
    write_rtlil $dir/$name.il" > /dev/null 2>&1
}

# MITER AND PROOF
# Each step of the proof's global clock is half a cycle of core_clk, and every flop and latch
# of the copies runs on core_clk or a gate's output as a circuit of the global clock. Every
# output is compared in every step. Both copies start from all registers at zero.
prove() {
  local dir=$1 held=$2 scan=$3
  yosys -q -l "$dir/miter.log" -p "
    read_rtlil $dir/reference.il
    read_rtlil $dir/changed.il
    read_slang --top mutant_gate_clock_miter -G PEAK_LANES=$lanes -G BANKS=$banks \
      -G HELD_INPUTS=$held -G SCAN_FREE=$scan $here/mutant_gate_clock_miter.sv
    hierarchy -top mutant_gate_clock_miter
    proc
    clk2fflogic reference changed
    formalff -clk2ff mutant_gate_clock_miter
    select -assert-none t:\$*ff* t:\$*latch* %u t:\$ff %d
    flatten
    delete t:\$scopeinfo
    delete -port mutant_gate_clock_miter/global_clk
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
  local start verdict result queue="" held="" scan=""
  start=$(date +%s)

  if tclsh "$here/mutant_gate_clock.tcl" "$change" "$root/rtl" "$dir" 2> "$dir/change.log"; then
    read -r _ queue _ held _ scan < "$dir/settings"
  fi

  if ! [[ $queue =~ ^[0-9]+$ && $held =~ ^[01]$ && $scan =~ ^[01]$ ]]; then
    verdict="no changed copy, see $dir/change.log"
  elif ! copy reference "$dir" "$queue" || ! copy changed "$dir" "$queue"; then
    verdict="no copy of queue $queue, see $dir"
  elif ! prove "$dir" "$held" "$scan"; then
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
    printf 'gate clock mutant proof %-20s %-5s %s (expected %s), %s s\n' "$change" "$result" "$verdict" "$expect" \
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

# The proofs run side by side, at most GATE_CLOCK_PROOF_JOBS at a time, and report in their order.
echo "gate clock mutant proofs at $lanes peak lanes and $banks banks on $root/rtl"
jobs_limit=${GATE_CLOCK_PROOF_JOBS:-3}
[[ $jobs_limit =~ ^[1-9][0-9]*$ ]] || fail "job count '$jobs_limit' is not a number"
dirs=()
for entry in "$@"; do
  IFS=: read -r change expect <<< "$entry"
  dir=$out/$change
  rm -rf "$dir"
  mkdir -p "$dir" || fail "cannot make $dir"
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
    echo "gate clock mutant proof $(basename "$dir"): no report"
  fi
  [ "$(cat "$dir/result" 2> /dev/null)" = PASS ] || status=1
done

[ $status -eq 0 ] || fail "a proof did not give its expected verdict"
echo "gate clock mutant proofs: PASS"
