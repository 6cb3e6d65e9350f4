Run 036: gated roots, four-cut stacks and both variants recorded
================================================================

Run 035 left three own checks failing on the gated layouts (trunk coupling in both
variants, current density and port skew in the two-lane block). Commit ef539c8 changed the
flow for each, and this run took both variants from the netlist to a full sign-off run with
``--record``, then built the hand-off sets.

Changes
-------

- The clock tree stage moves each gated branch's root buffer that a gate drives alone to the
  middle of its loads, at least 40 um from its gate, before detailed placement::

    cts: 111 gated branches' root buffers moved off their gates

  115 at four lanes. The other five gates drive their flops or several buffers directly.
- The core reset's top buffer stands in the middle of the second level, at least 40 um from
  the bypass mux, so the root net is a ruled trunk of 684 um (494 um at four lanes) in
  place of a stub of 6 to 8 um.
- The two-lane block's rail stacks take four cuts a level.
- The port-register skew keeps the clock gates apart from the registers and lists them. Five
  gates end port paths, all in the readout, reached from ``spec_ready``.

Scratch layouts from a second working tree, with power, IR drop, slack and clocks run on
their own, had shown each change to work before the run, and the run repeated their layouts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plumbago`` run 035
     - ``plumbago`` run 036
     - ``plumbago_four_lane`` run 035
     - ``plumbago_four_lane`` run 036
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, recorded
     - SIGNOFF PASS
     - SIGNOFF PASS, recorded
   * - ``make signoff`` steps
     - 10 of 13
     - 13 of 13
     - 12 of 13
     - 13 of 13
   * - Setup, hold (slow, fast)
     - +0.886, +0.292, +0.076 ns
     - +0.913, +0.292, +0.080 ns
     - +0.609, +0.098 (fast) ns
     - +0.589, +0.302, +0.092 ns
   * - Power
     - 23.64 mW
     - 23.78 mW
     - 31.32 mW
     - 31.38 mW
   * - Trunk coupling, worst net
     - 22.9% (``_00582_``)
     - 7.9% (``clknet_5_5__f_core_clk``)
     - 12.4% (``_00652_``)
     - 2.6% (``_00599_``)
   * - Current density, worst cut
     - 83.2% (Via1, ``VDD``)
     - 50.8% (Via1, ``VSS``)
     - 62.4%
     - 62.8%
   * - Port-register skew, own check
     - 0.633 ns, a clock gate counted
     - 0.147 ns
     - passed
     - passed
   * - Worst update loop, SRAM read
     - +1.203 ns, +0.886 ns
     - +1.298 ns (bank 6), +0.913 ns (bank 3)
     - 
     - +1.080 ns (bank 7), +0.729 ns (bank 0)
   * - IR drop
     - 
     - 0.060%
     - 
     - 0.075%

The core reset's root and the ``scan_en`` root read 0.0% at two lanes, and 0.0% and 0.3% at
four. The four-lane block's setup slack fell by 20 ps with the moved root buffers, and its
worst update loop went from bank 6 to bank 7 at +1.080 ns, against +1.301 ns in release 1.2.
Every bank stays positive.

Sign-off bench, coverage and mutants gave the figures of run 035: coverage 99.7% and 99.1%
(98.7% at four lanes), mutants 29 of 30 and 19 of 20 (18 of 20), with the same survivors.
Gate simulation took 1852 s at two lanes and 1877 s at four, against 1128 s in run 034.

Global routing
--------------

The global route leaves more gcell edges over the derated capacity than in release 1.2: 21
at two lanes (15 by one track, 6 by two) against 1, and 38 at four lanes (up to four tracks
on one edge) against 19. Detailed routing ends with no violation in both, and DRC passes.
Two scratch layouts of the two-lane block from the second working tree separate the
causes: with the root buffers left beside their gates it had 18 edges, and with three-cut
stacks as well 20, each by one track, spread over the logic centre between x 1000 and
2200 um. The edges therefore come with the gated clock tree, whose 941 buffers below the
gates and their ruled nets stand among the queues and the crossbar, and not with the moved
roots or the stacks. They are listed as an open item.

``make handoff`` passed its three checks on both sets: the replay within 5 ps of sign-off,
the timing models within 4.82 ps (8.33 ps at four lanes, tolerance 10 ps) and the LEF. With
the kit's Liberty 0.1.4 the replay gives +0.688 ns setup and +0.064 ns hold at two lanes, and
+0.277 ns and +0.076 ns at four.

The power split before and after by unit, group and clock tree is in the block
specification, section Power, from ``make power-before-after`` on this run.

Not run here: the kit's extra DRC rules and CI, which come with the release.
