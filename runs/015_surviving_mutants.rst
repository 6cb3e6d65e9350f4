Run 015: the surviving mutants
==============================

The four survivors of run 011 are 30, 93, 98 and 104 in the current draw. The function
checks were run with ``signoff run signoff/plumbago.toml --only
design,bench,coverage,mutants`` on the testbench and proofs of commit b8328b1, before its
``design.json`` raised the bench's stated time from 10 to 20 seconds, and the proofs with
``make mutant-proofs``::

  PASS  bench        16 of 16 items passed, 107 s
  PASS  coverage     3 of 3 items passed, 113 s
  PASS  mutants      2 of 2 items passed, 546 s
          note: survivor 30 (all): rtl/plumbago_bank_queue.sv:73: ... offered_as[3] stuck at 1
          note: survivor 93 (control): rtl/plumbago_readout.sv:80: ... settled stuck at 1
          note: survivor 104 (control): rtl/plumbago_bank_queue.sv:104: ... slot_write
  mutant proofs: PASS

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 98
     - the time base's position counter wraps instead of stopping, so the window comes
       back 2^21 cycles after a shot start
     - ``+test=last_shot`` ends with a first shot of 2^21 cycles and bursts of peaks at
       time bases 2^18, 2^20 and 2^21 that must all be window drops. No register setting
       shortens that shot. On the mutant the run fails with ``pass 5 bin 0: expected
       00000000 got 0000046d``; without it, it passes. Caught.
   * - 30
     - ``offered_as[3]`` of queue 4 stuck at 1
     - proved equal to the RTL on the queue alone, all five outputs in every cycle (1 s)
   * - 104
     - slot 1 of queue 7 written whenever the tail is at slot 0
     - it differs at the queue's own pins (an address while nothing issues), so it is
       proved on the queue with its bank: ``accepted``, the busy outputs and
       ``read_data`` every cycle, the memory's enables every cycle, its read address while
       reading and its write address and data while writing (30 s)
   * - 93
     - ``settled`` of the readout stuck at 1
     - starts each pass one cycle earlier when the back end is already drained (first
       word at cycle 1934 instead of 1935 in ``readout_rate``). The interface note gives
       no latency from the end of the last shot or from ``READ_START`` to bin 0, only the
       4096 consecutive words and the return to Armed or Idle, which both still hold. It
       stays listed.

The proofs start every register at zero and leave every input free in every cycle, the
reset included. ``tests/mutants/mutate.tcl`` writes each mutated copy from the committed
RTL and fails unless the text it replaces is found exactly once. The memory is cut at the
``plumbago_sram`` wrapper, with one free read data shared by both copies, which rests on
the kit's memory model ignoring address and data while it is not enabled. Four control
mutants must show a difference, and do: ``slot_write`` on the queue alone, ``room`` in both
units, and ``increment``, which reaches the memory only through the gated bank. The target
was seen to fail on a control declared equal (a counterexample, exit 2), on a proof cut
short by a 2 s limit (undecided), and on an unknown change name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 015
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
   * - Survivors the command counts
     - 30, 93, 98, 104
     - 30, 93, 104 (30 and 104 proved equal)
   * - Twelve bench runs, Verilator
     - about 3 s
     - 17.5 s (``last_shot`` 15.4 s, 2,126,024 cycles)

The sign-off command cannot see the proofs and still counts 30 and 104 as survivors. The
long shot makes the gate simulation longer: each ``last_shot`` run takes about 100 s on
the synthesized netlist and 330 s on the final one.
