Run 021: make signoff on the filled layout
==========================================

``make signoff`` on a clean checkout of commit 98ec329, the fill stage's commit, in a new
worktree with an empty build folder. It rebuilt the layout from the RTL through the ECO and
fill stages and ran the sign-off command on the filled DEF and GDS, then the project's own
checks, now with ``fill-check`` and ``fill-density``. It took 25 min 54 s on 15 cores, beside
the extra-rules run of run 020.

::

  PASS  design       14 of 14 items passed, 1 s
  PASS  routing      6 of 6 items passed, 546 s
  PASS  lvs          10 of 10 items passed, 816 s
  PASS  drc          3 of 3 items passed, 853 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The steps of ``make signoff`` passed 11 of 11: the sign-off run and the project's ten own
checks (four-state reset check, floorplan check, per-bank report, layout metrics, scan
shift through all nine chains, grid current density, trunk coupling, fill check, fill
density and mutant proofs). The fill density step ran the kit's rules on the filled GDS in
410 s and passed, with the same figures as run 020.

Every sign-off figure equals run 016's: setup +0.754 ns, hold +0.062 ns, IR drop 0.072% at
39.64 mW, and the same wire length. The sign-off extraction does not see the fill, and the
layout under it is the release 1.0 layout. The worst update loop is +0.982 ns in bank 5.

This run was not made with ``--release`` and built no hand-off set. Run 022 does both on the
release commit.
