Run 039: the speed grade signed off and recorded
================================================

``plumbago_140mhz`` from a clean clone of commit 923dd77, with its build folder empty, on the
released RTL of release 1.3::

  make signoff VARIANT=plumbago_140mhz SIGNOFF_FLAGS="--record -j 7"

then, in the same clone, on commit 3659597, which mends the lane count of the two proof
steps, and the hand-off set::

  make gate-proofs mutant-proofs VARIANT=plumbago_140mhz
  make handoff VARIANT=plumbago_140mhz

The synthesized netlist and the filled DEF are byte for byte those of run 038 (sha256
8d2cdf9b... and ab3614d9...). The run wrote the speed grade's rows into ``runs/signoff.csv``.

Sign-off
--------

``SIGNOFF PASS plumbago_140mhz: 30 passed; not applicable: frozen, levels, faults, record``
in 38 min for the whole ``make signoff``. The record check had no rows of this name to
compare with. Excerpt of the run's figures::

  period_ns 7.143
  setup_slack_ns 0.492038        hold_slack_ns 0.127949
  port_skew_ns 0.126323          clock_latency_ns 2.29444      clock_skew_ns 0.317604
  clock_slew_ps 55.532
  power_mw 26.7632               ir_drop_pct 0.0951667        ir_drop_mv 1.142
  cell_area_um2 742133           utilisation_pct 53.79        synth_cells 35831
  mutants_percent 96.67          control_mutants_percent 95.0
  lines 99.719 %                 branches 99.119 %
  bench clock/core_clk: period_ns is 7.143; the runs applied 7.144 ns

The twelve bench runs passed at 7.143 ns, ``+test=stop`` with its shot-count test among
them. Mutants: 29 of 30 and 19 of 20, with survivors 24 (all) and 93 (control), as in
the released block. Gate simulation took 1680 s.

Own steps
---------

11 of 13 ``make signoff`` steps passed in the run: the reset X-check, the floorplan check
(52.8% placed), the bank report, the layout metrics (53.8% routed, port-register skew
0.115 ns at the slow corner), the scan shift on the final netlist (9 chains), current
density (66.8%, a Via1 cut of ``VDD``), trunk coupling (3.9% worst, ``clknet_leaf_14``), the
fill keep-outs, the density rules (all window rules pass; Activ 32.9% over the block, as
in the released block) and the late ``SHOT_COUNT`` run at 7.143 ns (Verilator 22.7 s,
the simulator 3.4 s).

The gate proofs and the mutant proofs failed: the lane count was listed per variant name,
the speed grade had none, and the proof script stopped on the empty argument without
proving anything. Commit 3659597 takes the count from the variant's defines, and both
steps passed on the same build: 11 proofs equal and 7 controls different, and the gate
mutant proved equal with its control different.

Bank report on the sign-off extraction: update loop +0.845 ns worst (bank 2), SRAM read
+0.492 ns (bank 4), SRAM input setup +1.811 ns (bank 6), leads of 0.99 to 1.58 ns at the
slow corner; at the fast corner the SRAM input hold is +0.150 ns worst (bank 5) and the
leads 0.37 to 0.63 ns.

Clock tree: 1,227 tree buffers (165 ``sg13g2_buf_16``, 272 ``_8``, 790 ``_4``), 8 SRAM
clock buffers and 116 clock gates; insertion delay at the slow corner 0.77 to 2.58 ns over
the 5,967 register and macro clock pins, 2.40 ns mean.

Power at the workload, typical corner: 26.76 mW, of which sequential cells 14.72 mW, the
clock network 7.65 mW, combinational cells 2.89 mW and the SRAMs 1.50 mW; internal 20.57,
switching 6.18 and leakage 0.01 mW.

Hand-off set
------------

``make handoff`` passed 3 of 3 checks: the replay within 0.05 ps of sign-off at every mode,
corner and endpoint, the timing models within 7.53 ps of flat timing at every port, and the
LEF exact (333 signal pins, 42 ``VDD`` and 41 ``VSS`` straps, nothing on TopMetal2). With the
kit's Liberty 0.1.4 the set keeps +0.405 ns setup at the slow corner and +0.103 ns hold at
the fast one. The set's file gives ``core_period_ns 7.143``, and its functional constraints
state ``set core_period 7.143``.
