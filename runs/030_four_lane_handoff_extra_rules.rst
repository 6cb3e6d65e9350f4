Run 030: the derivative's hand-off set and the kit's extra DRC rules, on the mended flow
========================================================================================

Both ran on the layout and sign-off run of run 029 (commit e5a99d0), and repeat run 027,
whose layout is superseded.

Hand-off set
------------

``make handoff VARIANT=plumbago_four_lane`` built the views into
``build/handoff/plumbago_four_lane/`` in 4 min 13 s, with the cell name ``plumbago`` as for
the released block, and its three checks passed::

  Largest difference between sign-off and replay: 0.05 ps in worst slack, 0.05 ps at an endpoint.
  Result: PASS, every mode, corner and endpoint within 5 ps of sign-off, and positive with the release
  Largest difference 7.36 ps.
  Result: PASS, every port within 10 ps at every corner
  Macro plumbago, class BLOCK, 2944.800 by 1357.020 um
  Result: PASS, the abstract matches the pin table and the supply straps
  3 passed, 0 failed

With the kit's release of the cell Liberty (revision 0.1.4), which sign-off does not read,
the replay gives +0.511 ns setup and +0.098 ns hold, against +0.869 ns and +0.116 ns with
the platform's revision 0.1.3. The released block gives +0.453 ns and +0.049 ns there (run
022).

Extra DRC rules
---------------

The kit's main and extra DRC rules ran on the filled GDS with ``[decks] extra_rules = true``
in a scratch copy of the configuration that is not committed, ``--only drc``. They took
39 min 2 s, beside a first attempt at run 031 that was later cut off, and passed::

  PASS  drc          3 of 3 items passed, 2338 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

Density is judged by ``make fill-density`` instead, which passed in run 029.
