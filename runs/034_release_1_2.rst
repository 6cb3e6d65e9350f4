Run 034: release 1.2 from a clean checkout
==========================================

Commit c6c298a was cloned twice, each clone with an empty build folder, and both variants
ran side by side with their threads pinned (the router at 4, the sign-off command at 7):

::

  make signoff VARIANT=plumbago SIGNOFF_FLAGS="--release -j 7"
  make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS="--release -j 7"

followed in each clone by ``make handoff`` for its variant. The kit's extra DRC rules then
ran on each filled GDS with ``--only drc`` and a copy of the configuration, kept in the
build folder and not committed, that sets ``[decks] extra_rules = true``.

Sign-off
--------

Both runs passed, and the record check found every recorded figure of run 033 again::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults
  12 passed, 0 failed
  signoff rc=0 1905 s

  SIGNOFF PASS plumbago_four_lane: 31 passed; not applicable: frozen, levels, faults
  12 passed, 0 failed
  signoff rc=0 2053 s

The twelve steps of ``make signoff`` are the sign-off run, the reset X check, the floorplan
check, the per-bank slack, the layout metrics, the scan shift, the grid current density,
the trunk coupling, the fill check, the fill density, the mutant proofs and the late
``SHOT_COUNT`` run::

  verilator  test=late_shot_count       PASS   1333828 cycles   15.00 s
  simulator  test=late_shot_count       PASS   1333828 cycles    6.41 s
  verilator  test=late_shot_count       PASS   1333828 cycles   20.26 s
  simulator  test=late_shot_count       PASS   1333828 cycles    5.27 s

The netlists are sha256 b41d002c... and 6758471d..., and the filled DEF files are those of
run 033 byte for byte, so every figure of run 033 holds for this run. The GDS files differ
from run 033's only in their time stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plumbago``
     - ``plumbago_four_lane``
   * - Setup, slow with OCV
     - \+0.761 ns
     - \+0.860 ns
   * - Hold, fast
     - \+0.060 ns
     - \+0.113 ns
   * - Scan shift setup, slow
     - \+21.01 ns
     - \+20.95 ns
   * - Port-register skew
     - 0.098 ns
     - 0.073 ns
   * - Power at the workload
     - 41.58 mW
     - 51.05 mW
   * - IR drop per rail
     - 0.076%
     - 0.082%
   * - Grid current density
     - 67.7% (Via1 of ``VSS``)
     - 58.4% (Via1 of ``VSS``)
   * - Trunk coupling
     - 4.9%
     - 7.8%
   * - Worst update loop
     - \+1.303 ns (bank 0)
     - \+1.301 ns (bank 6)
   * - Scan shift simulation
     - 0 mismatches in 9 chains
     - 0 mismatches in 9 chains
   * - Wall time of ``make signoff``
     - 31 min 45 s
     - 34 min 13 s

Hand-off sets
-------------

Each set was built into ``build/handoff/VARIANT/`` of its own clone, with the cell name
``plumbago``, and its three checks passed::

  plumbago:            replay 0.04 ps in worst slack, 0.05 ps at an endpoint; models 7.38 ps; LEF 2899.200 by 1311.660 um
  plumbago_four_lane:  replay 0.01 ps in worst slack, 0.05 ps at an endpoint; models 7.41 ps; LEF 2944.800 by 1357.020 um
  3 passed, 0 failed
  handoff rc=0 223 s
  handoff rc=0 237 s

Each set's ``plumbago_set.txt`` names its variant, lane count (2 and 4), size and commit
c6c298a, with the checksum of each of its 29 views and reports. The two-lane set's pin order is the
committed ``doc/pin_order.rst`` unchanged.

With the kit's release of the cell Liberty (revision 0.1.4), which sign-off does not read,
the replay gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plumbago``
     - ``plumbago_four_lane``
   * - Setup, slow, revision 0.1.3 (sign-off) and 0.1.4
     - \+0.761 and +0.613 ns
     - \+0.860 and +0.565 ns
   * - Hold, fast, revision 0.1.3 and 0.1.4
     - \+0.060 and +0.046 ns
     - \+0.113 and +0.093 ns

Extra DRC rules
---------------

Both passed, with 862 rules of the kit's deck against the 590 of the sign-off run, the two
side by side::

  plumbago            PASS  drc  3 of 3 items passed, 2109 s; ran 862 KLayout rules
  plumbago_four_lane  PASS  drc  3 of 3 items passed, 2353 s; ran 862 KLayout rules
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

Density is judged by ``make fill-density``, which passed in both sign-off runs.

CI
--

``env -i PATH=$PATH HOME= bash .ci/run`` on a fresh clone of commit c6c298a passed in
814 s (13 min 34 s), against 11 min 23 s for the six steps of run 031's CI::

  === variant plumbago
  8 passed, 0 failed
  === variant plumbago_four_lane
  8 passed, 0 failed

The late ``SHOT_COUNT`` run is one of the eight steps for each variant. The lock check is
not applicable from the folder that CI ran in, as before. CI passed again on a fresh clone of
commit af02516, which changes documents and run records only, in 763 s.

Not run here: ``make fill-timing`` (run 033 made it on the same layouts) and the trunk
glitch estimate, which was last made in run 019.
