Run 008: the kit's extra DRC rules on the signed-off GDS
========================================================

The sign-off configuration leaves the kit's extra DRC rules out, as the sign-off command
does at a release over 10,000 cells (run 002). To check them on the signed-off layout, the
GDS, DEF and database of run 007 (commit bdf8654) were copied into a scratch checkout of
that commit, ``[decks] extra_rules`` was set to true there only, and the ``drc`` check was
run alone (``signoff run signoff/plumbago.toml --only drc``). The GDS is byte for byte the
one of run 009 (SHA-256 efea5d06...91219b8).

::

  PASS  drc          3 of 3 items passed, 3659 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

The deck ran 862 rules, main and extra, with no marker, and the GDS held to the database
(no missing shape, no differing cell). The density rules were not run, and the block has
no metal fill.
