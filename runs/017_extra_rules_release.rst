Run 017: the kit's extra DRC rules on the layout of release 1.0
===============================================================

As in runs 008 and 012, the extra rules were run on their own. The GDS, DEF, database and
netlists of run 014 were copied into a scratch checkout of commit c665d1d, whose flow is
that of release 1.0, ``[decks] extra_rules`` was set to true there only, and the ``drc``
check was run alone (``signoff run signoff/plumbago.toml --only drc``). Its DEF and netlist
are byte for byte those of run 016, and KLayout's layout comparison finds its GDS equal to
run 016's; the files differ only in their date fields.

::

  PASS  drc          3 of 3 items passed, 2390 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

The main and extra rules found no marker, and the GDS held to the database. The density
rules are in run 018.
