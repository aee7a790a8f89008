Release 1.0
===========

Release 1.0 is commit c2d3d60, and it is signed off at both levels. ``make signoff`` ran from a clean checkout of that commit in a new build folder, with no HOME of its own. It rebuilt the frozen block from the RTL to GDS, signed it off, applied the change order to that layout, signed the result off, and ran the project's own scripts on each level. It ended with exit 0 after 3,811 s (63 min 31 s): about 4 min for the frozen layout, 26 min for its sign-off with 8 jobs, 3 min for the change order's sources, synthesis, patch and layout, and 30 min for its sign-off. The floorplan checks and the simulations took the rest.

.. code-block:: text

   SIGNOFF PASS rpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan-sim: PASS: 16 chains holding all 9462 flip-flops of build/flow/final/rpe_final.v ...
   reset-sim: PASS: RTL and build/flow/final/rpe_final.v, both resets from X, rst_n alone, ring_rst_n alone
   SIGNOFF PASS rpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff-eco: every part passed
   make signoff: every part passed at both levels

The lock check is N/A in a checkout that stands alone, because the locked limits are compared only where the project's lock folder sits beside it. It passes in the working checkout, and both configurations include the locked limits files. The kit has no antenna rules. The floorplan check, the bump sources check and the scan and reset simulations passed at both levels. The change order's floorplan check ran with ``CHECK_LEVEL=eco`` on its final DEF.

The change order's layout in this run is identical to the one of ``runs/eco.rst`` (the same DEF, byte for byte). The frozen DEF has the same hash (5453badf...) as those of the clean-checkout run at a053e3b and of closure run C.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block (``rpe``)
     - Change order (``rpe_eco``)
   * - Setup WNS, func, SS
     - +21.2 ps
     - +16.0 ps
   * - Hold WNS, func, FF
     - +14.2 ps
     - +13.5 ps
   * - Setup WNS, shift, SS
     - +512.0 ps
     - +508.3 ps
   * - Mean ``clk`` arrival at SS, port skew, register skew
     - 263.0 ps, 10.8 ps, 23.8 ps
     - 263.1 ps, 10.9 ps, 23.9 ps
   * - Synthesized cells, placed cells, registers
     - 39,792, 53,693, 9,462
     - 40,061, 53,889, 9,502
   * - Cell area, utilization
     - 7,833.3 um2, 58.7%
     - 7,851.4 um2, 58.7%
   * - Wire
     - 538,889 um, none on M1, M8 or M9
     - 544,770 um
   * - Power at TT (estimate), of it macros
     - 48.41 mW, 31.22 mW
     - 48.39 mW, 31.22 mW
   * - IR drop, VDD (estimate)
     - 1.88% (13.1 mV)
     - 1.88% (13.1 mV)
   * - Router markers, DRC violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.70%, 99.54%
     - 99.70%, 99.54%
   * - Mutants, all and control
     - 96.7% (29 of 30), 95.0% (19 of 20)
     - 96.7%, 95.0%
   * - Frozen check
     - none
     - pins, pin order, outline unchanged; 0 start cells moved; 350 added, 154 removed (93 spares taken, 61 swept gates), 7 resized, 836 nets rerouted

The synthesized count takes every standard cell of the synthesized netlist, macros aside, and the placed count leaves out fill and tap cells. The sign-off's size check also leaves out buffers and tie cells. It counts 39,663 cells for the frozen block (127 buffers and 2 ties fewer) and 39,939 for the change order (120 buffers and 2 ties fewer). The frozen block's difference equals its number of clock gates (129) only by chance, and the check does count the clock gates.

The "removed" count of the frozen check takes in the spares that the change renamed to their new cells, so it is larger than the 63 cells that left the layout.

Hand-off views
--------------

``make views LEVEL=frozen`` and ``make views LEVEL=eco`` ran after it in the same checkout, and both passed their LEF and Liberty checks and excerpted the IR check of their own sign-off run. Their own timing, on one corner a session:

.. code-block:: text

   frozen  func SS setup 16.5 ps, func FF hold 15.0 ps, shift SS setup 506.8 ps
   eco     func SS setup  9.8 ps, func FF hold 15.2 ps, shift SS setup 503.4 ps

These differ from the sign-off's figures by up to 6 ps, because the views time on their own extraction and reference register.

What was not checked: DRC ran on the windows that the sign-off draws (101 of 504), and LVS traced metal to the cells' pins, since ASAP7 has no LVS deck. Power and IR drop rest on typical-only SRAM views and are estimates.

Commits after c2d3d60 change only documents, run records, log excerpts and a comment in ``scripts/views.py``, none of which is an input of the layout or of the sign-off.
