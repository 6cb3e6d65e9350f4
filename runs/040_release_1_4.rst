Run 040: release 1.4
====================

Release 1.4 is commit d47ef31, tagged ``v1.4``. Each configuration was built from a clean
checkout of the tag, with its build folder empty, and the three ran side by side::

  make signoff VARIANT=plumbago SIGNOFF_FLAGS="--release -j 5"
  make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS="--release -j 5"
  make signoff VARIANT=plumbago_140mhz SIGNOFF_FLAGS="--release -j 5"

followed by ``make handoff`` in each, and the kit's extra DRC rules on each filled GDS, from
a configuration that differs from the committed one only in ``[decks] extra_rules = true``.

.. list-table::
   :header-rows: 1

   * - Result
     - ``plumbago``
     - ``plumbago_four_lane``
     - ``plumbago_140mhz``
   * - Sign-off
     - SIGNOFF PASS, 31 checks, record 24 of 24
     - SIGNOFF PASS, 31 checks, record 24 of 24
     - SIGNOFF PASS, 31 checks, record 24 of 24
   * - ``make signoff`` steps
     - 13 of 13, 43 min 51 s
     - 13 of 13, 47 min 36 s
     - 13 of 13, 43 min 31 s
   * - Core period
     - 8.333 ns
     - 8.333 ns
     - 7.143 ns
   * - Setup, hold
     - +0.913 ns, +0.080 ns
     - +0.588 ns, +0.092 ns
     - +0.492 ns, +0.128 ns
   * - Power
     - 23.78 mW
     - 31.38 mW
     - 26.76 mW
   * - IR drop
     - 0.060%
     - 0.075%
     - 0.095%
   * - ``make handoff``
     - 3 of 3 checks; Liberty 0.1.4 +0.688 ns, +0.064 ns
     - 3 of 3 checks; Liberty 0.1.4 +0.277 ns, +0.076 ns
     - 3 of 3 checks; Liberty 0.1.4 +0.405 ns, +0.103 ns
   * - The kit's extra DRC rules
     - passed, 862 rules, 2070 s
     - passed, 862 rules, 2136 s
     - passed, 862 rules, 2089 s

The synthesized netlists and the filled DEFs are byte for byte those of run 037 for the two
120 MHz configurations (``plumbago`` e38e3591... and 85284c3c...; ``plumbago_four_lane``
3b36b660... and 9e8ed4e9...) and of run 039 for the speed grade (8d2cdf9b... and
ab3614d9...). The lock check passed on 7 files, the speed grade's limits among them. The
``sdc`` check passed in each, the speed grade's at 7.143 ns. The bench ran at 8.333 ns in the
120 MHz configurations and at 7.143 ns (7.144 ns applied) in the speed grade, with the same
results: coverage 99.7% of lines and 99.1% of branches at two lanes (98.7% at four), mutants
29 of 30 and 19 of 20 (18 of 20 at four). Gate simulation took 1748, 2020 and 1719 s, and
the mutant check 1840, 2025 and 1840 s, with three runs sharing the machine. Each hand-off
set's file names its variant, lane count and core period, and the commit d47ef31.

``.ci/run`` passed on a fresh clone of d47ef31 with an empty HOME: ``ci: passed for plumbago
plumbago_four_lane plumbago_140mhz``, 9, 9 and 6 steps passed, the three configurations side
by side, in 11 min 43 s. The three extra DRC runs shared the machine for all of it. Release
1.3's CI, one configuration after the other, took 21 min 27 s for two (run 037); run 038's
took 10 min 30 s beside a sign-off run. On 2fbadab, which changes only documents and records
after the release commit, ``.ci/run`` passed again on a fresh clone with an empty HOME, with
the machine otherwise idle, in 8 min 58 s.
