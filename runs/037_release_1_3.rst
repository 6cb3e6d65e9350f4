Run 037: release 1.3
====================

Release 1.3 is commit b21363c, tagged ``v1.3``. Each variant was built from a clean
checkout of it, with its build folder empty, and both ran side by side::

  make signoff VARIANT=plumbago SIGNOFF_FLAGS="--release -j 7"
  make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS="--release -j 7"

followed by ``make handoff`` and the kit's extra DRC rules on each filled GDS, from a
configuration that differs from the committed one only in ``[decks] extra_rules = true``.

.. list-table::
   :header-rows: 1

   * - Result
     - ``plumbago``
     - ``plumbago_four_lane``
   * - Sign-off
     - SIGNOFF PASS, 31 checks, record 24 of 24
     - SIGNOFF PASS, 31 checks, record 24 of 24
   * - ``make signoff`` steps
     - 13 of 13, 44 min 23 s
     - 13 of 13, 46 min 18 s
   * - Power
     - 23.78 mW
     - 31.38 mW
   * - Setup, hold
     - +0.913 ns, +0.080 ns
     - +0.588 ns, +0.092 ns
   * - ``make handoff``
     - 3 of 3 checks
     - 3 of 3 checks
   * - The kit's extra DRC rules
     - passed, 862 rules, 2312 s
     - passed, 862 rules, 2531 s

The synthesized netlists and the filled DEFs are byte for byte those of run 036, and so are
the hand-off sets' timing replay, model check and clock reports. The lock check passed with
the testbench among the locked files (6 of 6). Gate simulation took 1863 s and 1899 s, and
the mutant check 1509 s and 1567 s.

``.ci/run`` passed on a fresh clone of b21363c with an empty HOME: 9 passed and 0 failed for
each variant, in 21 min 27 s, against 13 min 34 s for release 1.2. The bench, the gate and
mutant proofs and the late ``SHOT_COUNT`` run take the added time.
