Release 1.2
===========

Release 1.2 is commit ade8fd3. It adds the overflow report (``rpe_1g2_ovf``), a metal-only change on the 1.2 GHz grade's layout, beside the three levels of release 1.1, which it rebuilds unchanged. ``make signoff`` ran from a clean checkout of that commit in a new build folder, with an empty HOME. It rebuilt the frozen block, the change order and the grade, made the overflow report's change on the grade's routed database, signed off each level and ran the project's own scripts on each. It ended with exit 0 after 6,483 s (108 min), most of it in the four sign-off runs with 8 jobs each. A CI run shared the machine for its first 16 minutes.

.. code-block:: text

   SIGNOFF PASS rpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2_ovf: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: frozen: sign-off PASS, level target passed
   make signoff: eco: sign-off PASS, level target passed
   make signoff: 1g2: sign-off PASS, level target passed
   make signoff: ovf: sign-off PASS, level target passed
   make signoff: every level taken passed its target
   rc=0 6483 s

The lock check is N/A in a separate checkout; ``signoff run --only lock`` passed for all four configurations in the working checkout (3 of 3 items each). On each level the floorplan check, the bump sources check, the scan shift simulation and the reset simulation passed. For the grade and the overflow report, the constraint files agreed on the period and the first-hit latency simulation passed all 12 runs within 6 cycles. For the overflow report, the layout stage found the rebuilt grade equal to release 1.1's hashes, the wrap proof passed (and failed, as it must, on the saturating counter of the change order), and the floorplan check found all 286 spares in place, 132 of them taken, and no spare input untied:

.. code-block:: text

   layout_hash: equal def b4b9fd5ce84d31e6fb51aa8d681f3cc5f44800729fb9d7badf614a9c8c1723dd build/1g2/flow/final/rpe_final.def
   layout_hash: equal gds 6ddc94472f94434614aa49d1b8c3ab1ce2cb0b65483b3a373cd6fcd4f6bc0f2e build/1g2/flow/final/rpe_final.gds
   ovf-wrap-test: PASS: PROPOSALS goes from 0xffff to 0 and OVERFLOWS stays at 0xffff in build/ovf/src/rtl, and the saturating counter of build/eco/src/rtl fails the same proof
   PASS spare cells window: 44 of 44 in place, 37 of them taken by the overflow report
   PASS spare cells ring: 76 of 76 in place, 58 of them taken by the overflow report
   PASS spare inputs: 0 not tied low or clocked
   scan-sim: PASS: 16 chains holding all 9519 flip-flops of build/ovf/final/rpe_final.v shifted at their traced lengths and inversions (no stitching report) (5 s)
   reset-sim: PASS: RTL and build/ovf/final/rpe_final.v, both resets from X, rst_n alone, ring_rst_n alone (3 s)

Layouts
-------

The final DEF and GDS of the frozen block and of the change order equal those of release 1.0 (4 of 4 equal), and those of the grade equal release 1.1's (2 of 2). The overflow report's final DEF is the one of run A (run record "Overflow report"), rebuilt byte for byte. Its hashes are in ``runs/release_1.2.sha256``, which ``make reproduce`` now checks as well:

.. list-table::
   :header-rows: 1

   * - Overflow report layout
     - sha256 (GDS with its dates set to zero)
   * - Final DEF
     - b51d071960256ec6f4dc4a931e7c8780eb2be57b9638fed0183521884c558fbb
   * - Final GDS
     - 895d8b50c23683f1ff49b5ac8e7a59bb082fb589cc630e5fae64eea1417b2c2d

Figures of the overflow report
------------------------------

From the release run's sign-off of ``rpe_1g2_ovf``, beside the grade's in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpe_1g2``
     - ``rpe_1g2_ovf``
   * - Setup at SS, hold at FF (func)
     - +13.5 ps, +9.1 ps
     - +13.6 ps, +7.8 ps
   * - Setup at SS (shift)
     - +532.7 ps
     - +532.1 ps
   * - Register skew, port skew (``clk``, SS)
     - 33.2 ps, 15.6 ps
     - 32.8 ps, 15.6 ps
   * - Registers; cells placed; utilization
     - 9,502; 49,189; 57.8%
     - 9,519; 49,189; 57.8%
   * - Frozen table against the grade's final DEF
     - (pins, pin order and outline against the change order)
     - base layers, clock tree, pins, pin order, outline, V7, M8, V8, M9: 0 changes each; cells added, removed, resized, moved 0; nets rerouted 250
   * - Power at TT (estimate), IR drop VDD and VSS
     - 53.49 mW, 1.97%, 1.75%
     - 53.49 mW, 1.97%, 1.75%
   * - Equivalence with the synthesized patched netlist
     - 9,502 of 9,502 registers, 318 of 318 outputs, 2,820 of 2,820 macro inputs
     - 9,519 of 9,519 registers, 318 of 318 outputs, 2,820 of 2,820 macro inputs
   * - Coverage; mutants
     - 99.70%, 99.54%; 29 of 30, 19 of 20
     - 99.71%, 99.54%; 29 of 30, 19 of 20 (survivors 12 and 90)
   * - Worst slew at SS (func)
     - 252.9 ps
     - 260.7 ps, on a taken spare's input (``spare_window_xor2x1_24/A``), against 320 ps
   * - DRC
     - 0 violations
     - 0 violations

The worst setup and hold paths are the grade's (``axi_rdata[37]`` and ``axi_rdata[219]`` into the AXI beat register), whose nets the change did not reroute. Hold fell by 1.3 ps with the port budget's reference register (run record "Overflow report", Sign-off). The record check passed against the rows of ``runs/signoff.csv`` that the second sign-off run of run A wrote.

Hand-off views
--------------

``make views LEVEL=1g2`` and ``make views LEVEL=ovf`` ran after it in the same checkout and passed their LEF and Liberty checks. ``make views-compare`` found the LEF abstract equal byte for byte, and the Liberty models with the same pins and arcs and values moved by the change (integration notes, Overflow report).

.. code-block:: text

   rpe.lef: equal
   lib/rpe_SS.lib: differs
     pins: 755 and 755, 0 only in the first, 0 only in the second, 0 change direction, 5 change capacitance
     arcs (pin, related pin, type, sense, table): 3020 and 3020, 0 only in the first, 0 only in the second
       rising_edge cell_rise: 334 arcs, 334 differ, largest difference 13.51 (scan_out[15] from ring_clk)
       setup_rising rise_constraint: 418 arcs, 418 differ, largest difference 0.7 (scan_in[11] from clk)

    mode  corner  setup_ws_ps  hold_ws_ps   (views' own timing, ovf; grade in brackets)
    func      SS         18.7        28.8   (18.7, 28.7)
    func      FF        163.6        13.7   (162.1, 12.1)
   shift      SS        525.8        28.8   (526.5, 28.7)

CI
--

``.ci/run`` passed from a clean checkout of commit ade8fd3 with an empty HOME in 951 s (15 min 51 s), alongside the release run. It ran the overflow report's lock, design and bench checks, the wrap proof and the early sign-off on its synthesized netlist, after the checks of the three earlier levels.

Reproduction
------------

``make reproduce`` ran from a clean checkout of commit 46a8063 (release 1.2 with the reproduction of its layout added) in a new build folder, with an empty HOME. It rebuilt the four levels in 760 s (826 s for the whole target) and found every final layout equal to its recorded hashes:

.. code-block:: text

   layout_hash: PASS: 4 of 4 equal      (runs/release_1.0.sha256: frozen block and change order)
   layout_hash: PASS: 2 of 2 equal      (runs/release_1.1.sha256: speed grade)
   layout_hash: equal def b51d071960256ec6f4dc4a931e7c8780eb2be57b9638fed0183521884c558fbb build/ovf/final/rpe_final.def
   layout_hash: equal gds 895d8b50c23683f1ff49b5ac8e7a59bb082fb589cc630e5fae64eea1417b2c2d build/ovf/final/rpe_final.gds
   layout_hash: PASS: 2 of 2 equal      (runs/release_1.2.sha256: overflow report)
