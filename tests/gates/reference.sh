#!/usr/bin/env bash
# Writes release 1.2's ungated units into tests/gates/reference, so that the gate proofs run
# from a checkout without tags or history.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
release=c6c298a

for unit in bank_queue crossbar readout regs; do
  file=plumbago_$unit.sv
  {
    echo "// Release 1.2 $file, written by tests/gates/reference.sh from commit $release."
    git -C "$root" show "$release:rtl/$file"
  } > "$root/tests/gates/reference/$file"
done
