Run 032: the late SHOT_COUNT write as a test of its own
=======================================================

A ``SHOT_COUNT`` write at or below ``STATUS.SHOTS`` must end the acquisition however long
ago the last window passed (interface note, Shots and acquisitions). The block keeps its
time base as 32 c - ``WINDOW_START`` and stops it at 2^23, which at window start 0 is 2^18
cycles into the shot. The model stops c at 2^20 - 1. The shot-count cases write within a
few hundred cycles of the window end, so neither stop was ever passed at a write. As a case
of ``+test=stop`` the long write took the four-lane bench to 47 s against the sign-off
command's 40 s (run 024), so it now stands as ``+test=late_shot_count`` outside the bench
list (commit aa27455). The model needed no change, because its end-of-window compare
reads the held time base, which stays past the window.

The run has two acquisitions at ``SHOT_COUNT`` 2, window start 0 and bin shift 0, each
with one shot. The shot carries the tally peak, of intensity 1500 at position 44, and random pulses up
to cycle 185, past the window end at time base 129. Bursts of 128 cycles with two peaks in
every cycle, all window drops, cross the stops and end 40 cycles before each write. The
first acquisition is lowered to 1 at 2^20 + 4096 cycles, past both stops. The second is
raised to 3 at 2^18 + 4096, where ``STATUS`` must still show Acquiring with one shot, and
lowered to 0 at 2^18 + 8192, with ``ACQ_EN`` cleared in its readout. Each must give a
readout with ``STATUS.SHOTS`` 1 in it, every bin and counter equal to the model, the tally
bin at 1500, ``ACQ_DONE`` one higher, and Armed or Idle after it. At two lanes in
Verilator::

  pass 1: 31 bins not zero, 0 saturated; accepted 31, drops lane 0 window 783 dead 0 queue 0
  late_shot_count lowered after both stops: SHOT_COUNT 1 written 1052672 cycles after the shot start, STATUS.SHOTS 1, Armed after
  pass 2: 40 bins not zero, 0 saturated; accepted 71, drops lane 0 window 1570 dead 0 queue 0
  late_shot_count raised, then lowered: SHOT_COUNT 0 written 270336 cycles after the shot start, STATUS.SHOTS 1, Idle after
  FIGURE cycles 1333828
  BENCH PASS

``make late-shot-count`` runs the test for the variant in Verilator and in the simulator
through ``scripts/bench.sh``, in its own folder ``tb_late``, and fails if either engine
does not end with ``BENCH PASS``. It is a step of ``make signoff`` and of CI. The target
sits in ``scripts/long_bench.mk``, which the Makefile includes last, because
``scripts/own_checks.mk`` is read before the CI steps are set. The design JSONs are
unchanged.

Times
-----

We ran the target on commit aa27455, one variant after the other from empty folders, while
other runs kept the machine at a load average of about 15.

.. list-table::
   :header-rows: 1

   * - Run 032
     - Two lanes
     - Four lanes
   * - Verilator build
     - 85.4 s
     - 80.6 s
   * - Verilator run, 1,333,828 cycles
     - 18.0 s
     - 19.6 s
   * - Simulator run
     - 6.7 s
     - 4.5 s
   * - ``make late-shot-count``, empty folder
     - 112.3 s
     - 105.9 s
   * - ``make late-shot-count``, build kept
     - 21.2 s
     - 29.0 s

Over every run of this record on the clean RTL the Verilator run took 11.7 to 18.0 s at two lanes and
15.0 to 22.4 s at four, and the simulator 4.4 to 7.8 s. A first sequential measurement gave
88.1 s and 108.2 s for the whole target. CI therefore gains 196 to 218 s for the two
variants from empty folders, and about 50 s where the bench builds are kept.

The mutant
----------

A scratch copy of the RTL outside the repository, with a scratch design JSON for each lane
count, changes one line of ``rtl/plumbago_acquire.sv``::

  -  assign window_passed = $signed(cycle_base) >= $signed(end_margin);
  +  assign window_passed = !base_stopped && $signed(cycle_base) >= $signed(end_margin);

The block then never sees the window end once its time base has stopped, and a late
lowering waits for a shot start that does not come::

  BENCH FAIL late_shot_count: cycle 1074518: lowered after both stops: no readout, STATUS 00010004

.. list-table::
   :header-rows: 1

   * - Run 032
     - Clean RTL
     - Mutant
   * - ``+test=late_shot_count``, Verilator, 2 and 4 lanes
     - PASS, PASS
     - FAIL, FAIL
   * - ``+test=late_shot_count``, simulator, 2 and 4 lanes
     - PASS, PASS
     - FAIL, FAIL
   * - The twelve runs of the design JSON, Verilator, 2 and 4 lanes
     - 12 of 12, 12 of 12
     - 12 of 12, 12 of 12
   * - The twelve runs, simulator, 2 and 4 lanes
     - 12 of 12, 12 of 12
     - 12 of 12, 12 of 12
   * - Second acquisition alone (scratch testbench), simulator, 2 and 4 lanes
     - PASS, PASS
     - FAIL, FAIL (no readout at cycle 292183)
   * - ``make late-shot-count``, four lanes
     - exit 0
     - exit 2

The make target also exited 2 with the simulator taken off the path, its run marked FAIL
after a passing Verilator run. The mutant runs and the clean Verilator runs of the twelve
were made on the working copy before a comment of the new task was reworded for commit
aa27455.

Not run
-------

- ``make ci`` and ``make signoff`` as a whole. Only their new step was timed, and the
  sign-off command's bench and mutant runs do not see the test.
- The second acquisition alone in Verilator.
- Gate-level simulation and coverage of the new run.
- Other window settings. The block's stop moves with ``WINDOW_START`` (2^18 cycles plus
  ``WINDOW_START``/32), and the run checks only window start 0 at bin shift 0.
- The exact cycle in which the acquisition ends. The APB crossing leaves it open, and the
  run checks only that the readout and the counters agree with the model.

The mutant was run once more on the committed testbench of commit aa27455, at four lanes in
Verilator. ``late_shot_count`` failed on it and the twelve listed runs passed.
