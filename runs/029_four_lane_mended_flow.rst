Run 029: the derivative on the mended flow
==========================================

After commit 5969eea the clock tree stage keeps the delay cells that hold repair puts ahead
of the ``scan_en`` port buffer (run 028), so the derivative's layout changed from the clock
tree on. ``make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS=--record`` was run on it.

A first attempt on commit 5969eea failed one item::

  FAIL  electrical   17 of 19 items passed, 142 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_backend.g_bank[2].u_bank.rd_q[16]$_DFF_P_/Q 303 fF (at most 300)
  SIGNOFF FAIL plumbago_four_lane (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The ECO stage had found nothing to repair, because it timed the router's extraction at
its nominal capacitance, about 271 fF on that pin, while sign-off takes the extraction
rules' capacitance times 1.12 at the slow corner and 0.88 at the fast one. The ECO stage
now times copies of the router's extraction scaled alike (``scripts/scale_spef.py``,
commit e5a99d0). It then found the pin and repaired it with one buffer::

  eco: faults before capacitance 1
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  eco: faults after none

The router's repair took the changed net's wires off itself, so the stage's own count of
nets routed again reads 0, and detailed routing wired them. On the released block the
scaled extraction shows no fault, and its layout stays that of release 1.1.

The run on commit e5a99d0 took 24 min 55 s::

  PASS  electrical   19 of 19 items passed
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS plumbago_four_lane: 30 passed; not applicable: frozen, levels, faults, record

The steps of ``make signoff`` passed 11 of 11::

  Worst update loop +1.360 ns in bank 6.
  current density: worst Via1 of VDD at 65.3% of its limit, margin 80%
  trunk coupling: worst _000554_ (clock core_clk) at 7.4% in slow_1p08V_125C, limit 10%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026 (superseded)
     - Run 029
   * - Setup, slow with OCV
     - \+0.854 ns
     - \+0.869 ns
   * - Hold, fast
     - \+0.106 ns
     - \+0.116 ns
   * - Worst update loop
     - \+1.213 ns (bank 2)
     - \+1.360 ns (bank 6)
   * - Worst SRAM read
     - \+0.944 ns (bank 7)
     - \+0.946 ns (bank 7)
   * - Port-register skew
     - 0.140 ns
     - 0.137 ns
   * - Power, IR drop
     - 50.96 mW, 0.073%
     - 50.94 mW, 0.073% (0.88 mV)
   * - Worst rail stack cut, trunk coupling
     - 65.4%, 7.5%
     - 65.3%, 7.4%
   * - Cell area routed, wire
     - 858,866 um2, 3,686,469 um
     - 858,741 um2, 3,686,481 um

Every density window rule passed, with the lowest window Metal5 at 28.4% and the highest
Metal5 at 58.5%. Activ is 33.0% over the block.

Timing with fill
----------------

``make fill-timing VARIANT=plumbago_four_lane`` on this layout, router's extraction:

.. list-table::
   :header-rows: 1

   * - Figure, router's extraction
     - Without fill
     - With fill
   * - Setup, slow (fill stage's report)
     - \+0.948 ns
     - \+0.906 ns
   * - Worst update loop
     - \+1.406 ns (bank 5)
     - \+1.224 ns (bank 0)
   * - Worst SRAM read
     - \+0.959 ns (bank 7)
     - \+0.951 ns (bank 7)

The fill costs bank 0's update loop 230 ps, the most of any bank. Added bank by bank to the
sign-off figures, it leaves the worst update loop at +1.157 ns (bank 0), the worst SRAM
read at +0.938 ns and setup at +0.827 ns *(est.)*.
