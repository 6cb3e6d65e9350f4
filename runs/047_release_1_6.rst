Run 047: release 1.6
====================

Release 1.6 is commit e623fa6, tagged ``v1.6``. All seven configurations were built from one
clean checkout of that commit (``/work/rel16``), with its build folder an empty link to a
folder of its own. First the six released builds were made and compared with runs 040 and
043, then the derivative was built through fill (13:03 to 13:21)::

  make released-check
  make fill VARIANT=plumbago_square

then the three bases and the derivative were signed off side by side (four runs at four
threads each on the 15 cores), then the three ECO configurations side by side (five threads
each) with the derivative's hand-off set beside them::

  make signoff VARIANT=plumbago SIGNOFF_FLAGS="--release -j 4"          (and plumbago_four_lane,
                                                                         plumbago_140mhz, plumbago_square)
  make signoff VARIANT=plumbago_eco1 SIGNOFF_FLAGS="--release -j 5"     (and the other two ECOs)
  make handoff VARIANT=plumbago_square

The kit's extra DRC rules ran on the derivative's filled GDS only once the sign-off command's
runs had ended (the ECO configurations' last own steps still ran), so that no sign-off run
shared the machine with them (``make extra-drc
VARIANT=plumbago_square``); the released sets' extra DRC stands from runs 040 and 043, on the
same GDS content.

CI
--

``.ci/run`` passed on a fresh clone of e623fa6 with an empty HOME (``env -i PATH=$PATH HOME=
bash .ci/run``): ``ci: passed for plumbago plumbago_four_lane plumbago_140mhz plumbago_eco1
plumbago_four_lane_eco1 plumbago_140mhz_eco1 plumbago_square``, with 9, 9 and 6 steps for the
bases, the ``ci-eco`` step for each ECO set (``bench_ident`` 272, 288 and 304) and 6 steps for
the derivative (``bench_ident`` 320), in 17 min 44 s. The derivative's extra DRC run shared the
machine for all of it, and for its first ten minutes also the last own steps of two ECO
configurations and ``plumbago_eco1``'s hand-off set (for the pin order document). Release
1.5's CI, with six configurations, took 12 min 51 s beside three extra DRC runs.

Builds
------

``make released-check``: the six released configurations' synthesized netlists and filled
DEFs are byte for byte those of runs 040 and 043 (``eco/base_run040.sha256``,
``eco/eco1_run043.sha256``). Each released configuration's ``build-check`` step repeated
that in its ``make signoff``. The derivative's netlist and filled DEF are byte for byte those
built in the main checkout on the same tree (``1f4dc261...`` and ``95640110...``), from
which ``doc/layout_plumbago_square.png`` and ``doc/eco1_places.rst`` were made.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off with ``--release``
     - ``make signoff`` steps
     - Time
   * - ``plumbago``
     - SIGNOFF PASS, 31 checks, record 24 of 24
     - 15 of 15
     - 85 min 32 s
   * - ``plumbago_four_lane``
     - SIGNOFF PASS, 31 checks, record 24 of 24
     - 15 of 15
     - 93 min 27 s
   * - ``plumbago_140mhz``
     - SIGNOFF PASS, 31 checks, record 24 of 24
     - 15 of 15
     - 85 min 17 s
   * - ``plumbago_square``
     - SIGNOFF PASS, 31 checks, record 25 of 25 against run 045
     - 19 of 19
     - 88 min 25 s
   * - ``plumbago_eco1``
     - SIGNOFF PASS, 32 checks (``frozen`` 7 of 7), record 25 of 25
     - 17 of 17
     - 74 min 31 s
   * - ``plumbago_four_lane_eco1``
     - SIGNOFF PASS, 32 checks (``frozen`` 7 of 7), record 25 of 25
     - 17 of 17
     - 83 min 17 s
   * - ``plumbago_140mhz_eco1``
     - SIGNOFF PASS, 32 checks (``frozen`` 7 of 7), record 25 of 25
     - 17 of 17
     - 72 min 15 s

Every figure of the six released configurations equals run 043's to the digits the README
gives, except the control mutants of the two-lane bases: 18 of 20 (survivors 93 and 107,
``cycle_end`` left without reset, as mutant 109 at four lanes), where the README of release
1.4 gave 19 of 20. Run 040's sign-off folders are not on this machine, so the two draws
were not compared.

The derivative
--------------

- Setup +0.557 ns (slow, OCV), hold +0.360 ns slow and +0.080 ns fast, shift mode +20.79 ns;
  power 23.58 mW at the workload; IR drop 0.073% (0.87 mV).
- Per bank (sign-off extraction): worst loop +1.164 ns (bank 4), worst SRAM read +1.004 ns
  (bank 1), worst SRAM input setup +2.074 ns (bank 2) and hold +0.080 ns at fast (bank 7);
  SRAM clock leads 0.28 to 0.65 ns.
- Current density 61.9% (a Via1 cut of ``VSS``), trunk coupling 3.2% at worst over 539 nets,
  port-register skew 0.130 ns (sign-off; 0.105 ns by the own check), ``core_clk`` latency
  1.827 ns and skew 0.228 ns (sign-off), insertion delay 1.289 to 2.021 ns at slow (own check).
- Utilization 53.7% placed, 54.6% routed; die 3,749,211 um2, aspect 0.997.
- Overflow 44 gcell edges, 58 tracks (``plumbago`` 21, ``plumbago_four_lane`` 38,
  ``plumbago_140mhz`` 26 in the same steps); router and kit DRC 0, LVS and antenna clean.
- ``bench_ident`` 320; coverage 99.7% and 99.1%; mutants 29 of 30 and 19 of 20.
- Spare groups: 59, 12 in the four channels; the check fails with ``spare_g00`` moved.
  Revision bits 4 of 4, pairs 1.9 to 3.8 um apart; the check fails with bit 2 cut.
- Fill density: every block rule passes; lowest window Metal2 31.7%, highest Metal5 52.9%,
  TopMetal1 47.7%; Activ 33.1% against the chip-wide 35%, TopMetal2 empty.
- Hand-off set (``build/handoff/plumbago_square/``, 405 s): 3 of 3 checks; replay within
  0.05 ps of sign-off, the Liberty models within 5.57 ps at the ports, the LEF matching its
  228 west and 105 east pins and its supply straps; +0.224 ns setup and +0.062 ns hold with
  the kit's Liberty 0.1.4.
- The kit's extra DRC rules: passed on the filled GDS, 862 rules, no marker, 3372 s (``make
  extra-drc``, from 15:49, while the ECO configurations' own steps and then CI ran).

Sign-off excerpt
----------------

The check lines of the derivative's run::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  crossings    8 of 8 items passed, 219 s
  PASS  equiv        6 of 6 items passed, 404 s
  PASS  antenna      1 of 1 items passed, 443 s
  PASS  bench        16 of 16 items passed, 685 s
  PASS  placement    3 of 3 items passed, 694 s
  PASS  parasitics   3 of 3 items passed, 910 s
  PASS  grid         7 of 7 items passed, 953 s
  PASS  electrical   19 of 19 items passed, 959 s
  PASS  slack        39 of 39 items passed, 977 s
  PASS  corners      12 of 12 items passed, 978 s
  PASS  power        4 of 4 items passed, 1230 s
  PASS  rtl          7 of 7 items passed, 1236 s
  PASS  lvs          10 of 10 items passed, 1708 s
  PASS  constrained  19 of 19 items passed, 2120 s
  PASS  clocks       16 of 16 items passed, 2121 s
  PASS  exceptions   3 of 3 items passed, 2121 s
  PASS  sdc          21 of 21 items passed, 2122 s
  PASS  routing      6 of 6 items passed, 2171 s
  PASS  macros       7 of 7 items passed, 2232 s
  PASS  coverage     3 of 3 items passed, 2259 s
  PASS  drc          3 of 3 items passed, 2386 s
  PASS  ir           2 of 2 items passed, 2492 s
  PASS  gatesim      24 of 24 items passed, 3480 s
  PASS  mutants      2 of 2 items passed, 3907 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS plumbago_square: 31 passed; not applicable: frozen, levels, faults
