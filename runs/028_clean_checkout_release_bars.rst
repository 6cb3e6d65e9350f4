Run 028: both variants from a clean checkout at the release bars
================================================================

A rehearsal, not a release: a fresh clone of commit ed7b6b3 in a new worktree with an empty
build folder, then ``make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS=--release`` and
``make signoff SIGNOFF_FLAGS=--release`` one after the other. Both rebuilt everything from
the RTL.

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago_four_lane: 31 passed; not applicable: frozen, levels, faults
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The steps of ``make signoff`` passed 11 of 11 for each, in 23 min for the derivative and
24 min for the released block. The derivative's filled DEF equalled that of run 026 byte
for byte, and its GDS record for record apart from the dates.

The released block's did not. Its netlist, floorplan and placement equalled release 1.1's
(run 022's build), and its layout differed from the clock tree stage on::

  trees: 2 repeaters between scan_en and its port buffer removed
  cts: slow corner, worst setup slack 0.603 ns, total 0.0 ns, worst hold slack -0.299 ns

The procedure that run 023 added to take a placement's inverter pair off ``scan_en`` had
been put into the root search, which the clock tree stage also calls after hold repair.
There it took off the two delay cells that hold repair had put ahead of the port buffer,
and the routing stage's repair had to mend hold again. In the working build this had not
shown, because the clock tree stage's stamp left out the tree script that it sources, so
the stage was never redone. Both variants still passed, since the later stages repair
hold, with the released block at +0.763 ns setup and +0.062 ns hold (run 025: +0.754 and
+0.062 ns).

Commit 5969eea calls the removal from the placement stage alone, restores the released
root search, and adds the tree script to the clock tree stage's stamp. The released block's
DEF of every stage, its netlist and its filled GDS then equal run 022's again, and the
derivative's layout changes from the clock tree on (run 029).
