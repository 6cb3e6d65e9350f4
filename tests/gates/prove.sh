#!/usr/bin/env bash
# Proves each gated unit equal to release 1.2's at its outputs (equal), or finds the difference (differs).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/gates
out=$1
lanes=$2
shift 2
limit=${GATE_LIMIT_S:-900}

fail() {
  echo "gate proofs: FAIL: $*"
  exit 1
}

cd "$root" || fail "no project root"
for tool in yosys yosys-abc tclsh timeout; do
  command -v "$tool" > /dev/null || fail "missing $tool"
done
[[ $lanes =~ ^[1-9][0-9]*$ ]] || fail "lane count '$lanes' is not a number"
[ $# -gt 0 ] || fail "no proofs listed"

# ONE COPY
# The unit flattened into one module named NAME, from the reference or the gated RTL. Each clock
# gate becomes a clock enable, scan_en is tied low and leaves the ports, and the memory's pins
# become ports. A flop left on a gated clock stops the copy, because the proof would load it in
# every cycle.
copy() {
  local unit=$1 bank=$2 rtl=$3 name=$4 dir=$5 gated=$6
  local files top parameters defines=""
  case $unit in
    queue_bank)
      top=queue_bank
      parameters="-G PEAK_LANES=$lanes -G BANK=$bank"
      files="$here/sram_cut.sv $root/rtl/plumbago_bank.sv $rtl $here/queue_bank.sv"
      [ "$gated" = yes ] && defines="-D GATED_QUEUE"
      ;;
    crossbar)
      top=plumbago_crossbar
      parameters="-G PEAK_LANES=$lanes"
      files=$rtl
      ;;
    readout)
      top=plumbago_readout
      parameters=""
      files=$rtl
      ;;
    regs)
      top=plumbago_regs
      parameters="-G PEAK_LANES=$lanes"
      files="$rtl $root/rtl/plumbago_sync2.sv"
      ;;
    *)
      return 1
      ;;
  esac
  # shellcheck disable=SC2086
  yosys -q -l "$dir/$name.log" -p "
    read_slang --top $top $parameters $defines --ignore-assertions $files \
      $root/tb/cells/sg13g2_slgcp_1.v $root/rtl/plumbago_clock_gate.sv
    hierarchy -top $top
    proc
    flatten
    opt_clean
    formalff -declockgate
    select -assert-none t:\$*ff* %x:+[CLK] t:\$*ff* %d w:core_clk %d
    delete -port $top/scan_en
    setundef -undriven -zero
    opt_clean
    expose -evert t:plumbago_sram
    rename $top $name
    write_rtlil $dir/$name.il" > /dev/null 2>&1
}

# MITER AND PROOF
# Both copies start from all registers at zero, and every input, the reset included, is free
# in every cycle.
prove() {
  local unit=$1 dir=$2
  local parameters="-G PEAK_LANES=$lanes"
  [ "$unit" = readout ] && parameters=""
  # shellcheck disable=SC2086
  yosys -q -l "$dir/miter.log" -p "
    read_rtlil $dir/reference.il
    read_rtlil $dir/gated.il
    read_slang --top ${unit}_miter $parameters $here/${unit}_miter.sv
    hierarchy -top ${unit}_miter
    proc
    flatten
    delete t:\$scopeinfo
    async2sync
    formalff -clk2ff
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

echo "gate proofs at $lanes peak lanes"
status=0
for entry in "$@"; do
  IFS=: read -r unit bank change expect <<< "$entry"
  file=plumbago_$unit.sv
  [ "$unit" = queue_bank ] && file=plumbago_bank_queue.sv
  dir=$out/${unit}$bank.$change
  rm -rf "$dir"
  mkdir -p "$dir" || fail "cannot make $dir"
  start=$(date +%s)

  rtl=$root/rtl/$file
  if [ "$change" != gated ]; then
    rtl=$dir/$file
    tclsh "$here/narrow.tcl" "$change" "$root/rtl/$file" "$rtl" 2> "$dir/narrow.log"
  fi

  if [ ! -s "$rtl" ]; then
    verdict="no narrowed copy, see $dir/narrow.log"
  elif ! copy "$unit" "$bank" "$here/reference/$file" reference "$dir" no \
       || ! copy "$unit" "$bank" "$rtl" gated "$dir" yes; then
    verdict="no copy of $unit, see $dir"
  elif ! prove "$unit" "$dir"; then
    verdict="no miter, see $dir/miter.log"
  elif grep -q '^Property proved' "$dir/proof.log" \
       || grep -q '^ *assign po0 = 1.b0;$' "$dir/reduced.v" 2> /dev/null; then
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
  printf 'gate proof %-10s %-2s %-14s %-5s %s (expected %s), %s s\n' "$unit" "$bank" "$change" \
    "$result" "$verdict" "$expect" $(($(date +%s) - start))
  if grep -q '^ *assign po0 = 1.b0;$' "$dir/reduced.v" 2> /dev/null; then
    echo "  Register correspondence alone reduced the miter to zero."
  else
    grep -h -E '^Property proved|was asserted in frame|UNDECIDED|timeout' "$dir/proof.log" 2> /dev/null \
      | sed 's/^ */  /'
  fi
done

[ $status -eq 0 ] || fail "a proof did not give its expected verdict"
echo "gate proofs: PASS"
