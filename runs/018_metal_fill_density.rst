Run 018: metal fill and the kit's density rules
===============================================

``make fill-density`` (commit 41ccdc3) was run on the build of run 016, release 1.0. It
copies the final GDS, fills Metal1 to Metal5 and TopMetal1 of the copy with the kit's fill
script, and runs the kit's density rules (``run_drc.py --density_only``) on both copies.
Activ, GatPoly and TopMetal2 are not filled: the kit's Activ and poly step took 18 min and
12.5 GB on this die in a trial and put Activ squares inside the SRAM outlines, and
TopMetal2 is the chip's. The fill script fills only inside a seal ring, so the copy gets a
bare seal outline 1 um inside the die, taken out again afterwards. The whole target took
14 min 50 s, at 2.5 GB at most.

.. list-table:: Rules that fail (800 um windows stepped by 400 um, 21 windows)
   :header-rows: 1

   * - Rule, limit
     - Unfilled
     - Filled
   * - AFil.g, Activ over the block, at least 35%
     - 32.9%
     - 32.9% (not filled)
   * - M1.j to M5.j, Metal1 to Metal5 over the block, at least 35%
     - 25.0, 16.4, 19.7, 18.8, 15.2%
     - 27.3, 29.4, 29.6, 29.6, 27.2%
   * - M1Fil.h, Metal1 windows, at least 25%
     - 7 windows, worst 22.3%
     - 5, worst 23.6%
   * - M2Fil.h
     - 15, worst 6.5%
     - 7, worst 14.5%
   * - M3Fil.h
     - 12, worst 8.7%
     - 7, worst 15.8%
   * - M4Fil.h
     - 12, worst 6.5%
     - 9, worst 14.7%
   * - M5Fil.h
     - 21, worst 7.9%
     - 9, worst 16.8%
   * - TM1.c, TopMetal1 over the block, at least 25%
     - 6.6%
     - passes, 32.1%
   * - TM2.c, TopMetal2 over the block, at least 25%
     - 0.0%
     - 0.0% (left to the chip)

Every maximum rule, the Activ and GatPoly window rules and the slit rules pass on both
copies. ``doc/fill_density.png`` shows the failing windows over the SRAMs and pin strips.

The SRAM's own layout covers Metal1 to Metal4 at 37 to 47% but has no Metal5, so windows
over the SRAM columns pass Metal1 to Metal4 unfilled and fail Metal5. Over the logic core
between the columns, Metal2 to Metal5 are at 6 to 11% unfilled. Where wires break up the
free space, the kit's fill places mostly 1 um squares at 1.5 um spacing (Metal1 and
Metal2) or 2 um (Metal3 to Metal5), which covers only 11 to 16%, and every window that
still fails after fill lies over the logic core. The rules over the whole block (AFil.g,
M*.j, TM2.c) are chip figures, and TM2.c cannot pass on a block that leaves TopMetal2
free.

In scratch trials on the layout of run 013 with the fill's spacing reduced, 0.6 um left
only M2Fil.h (21.7%) and M3Fil.h (23.9%) failing, and 0.45 um only M2Fil.h at 24.9%, all in
the front-end window by the south pins (x 800 to 1600 um, y 0 to 800 um). Those fills were
not checked with the main deck. A scratch sign-off run with ``decks.density`` on the filled
copy of run 013 passed LVS and failed DRC on the density rules alone.

The block is therefore handed over unfilled, and its sign-off run leaves ``decks.density``
unset. The chip fills over it on its own window grid. Not run: the extra rules on a filled
copy, timing with fill, and density on the chip's window grid.
