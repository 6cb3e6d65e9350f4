Run 024: a workload that uses every lane, and the testbench at four lanes
=========================================================================

The workload offered ``PEAK_LANES``/2 peaks in every cycle. At four lanes that is two peaks
a cycle, which two lanes also sustain, so lanes 2 and 3 and a cycle of four queue
insertions never worked in the measured window, and the power activity left them idle
(design review, F2). The run now offers ``PEAK_LANES`` peaks in every second cycle, banks
round robin, and checks that every offered peak is accepted and that each bank sums the
intensity offered to it (commit c41294b). The average stays ``PEAK_LANES``/2 a cycle. The
testbench of this commit is the one to be locked for release 1.2. The model needed no
change.

Four peaks in eight samples cannot all stand three samples apart, so some share a
neighbour sample. The bench picks, for each busy cycle, the placement with the fewest
shared samples, and sets the neighbours and heights so that each centroid falls on its
bank. A four-lane busy cycle reads, for samples -1 to 8::

  -800 1200 -200 1200 -200 1400 400 600 1200 0

with peaks on samples 0, 2, 4 and 7 at offsets +2, 0, +1 and -1, for banks 2, 0, 1 and 3.

The four-lane stimulus on the two-lane build
--------------------------------------------

In a scratch copy of the testbench, not committed, the workload's lane count was forced to
4 and the run made on the two-lane build::

  FIGURE peak_lanes 2
  pass 1: 128 bins not zero, 0 saturated; accepted 4096, drops lane 4096 window 0 dead 0 queue 0
  BENCH FAIL workload: cycle 10669: 4096 of the 8192 offered peaks accepted
  BENCH FAIL workload: cycle 10669: bank 1 sums 0, not the 1638400 offered to it
  FIGURE sustained_updates_per_kcycle 1000
  FIGURE workload_dropped_peaks 4096
  BENCH FAIL workload: 6 errors

The third and fourth peak of every busy cycle were lane drops, so banks 1, 3, 4 and 5 got
nothing. The block and the model agreed bin for bin, ``LANE_DROPS`` included. The rate of
1000 per 1000 cycles would meet the two-lane goal, but the 4096 drops fail
``bench_workload_dropped_peaks``. A second scratch copy, of the RTL, that never fills
lanes 2 and 3 fails the new workload at four lanes and passed the old one.

Both variants
-------------

``scripts/bench.sh both`` passed all 12 runs in Verilator and in the simulator for each
variant. Then ``signoff run ... --only design,bench,coverage,mutants`` for each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes
     - Four lanes
   * - ``sustained_updates_per_kcycle``, dropped
     - 1000, 0
     - 2000, 0
   * - Runs together in the sign-off bench
     - 16.2 s
     - 28.5 s (24.6 s with the old workload)
   * - Lines, branches covered
     - 99.7%, 99.1%
     - 99.7%, 98.7%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Survivors
     - 30, 93, 104 (as released)
     - 93, 111
   * - Verdict
     - SIGNOFF PARTIAL, 4 of 4 passed
     - SIGNOFF PARTIAL, 4 of 4 passed

The added uncovered branch at four lanes is the peak detector's lane drop
(``count > PEAK_LANES``), which no input reaches since the front end never finds more than
four peaks in a cycle. Mutant 111 clears the running slot write of bank queue 6, which the
one-hot tail always leaves at zero, so no port can show it. Mutant 93 moves the first word
of a pass by a cycle, which the interface leaves free, as at two lanes.

The long stop case
------------------

A ``SHOT_COUNT`` write long after the time base has stopped was written into the shot-count
cases of ``+test=stop``: one shot of two, window drops until 40 cycles before the write, and
the write at cycle 2^20 + 4096. It passed at both lane counts, and it caught a scratch RTL
mutant that ignores the window end once the time base has stopped, which the committed
testbench passes. It adds over 2^20 cycles to the run:

.. list-table::
   :header-rows: 1

   * - Runs together in the sign-off bench
     - Without the case
     - With the case
   * - Two lanes
     - 16.2 s
     - 23.3 s
   * - Four lanes
     - 28.5 s
     - 46.6 s (45 s repeated)

At four lanes the command noted that the runs took 47 s against its 40 s, which slows
gate simulation and mutants. The case was therefore left out, and the open item stays
listed with that mutant as a known escape.

Not run: gate-level simulation of the new workload, which the full sign-off runs 025 and
026 make.
