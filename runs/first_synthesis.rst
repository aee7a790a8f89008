First synthesis and the aggregator width
========================================

We synthesized the full design at both allowed aggregator widths from the RTL of commit 9ff126f, at the SS corner with RVT and LVT cells, flip-flops kept by name and the 937 ps clock (``make synth``; the 16-lane run took a copy of ``rtl/`` with ``AGG_LANES`` set to 16).

.. list-table::
   :header-rows: 1

   * - ``AGG_LANES``
     - Cells
     - Registers
     - Area with macros (um2)
     - Clock estimate at synthesis
   * - 32
     - 39,986
     - 9,369
     - 24,262
     - missed by 3 ps
   * - 16
     - 32,914
     - 8,603
     - 23,354
     - met with 4 ps to spare

The plan counted about 50,000 cells. Both widths fall short of it, and 32 lanes, the upper end of the allowed range, comes nearest, so ``AGG_LANES`` stays at 32. The difference from the estimate is in the small units: the grid generator (2,964 cells against 6,000), the quantizer and the feature store use iterative multipliers and two-entry queues where the plan had assumed wider logic. We add no logic to reach the planned size.

The synthesis log lines behind this table are kept with the tool notes in ``tools/logs/first_synthesis.txt``.
