Run 035: clock gates, the measurement and the first full pass
=============================================================

Release 1.2 draws 41.58 mW at the workload in the two-lane block and 51.05 mW in the
derivative (run 034), most of it in flops whose clock runs while they hold. This run
measured where that power goes, put clock gates on the registers that mostly hold, and took
both variants through layout and a full sign-off run with ``--record``.

Measurement
-----------

``make power-groups`` on run 034's power report (commit 848a71d) splits the power by unit
and register group, with each group's leaf buffers. A held scan flop draws 5.15 uW in the
sign-off power, about twice what the plan took from the Liberty's clock pin energy::

  idle clock: pooled 5.147 uW (42.9 fJ a cycle), median of 1749 flops whose Q, D and SCD never toggle on the free clock
  power groups: recoverable 17.23 to 17.29 mW against 8.32 mW needed, the ceiling reaches the target (margin +8.92 to +8.97 mW)

At four lanes the ceiling is 17.92 to 17.97 mW against 10.21 mW. The table by group is in
the block specification, section Power. Both variants went ahead with every planned group
and exact enables.

The script stops on input it cannot account for. Given the first 100,000 lines of the power
report, it failed with::

  power groups: FAIL: 78225 placed instances have no power (['FILLER_46_3584', ...]), 0 instances with power are not placed ([])

It also failed on an unparsed line, on a total 0.05 mW off the report's, on a missing
activity file, on a group with no flops and on a placed cell that the netlist lacks. Its
before-and-after mode (commit e91ccd6) failed on a gate of no known kind, on two slot gates
swapped, on a gate's clock activity doubled, on a delay cell in the clock network, on two
lane counts and on a flop count that differs before and after.

RTL
---

Commit de272f5 puts 107 gates at two lanes and 111 at four in front of the queue entries,
the queues' issue registers, the crossbar's lane registers, the event counters, the
configuration registers, the read data and the readout's words (specification, section
Clock gates for power). Its first version failed every bench run on ``SHOT_COUNT`` reading
0 after reset::

  BENCH FAIL workload: cycle 614: SHOT_COUNT at 008: expected 00000001 got 00000000

The testbench holds ``core_rst_n`` low from time zero, so the synchronized reset never has
an edge in Verilator. A free-clock flop takes its reset value on the first clock edges, but
a gated one waits for its gate. The gates in front of registers with a reset are now also
open in reset. Every bench run then passed. The runs take 53 s in all at two lanes and 62 s
at four, against 26 s for ``+test=last_shot`` alone on release 1.2 on the same machine: the
simulator evaluates every gated clock on both edges. The sign-off command notes that it
allows 40 s and that gate simulation and mutants slow down, and they did (below).

Two flow changes followed (commit 3300612). The reset tree took the new inverter on the
reset for one of its repeaters and stopped on its inverted loads; an inverter that feeds
logic is now a load of the tree. An early SRAM clock buffer hung on a leaf net that then
drove nine loads, and the ECO stage stopped on the fanout limit of eight; a net now takes
the buffer only if it has room.

Scratch sign-off runs of power, IR drop and slack on the first layouts, each in its own
folder, gave 23.64 mW at two lanes and 31.32 mW at four, against targets of 33.26 and
40.84 mW.

Full pass
---------

``make signoff SIGNOFF_FLAGS="--record -j 7"`` ran for both variants side by side on
commit 087ea2b with the RTL of de272f5.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plumbago``
     - ``plumbago_four_lane``
   * - Sign-off
     - SIGNOFF PASS, 30 checks, figures recorded
     - SIGNOFF PASS, 30 checks, figures recorded
   * - Power
     - 23.64 mW (41.58 in run 034)
     - 31.32 mW (51.05)
   * - Setup, hold
     - +0.886 ns, +0.076 ns
     - +0.609 ns, +0.098 ns
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 98.7%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Gate simulation
     - 24 of 24, 1875 s (1128 s in run 034)
     - 24 of 24, 2011 s
   * - Own steps failed
     - port skew, current density, trunk coupling
     - trunk coupling

The mutant survivors:

- Mutant 24 at two lanes and 25 at four hold counter 9's gate open. With no event the
  counter's next value is its own, so an open gate clocks it with what it holds. ``make
  mutant-proofs`` now proves it equal to release 1.2's register file at its outputs, with a
  control that drops the clear from the enable and must differ (commit b396ab0).
- Mutant 93 (control) makes the readout's ``settled`` stuck at 1, which moves the first
  word of a pass by one cycle, as in every release.
- Mutant 109 (control, four lanes) leaves ``cycle_end`` in the acquisition unit without a
  reset. The simulator starts every register at zero, which is its reset value, so no run
  can tell. It is listed.

Release 1.2's proofs of mutants 30, 104 and 111 do not apply to this draw, and their scripts
are removed. Rerun on release 1.2 with its bank's clock gate made an enable (those scripts
had left it a clock), mutant 104 is still proved equal.

``make gate-proofs`` proved each gated unit equal to release 1.2's: the register file, the
readout and the crossbar, and the queue with its bank for all eight banks, at both lane
counts, in 1 to 8 s each. Each of the seven narrowed enables differs, in 2 to 523 frames.
The equivalence checker decided none of the gated units: it fails the register file and the
readout on the edge where the reset ends (exit 1), which the synchronized reset rules out,
and gives no answer on the crossbar (exit 2). The proofs therefore run on Yosys and ABC.

The failing own steps
---------------------

- The port-register skew of the two-lane block failed on the spectrum interface::

    FAIL core_clk spectrum at the slow corner: u_backend.u_readout.g_buffer[1].u_gate.u_cell/CLK is 0.541 ns from the mean, limit 0.500 ns

  ``spec_ready`` now reaches the readout buffer's gates, and the script took the gate of
  each path end for a register. A gate sits above its branch and sees the clock about half
  a nanosecond early, and its enable is timed as a gating check with that clock. The
  sign-off command's port skew counts the 258 registers alone and reads 0.216 ns. The script
  now keeps the gates apart and lists them (commit ef539c8).
- Grid current density in the two-lane block reached 83.2% on a Via1 cut of ``VDD`` at
  (1334.4, 767.3) um, against the 80% margin. Three clock buffers (``sg13g2_buf_16``,
  19 to 24 uW each) stand within 15 um there, at the centre where the tree's upper levels
  meet, and the tree now has 64 buffers above the gates against 18 before. The released
  block's rail stacks now take four cuts a level, as the derivative's do.
- Trunk coupling failed in both variants, on the net from a bank gate to its branch's root
  buffer::

    clock core_clk       _00582_                      clock_space      3.4      0.59       0.13      0.00   22.9% u_backend.g_bank[4].u_bank.add_a   0.13 over
    trunk coupling: worst _00652_ (clock core_clk) at 12.4% in slow_1p08V_125C, limit 10%

  The tree builder stands a gated branch's root buffer beside its gate, so the net between
  them is a stub of a few microns that lies within the router's tapered pin accesses,
  where the rule's spacing does not hold. With 116 gates there are 76 such short nets, and
  two of them met a passing wire. The clock tree stage now moves each such root buffer to
  the middle of its loads and at least 40 um from its gate, so the net is a ruled trunk.
  The core reset's top buffer now stands 40 um from its bypass mux toward its loads in the
  same way, which ends its root stub too.

Not run here: the hand-off set and the kit's extra DRC rules, which come with the release.
