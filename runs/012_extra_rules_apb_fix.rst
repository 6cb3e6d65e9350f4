Run 012: the kit's extra DRC rules on the layout with the APB fix
=================================================================

As in run 008, the extra rules were run on their own. The GDS, DEF, database and netlists
of run 010 (commit b8e122a) were copied into a scratch checkout of that commit,
``[decks] extra_rules`` was set to true there only, and the ``drc`` check was run alone
(``signoff run signoff/plumbago.toml --only drc``). The layout is the one signed off in run
011: its DEF and netlists are byte for byte equal, and its GDS differs only in the date
fields of the library and cell records.

::

  PASS  drc          3 of 3 items passed, 3919 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

The deck ran 862 rules, main and extra, with no marker, and the GDS held to the database
(no missing shape, no differing cell). The density rules were not run, and the block has
no metal fill.
