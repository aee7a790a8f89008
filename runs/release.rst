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

Reproduction
------------

The final layouts of release 1.0 are recorded by their sha256 in ``runs/release_1.0.sha256``, and ``make reproduce`` removes ``build/flow`` and ``build/eco``, rebuilds both levels and compares them with ``scripts/layout_hash.py``. The DEF is compared as written. The GDS merge writes the time of writing into the BGNLIB and BGNSTR records of the GDS, so a GDS is compared with those dates set to zero. The raw sha256 of a GDS differs from one build to the next.

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 (GDS with its dates set to zero)
   * - Frozen block, final DEF
     - 5453badf4de4476c7378161b35aa85b6dd36cb06dc68990a6aaf3e8c92337435
   * - Frozen block, final GDS
     - 8f2858ee71fc717f977142a4987e0ae7cf6c2a9d31d4e6db4744f5cf2892dc10
   * - Change order, final DEF
     - fb0247de45f8d6bddad992207fb76af80587284c471353e0b0022d38865436c5
   * - Change order, final GDS
     - f45600582843cf15eead8990380f5cc75f55bde5d5ad28290a5ad24cf8fec021

Each rebuild below ran from a clean checkout in a new build folder, with no HOME of its own.

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Command, time
     - DEF
     - GDS, raw sha256 (frozen, change order)
   * - Release run, commit c2d3d60
     - ``make signoff``
     - both equal
     - 83e36a4a..., c1e55981...
   * - Commit 003bb9c, before any change for the speed grade
     - ``make final eco-final``, 469 s
     - both equal
     - dad11f0e..., c7cbe72b...
   * - Commit adcf48f, after the build rules took their variables
     - ``make reproduce``, 552 s for the layouts
     - both equal
     - 52d2f8eb..., 7b1f4737...
   * - Commit 86e7bd6, with the speed grade's flow and records
     - ``make reproduce``, 601 s for the layouts
     - both equal
     - 726b538d..., 3bd7d47c...
   * - Release 1.1 run, commit 154646c
     - ``make signoff``
     - both equal
     - compared with their dates set to zero: equal
   * - Commit 30b9cf2, the documents of release 1.1
     - ``make reproduce``, 431 s for the layouts
     - both equal
     - d72c8138..., 58d2411a...

In every rebuild both DEFs are equal to the release's, and both GDS files are equal once their dates are set to zero. A clean-checkout ``make signoff`` of 003bb9c elsewhere gave the same DEF hashes, with the raw GDS hashes 2f29b11d4c2e3577ca7469ee5556b331118c94195ee5a131b1a7e431f1ff1526 and d613572f8c3fd47fe4eccfb3c87bcb059bbdad197720ae659dd623bf710e8c7a, which no rebuild can repeat because of the dates.

.. code-block:: text

   reproduce: both levels rebuilt in 552 s
   layout_hash: equal def 5453badf4de4476c7378161b35aa85b6dd36cb06dc68990a6aaf3e8c92337435 build/flow/final/rpe_final.def
   layout_hash: equal gds 8f2858ee71fc717f977142a4987e0ae7cf6c2a9d31d4e6db4744f5cf2892dc10 build/flow/final/rpe_final.gds
   layout_hash: equal def fb0247de45f8d6bddad992207fb76af80587284c471353e0b0022d38865436c5 build/eco/final/rpe_final.def
   layout_hash: equal gds f45600582843cf15eead8990380f5cc75f55bde5d5ad28290a5ad24cf8fec021 build/eco/final/rpe_final.gds
   layout_hash: PASS: 4 of 4 equal

The check was seen to fail on a changed hash (``FAIL def ... recorded 0000badf...``), on an unreadable line and on a truncated GDS (``no ENDLIB record``).
