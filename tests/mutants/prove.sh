#!/usr/bin/env bash
# Proves each listed mutant unseen at its unit's outputs (equal), or finds the difference (differs).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=$1
lanes=$2
shift 2
limit=${MUTANT_LIMIT_S:-600}
queue_rtl=$root/rtl/plumbago_bank_queue.sv

fail() {
  echo "mutant proofs: FAIL: $*"
  exit 1
}

cd "$root" || fail "no project root"
for tool in yosys yosys-abc tclsh timeout; do
  command -v "$tool" > /dev/null || fail "missing $tool"
done
[[ $lanes =~ ^[1-9][0-9]*$ ]] || fail "lane count '$lanes' is not a number"
[ $# -gt 0 ] || fail "no proofs listed"

# ONE COPY
# The unit at the lane count given, flattened into one module named NAME. The bank's clock gate
# becomes a clock enable, and the memory's pins become ports.
copy() {
  local unit=$1 bank=$2 queue=$3 name=$4 dir=$5
  local files top
  case $unit in
    queue)
      top=plumbago_bank_queue
      files="$queue"
      ;;
    queue_bank)
      top=queue_bank
      files="$here/sram_cut.sv $root/tb/cells/sg13g2_slgcp_1.v $root/rtl/plumbago_clock_gate.sv"
      files="$files $root/rtl/plumbago_bank.sv $queue $here/queue_bank.sv"
      ;;
    *)
      return 1
      ;;
  esac
  # shellcheck disable=SC2086
  yosys -q -l "$dir/$name.log" -p "
    read_slang --top $top -G PEAK_LANES=$lanes -G BANK=$bank --ignore-assertions $files
    hierarchy -top $top
    proc
    flatten
    formalff -declockgate
    opt_clean
    expose -evert t:plumbago_sram
    rename $top $name
    write_verilog -noattr $dir/$name.v" > /dev/null 2>&1
}

# MITER AND PROOF
# Both copies start from all registers at zero, and every input, the reset included, is free
# in every cycle.
prove() {
  local unit=$1 dir=$2
  yosys -q -l "$dir/miter.log" -p "
    read_verilog $dir/original.v
    read_verilog $dir/mutated.v
    read_slang --top ${unit}_miter -G PEAK_LANES=$lanes $here/${unit}_miter.sv
    hierarchy -top ${unit}_miter
    proc
    flatten
    delete t:\$scopeinfo
    async2sync
    setundef -zero -init
    opt_clean
    techmap
    opt -fast -nodffe -nosdff
    dffunmap
    aigmap
    opt_clean
    write_aiger -zinit $dir/miter.aig" > /dev/null 2>&1 || return 1
  timeout $((limit + 60)) yosys-abc -c "read_aiger $dir/miter.aig; print_stats; strash; scorr; dc2; pdr -T $limit" \
    > "$dir/proof.log" 2>&1
  return 0
}

echo "mutant proofs at $lanes peak lanes"
status=0
for entry in "$@"; do
  IFS=: read -r change unit bank expect <<< "$entry"
  dir=$out/${change}_$unit$bank
  rm -rf "$dir"
  mkdir -p "$dir" || fail "cannot make $dir"
  start=$(date +%s)

  if ! tclsh "$here/mutate.tcl" "$change" "$queue_rtl" "$dir/plumbago_bank_queue.sv"; then
    verdict="no mutated copy"
  elif ! copy "$unit" "$bank" "$queue_rtl" original "$dir" \
       || ! copy "$unit" "$bank" "$dir/plumbago_bank_queue.sv" mutated "$dir"; then
    verdict="no copy of $unit, see $dir"
  elif ! prove "$unit" "$dir"; then
    verdict="no miter, see $dir/miter.log"
  elif grep -q '^Property proved' "$dir/proof.log"; then
    verdict=equal
  elif grep -q 'was asserted in frame' "$dir/proof.log"; then
    verdict=differs
  else
    verdict=undecided
  fi

  if [ "$verdict" = "$expect" ]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  printf 'mutant proof %-10s %-10s bank %s  %-5s %s (expected %s), %s s\n' "$change" "$unit" "$bank" \
    "$result" "$verdict" "$expect" $(($(date +%s) - start))
  grep -h -E '^Property proved|was asserted in frame|UNDECIDED|timeout' "$dir/proof.log" 2> /dev/null \
    | sed 's/^/  /'
done

[ $status -eq 0 ] || fail "a proof did not give its expected verdict"
echo "mutant proofs: PASS"
