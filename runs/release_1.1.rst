Release 1.1
===========

Release 1.1 is commit 154646c. It adds the 1.2 GHz speed grade (``rpe_1g2``) beside the two levels of release 1.0, which it rebuilds unchanged. ``make signoff`` ran from a clean checkout of that commit in a new build folder, with no HOME of its own. It rebuilt the frozen block and the change order, laid the grade out, signed off each level and ran the project's own scripts on each. It ended with exit 0 after 7,448 s (124 min), most of it in the three sign-off runs with 8 jobs each. A reproduction and a CI run shared the machine for part of that time.

.. code-block:: text

   SIGNOFF PASS rpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: frozen: sign-off PASS, level target passed
   make signoff: eco: sign-off PASS, level target passed
   make signoff: 1g2: sign-off PASS, level target passed
   make signoff: every level taken passed its target
   exit 0 after 7448 s

The lock check is N/A in a separate checkout and passes in this one. On each level the floorplan check, the bump sources check, the scan shift simulation and the reset simulation passed. For the grade, the floorplan file followed from the change order's final DEF, the constraint files agreed on the period, and the first-hit latency simulation passed all 12 runs within 6 cycles.

Layouts
-------

The final DEF and GDS of the frozen block and of the change order equal those of release 1.0 (``scripts/layout_hash.py --check runs/release_1.0.sha256``: 4 of 4 equal), and their sign-off figures are those of the release 1.0 run. The grade's final layout is the one of run C (commit e691026, run record "Speed grade 1.2 GHz"), rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Grade layout
     - sha256 (GDS with its dates set to zero)
   * - Final DEF
     - b4b9fd5ce84d31e6fb51aa8d681f3cc5f44800729fb9d7badf614a9c8c1723dd
   * - Final GDS
     - 6ddc94472f94434614aa49d1b8c3ab1ce2cb0b65483b3a373cd6fcd4f6bc0f2e

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade (``rpe_1g2``)
     - Change order of 1.0 (``rpe_eco``)
   * - Period
     - 833 ps
     - 937 ps
   * - Setup at SS, hold at FF
     - +13.5 ps, +9.1 ps
     - +16.0 ps, +13.5 ps
   * - Mean ``clk`` arrival at the port registers, SS; port skew; register skew
     - 254.8 ps; 15.6 ps; 33.2 ps
     - 263.1 ps; 10.9 ps; 23.9 ps
   * - Cells at synthesis, placed, hold buffers
     - 41,223; 49,189; 2,276
     - 40,061; 53,889; 8,668 in the frozen block
   * - Utilization, routed
     - 57.8%
     - 58.7% (frozen block)
   * - Power at TT (estimate), macros, leakage
     - 53.5 mW, 34.8 mW, 2.64 mW
     - 48.4 mW, 31.2 mW, 2.62 mW
   * - Static IR drop (estimate), VDD and VSS
     - 1.97%, 1.75%
     - 1.88%, 1.67%
   * - SLVT share
     - 7.8%
     - 5.5%
   * - Coverage, mutants
     - 99.7% and 99.5%; 29 of 30 and 19 of 20
     - the same
   * - Exceptions, longest ``set_max_delay``
     - 18, 833 ps
     - 18, 937 ps

The grade's record check passed against the row that run C wrote into ``runs/signoff.csv``.

Hand-off views
--------------

``make views LEVEL=1g2`` ran after it in the same checkout and passed its LEF and Liberty checks (24 items), with the IR check of the grade's own sign-off run. Its own timing, one corner a session, gives setup +18.7 ps at SS and hold +12.1 ps at FF in the functional mode, and setup +526.5 ps in the shift mode. As at 1.0 the views time on their own extraction, so the sign-off figures above are the block's margins.

Reproduction and CI
-------------------

``make reproduce`` rebuilt both 1.0 levels from a clean checkout and found their final DEF and GDS equal to the recorded hashes, at commit adcf48f (552 s for the layouts), at 86e7bd6 (601 s) after the changes for the grade, and at 30b9cf2 (the release's documents, 466 s in all) as the last step of this work (run record "Release 1.0", Reproduction). CI (``.ci/run``) passed from a clean checkout with an empty HOME in 1,201 s at commit a29f01a and in 1,113 s at 14da6a2.

What was not checked: DRC ran on the windows that the sign-off draws, LVS traced metal to the cells' pins, and power and IR drop rest on typical-only SRAM views, as at 1.0. The grade's register skew misses the plan's 30 ps target (plan, Speed grade 1.2 GHz).

Commits after 154646c change only documents and run records, none of which is an input of the layout or of the sign-off.
