Runs
====

Each row is one run of the flow or of the sign-off command, on the full-size design. WNS
and hold are the worst setup and hold slack at the run's last stage, at the slow corner
for setup and at the worst corner for hold, from the sign-off command's extraction where
it ran and from the router's own extraction otherwise. Overflow is the global router's,
after the clock tree. DRC counts the router's checker and, from run 002 on, the kit's deck.
Area is the standard-cell area without the SRAMs. A record of each run that decided
something is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``001_lane_count``
     - 8be7570
     - synthesis at 2, 3 and 4 lanes
     - \+0.13 (estimate, 2 lanes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``002_first_routed_decks``
     - b9250d3
     - DRC and LVS of the routed GDS, extra rules in
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 871,350
   * - ``003_first_layout``
     - b9250d3
     - routed, partial sign-off (4 lanes)
     - \+0.855
     - 0
     - \+0.117
     - 1 gcell
     - 0
     - 871,350
   * - ``004_reset_and_scan_enable_trees``
     - 473b8a4
     - routed, partial sign-off (4 lanes)
     - \+0.935
     - 0
     - \+0.123
     - 1 gcell
     - 0
     - 861,370
   * - ``005_two_lanes_and_outline``
     - 136bb96
     - routed, partial sign-off (2 lanes)
     - \+0.944
     - 0
     - \+0.107
     - not recorded
     - 0
     - 761,220
   * - ``006_first_signoff_run``
     - d0ad97f
     - whole sign-off, all checks but record passed
     - \+0.733
     - 0
     - \+0.090
     - 1 gcell
     - 0
     - 762,268
   * - ``007_signoff_pass``
     - bdf8654
     - whole sign-off, SIGNOFF PASS
     - \+0.733
     - 0
     - \+0.090
     - 1 gcell
     - 0
     - 762,268
   * - ``008_extra_rules``
     - bdf8654
     - the kit's extra DRC rules on the run 007 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 762,268
   * - ``009_signoff_pass_final``
     - 3f755da
     - whole sign-off, SIGNOFF PASS
     - \+0.733
     - 0
     - \+0.090
     - 1 gcell
     - 0
     - 762,268
   * - ``010_apb_load_enable``
     - b8e122a
     - whole sign-off with ``--record``, SIGNOFF PASS (record not applicable)
     - \+0.736
     - 0
     - \+0.066
     - 1 gcell
     - 0
     - 763,093
   * - ``011_signoff_pass_apb_fix``
     - 6b73b6f
     - whole sign-off, SIGNOFF PASS
     - \+0.736
     - 0
     - \+0.066
     - 1 gcell
     - 0
     - 763,093
   * - ``012_extra_rules_apb_fix``
     - b8e122a
     - the kit's extra DRC rules on the run 010 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 763,093
   * - ``013_new_limits_grid_and_trunks``
     - 1234ee4
     - whole sign-off on the new limits, all checks but record passed; current density and
       trunk coupling failed
     - \+0.736
     - 0
     - \+0.066
     - 1 gcell
     - 0
     - 763,093
   * - ``014_grid_cuts_and_trunk_rules``
     - 17ea6b7
     - whole sign-off with ``--record``, SIGNOFF PASS (record not applicable), own checks 7 of 7
     - \+0.754
     - 0
     - \+0.062
     - 1 gcell
     - 0
     - 761,618
   * - ``015_surviving_mutants``
     - b8328b1
     - design, bench, coverage and mutants checks, and the mutant proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``016_release_1_0``
     - d9623c2
     - clean checkout, ``make signoff`` with ``--release`` and ``make handoff``, SIGNOFF
       PASS, make signoff steps 9 of 9, hand-off checks 3 of 3
     - \+0.754
     - 0
     - \+0.062
     - 1 gcell
     - 0
     - 761,618
   * - ``017_extra_rules_release``
     - c665d1d
     - the kit's extra DRC rules on the layout of release 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 761,618
   * - ``018_metal_fill_density``
     - 41ccdc3
     - the kit's fill on a copy of the release GDS, density rules on both copies
     - n/a
     - n/a
     - n/a
     - n/a
     - density fails, unfilled and filled
     - 761,618
   * - ``019_trunk_glitch_estimate``
     - 5c58f66
     - glitch estimate on the 348 trunk nets of run 016's build, router's extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``020_metal_fill``
     - 98ec329
     - fill trials, the fill stage, sign-off on the filled layout (design and rebuilt failed), density and extra rules
     - \+0.754 (+0.715 with fill, est.)
     - 0
     - \+0.062
     - 1 gcell
     - 0
     - 761,618
   * - ``021_signoff_filled``
     - 98ec329
     - ``make signoff`` on a clean checkout, filled layout
     - \+0.754
     - 0
     - \+0.062
     - 1 gcell
     - 0
     - 761,618
   * - ``022_release_1_1``
     - 848b897
     - release 1.1: clean checkout, ``make signoff`` with ``--release`` and ``make handoff``,
       SIGNOFF PASS, make signoff steps 11 of 11, hand-off checks 3 of 3, filled layout
     - \+0.754 (+0.715 with fill, est.)
     - 0
     - \+0.062
     - 1 gcell
     - 0
     - 761,618
   * - ``023_four_lane_first_pass``
     - a575037
     - four-lane derivative: variant set-up, synthesis, outline, first full pass (record
       failed without rows, current density and trunk coupling missed), four-cut stacks
     - \+0.929
     - 0
     - \+0.112
     - 16 gcells
     - 0
     - 858,703
   * - ``024_workload_every_lane``
     - c41294b
     - workload of ``PEAK_LANES`` peaks in every second cycle, testbench at both lane
       counts (design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``025_released_block_new_workload``
     - c41294b
     - released block, ``make signoff`` with ``--record`` and the new workload, SIGNOFF
       PASS, 11 of 11 steps
     - \+0.754
     - 0
     - \+0.062
     - 2 gcells
     - 0
     - 761,618
   * - ``026_four_lane_signoff``
     - 0e9d0b6
     - four-lane derivative, ``make signoff`` with ``--record``, SIGNOFF PASS, 11 of 11
       steps, timing with fill
     - \+0.854 (+0.789 with fill, est.)
     - 0
     - \+0.106
     - 16 gcells
     - 0
     - 858,866
   * - ``027_four_lane_handoff_extra_rules``
     - 0e9d0b6
     - four-lane derivative: hand-off set (3 of 3 checks) and the kit's extra DRC rules on
       the filled GDS, both passed
     - \+0.854
     - 0
     - \+0.106
     - 16 gcells
     - 0
     - 858,866
   * - ``028_clean_checkout_release_bars``
     - ed7b6b3
     - both variants from a clean checkout with ``--release``, SIGNOFF PASS for each; the
       clock tree stage took hold repair's delay cells off ``scan_en`` (mended in 5969eea)
     - \+0.763 (released block)
     - 0
     - \+0.062
     - 2 gcells
     - 0
     - 761,598
   * - ``029_four_lane_mended_flow``
     - e5a99d0
     - four-lane derivative on the mended flow, ECO at sign-off's capacitance scaling,
       ``make signoff`` with ``--record``, SIGNOFF PASS, 11 of 11 steps
     - \+0.869 (+0.827 with fill, est.)
     - 0
     - \+0.116
     - 16 gcells
     - 0
     - 858,741
   * - ``030_four_lane_handoff_extra_rules``
     - e5a99d0
     - four-lane derivative: hand-off set (3 of 3 checks) and the kit's extra DRC rules on
       the filled GDS, both passed
     - \+0.869
     - 0
     - \+0.116
     - 16 gcells
     - 0
     - 858,741
   * - ``031_clean_checkout_mended_flow``
     - 9e79781
     - both variants from a clean checkout with ``--release`` on a new machine, SIGNOFF
       PASS for each, record 24 of 24 and 11 of 11 steps; figures for the released block
       and the derivative
     - \+0.754, +0.869
     - 0
     - \+0.062, +0.116
     - 2 and 16 gcells
     - 0
     - 761,618 and 858,741
   * - ``032_late_shot_count``
     - aa27455
     - ``+test=late_shot_count``, outside the sign-off bench list, passed at both lane
       counts in Verilator and the simulator and failed on an RTL copy that ignores the
       window end once the time base has stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``033_scan_enable_root_channel_mouth``
     - 2a910bc
     - both variants with the port buffer as the ``scan_en`` tree's top, ``make signoff``
       with ``--record``, SIGNOFF PASS and 11 of 11 steps each; study of bank 3's channel
       mouth at global route, cause recorded
     - \+0.761, +0.860
     - 0
     - \+0.060, +0.113
     - 1 and 19 edges
     - 0
     - 761,190 and 858,970
   * - ``034_release_1_2``
     - c6c298a
     - release 1.2: both variants from a clean checkout with ``--release``, SIGNOFF PASS for
       each, record 24 of 24, 12 of 12 steps, hand-off sets 3 of 3, the kit's extra DRC
       rules on both filled GDS files, CI passed
     - \+0.761, +0.860
     - 0
     - \+0.060, +0.113
     - 1 and 19 edges
     - 0
     - 761,190 and 858,970
   * - ``035_clock_gates_first_pass``
     - 087ea2b
     - clock gates: the measurement, the gated RTL, both variants through sign-off with
       ``--record``, SIGNOFF PASS for each at 23.64 and 31.32 mW; port skew, current
       density and trunk coupling failing own checks
     - \+0.886, +0.609
     - 0
     - \+0.076, +0.098
     - not kept
     - 0
     - 742,229 and 831,382
   * - ``036_gated_roots_and_record``
     - ef539c8
     - gated roots and the reset's top buffer off their drivers, four-cut stacks in the
       two-lane block: SIGNOFF PASS with ``--record`` for both variants at 23.78 and
       31.38 mW, 13 of 13 steps each, hand-off sets 3 of 3
     - \+0.913, +0.589
     - 0
     - \+0.080, +0.092
     - 21 and 38 edges
     - 0
     - 744,339 and 826,439
   * - ``037_release_1_3``
     - b21363c
     - release 1.3: both variants from a clean checkout with ``--release``, SIGNOFF PASS for
       each, record 24 of 24, 13 of 13 steps, hand-off sets 3 of 3, the kit's extra DRC
       rules on both filled GDS files, CI passed
     - \+0.913, +0.588
     - 0
     - \+0.080, +0.092
     - 21 and 38 edges
     - 0
     - 744,339 and 826,439
   * - ``038_speed_grade_measurement``
     - 214128d, 923dd77
     - the released RTL at 7.143 ns (``plumbago_140mhz``) through fill, a partial sign-off,
       the unit table and bank report; four scratch layouts for the global-route overflow
     - \+0.492
     - 0
     - \+0.128
     - 26 edges
     - 0 (router)
     - 742,133
   * - ``039_speed_grade_record``
     - 923dd77, 3659597
     - ``plumbago_140mhz`` from a clean clone: SIGNOFF PASS with ``--record``, 13 of 13 own
       steps (two after a fix), hand-off set 3 of 3
     - \+0.492
     - 0
     - \+0.128
     - 26 edges
     - 0
     - 742,133
   * - ``040_release_1_4``
     - d47ef31
     - release 1.4: the three configurations from a clean checkout with ``--release``, SIGNOFF
       PASS for each, record 24 of 24, 13 of 13 steps, hand-off sets 3 of 3, the kit's extra
       DRC rules on each filled GDS, CI passed
     - \+0.913, +0.588, +0.492
     - 0
     - \+0.080, +0.092, +0.128
     - 21, 38 and 26 edges
     - 0
     - 744,339, 826,439 and 742,133
   * - ``041_eco1_first_pass``
     - dc0911a
     - the ECO ``eco1`` on the three release 1.4 layouts: bases equal to run 040, 31 checks
       passed in each, ``record`` 23 of 24 against release 1.4's rows (``bench_ident`` new),
       15 of 16 steps; mutant 90 survived at 140 MHz
     - \+0.913, +0.588, +0.492
     - 0
     - \+0.080, +0.092, +0.128
     - n/a (base routes kept)
     - 0
     - 753,555, 837,915 and 751,358
   * - ``042_eco1_record``
     - dc0911a
     - the ECO configurations' figures recorded with ``--record``
     - \+0.913, +0.588, +0.492
     - 0
     - \+0.080, +0.092, +0.128
     - n/a
     - n/a
     - 753,555, 837,915 and 751,358
   * - ``043_release_1_5``
     - 9e12be0
     - release 1.5: six configurations from one clean checkout with ``--release``; the ECO
       configurations SIGNOFF PASS with 32 checks, record 25 of 25, 16 of 16 steps, hand-off
       sets 3 of 3; the bases SIGNOFF PASS on a repeated sign-off run, 13 of 13 steps
     - \+0.913, +0.588, +0.492
     - 0
     - \+0.080, +0.092, +0.128
     - n/a (base routes kept)
     - 0
     - 753,555, 837,915 and 751,358
   * - ``044_square_floorplan``
     - e231108
     - ``plumbago_square``: four floorplans through routing from one netlist, 220 um channels
       at density 0.50 kept (37 gcell edges, against 75 for the plan's first idea)
     - \+0.544 (C, router's extraction)
     - 0
     - \+0.354 (C, slow)
     - 37 (C)
     - 0 (router)
     - n/a
   * - ``045_square_record``
     - e231108 (own steps 80763b1)
     - ``plumbago_square`` signed off and recorded: SIGNOFF PASS, 30 checks; own steps cut
       short by the machine's shutdown
     - \+0.571
     - 0
     - \+0.088
     - 37
     - 0
     - 751,443
   * - ``046_square_release_bars``
     - e113dd0
     - ``plumbago_square`` with ``--release`` on a new machine: SIGNOFF PASS, 31 checks,
       record 25 of 25; 17 of 19 steps (trunk coupling 36.5% on one scan_en leaf, and the
       final floorplan check's utilization bound), fixed for run 047
     - \+0.571
     - 0
     - \+0.088
     - 37
     - 0
     - 751,443
   * - ``047_release_1_6``
     - e623fa6
     - release 1.6: seven configurations from a clean checkout with ``--release``, all SIGNOFF
       PASS and every ``make signoff`` step passed; released builds byte for byte as runs 040
       and 043; the derivative's hand-off set 3 of 3 and the kit's extra DRC rules
     - \+0.557 (square); +0.913, +0.588, +0.492 (released)
     - 0
     - \+0.080 (square); +0.080, +0.092, +0.128 (released)
     - 44 (square); 21, 38, 26 (released)
     - 0
     - 751,514 (square)
   * - ``048_four_bank_floorplan``
     - 149966d
     - ``plumbago_four_bank``: outline from the first synthesis, five floorplans judged at
       placement and global route, the kept one (pairs at the north edge) through fill and
       ``--only slack,electrical``
     - \+0.721
     - 0
     - \+0.124
     - 4
     - 0
     - 541,758
   * - ``049_four_bank_record``
     - 3215d14
     - ``plumbago_four_bank`` signed off and recorded: SIGNOFF PASS, 30 checks; 22 of 22
       ``make signoff`` steps, hand-off set 3 of 3
     - \+0.721
     - 0
     - \+0.124
     - 4
     - 0
     - 541,758
   * - ``050_four_bank_carry_test``
     - f457e2d
     - ``plumbago_four_bank`` with the bench's carry test: SIGNOFF PASS, 31 checks, record 26
       of 26 against run 049; mutants 29 of 30; 22 of 22 ``make signoff`` steps
     - \+0.721
     - 0
     - \+0.124
     - 4
     - 0
     - 541,758
