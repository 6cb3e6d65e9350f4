Run 001: cell count against the peak lane count
===============================================

The planned size of the block is about 31,000 cells, and ``PEAK_LANES`` may be 2, 3 or 4.
We synthesized the full RTL at the slow corner for each value, with the project's
synthesis script and constraints (``make synth SYNTH_PARAMETERS=PEAK_LANES=N`` into a build
folder of its own), on the RTL of commit 8be7570. Logic cells leave out buffers and ties,
as the sign-off size check counts them. The eight SRAMs are not counted.

.. list-table::
   :header-rows: 1

   * - ``PEAK_LANES``
     - Logic cells
     - Buffers
     - All cells
     - Registers
   * - 2
     - 35,941
     - 2,897
     - 38,840
     - 6,020
   * - 3
     - 39,438
     - 3,463
     - 42,903
     - 6,267
   * - 4
     - 42,489
     - 4,179
     - 46,670
     - 6,428

Two lanes come nearest the planned 31,000 cells, so ``PEAK_LANES`` is set to 2. The lane
count changes the peak figures, the same-bin compare and the queue insertion, while the
eight merge multipliers, the queues' storage and the bank pipelines stay as they are, so
even two lanes leave the block about 16% over the estimate. The specification's planned
size is corrected to about 36,000 logic cells. No function was added or removed to reach a
size. With two lanes the sustained rate is one peak update per cycle.
