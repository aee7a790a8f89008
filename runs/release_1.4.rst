Release 1.4
===========

Release 1.4 is commit 92100a1. It adds the area recovery level (``rpe_ar``) beside the five levels of release 1.3, which it rebuilds unchanged. ``make signoff`` ran from a clean checkout in a new build folder, with an empty HOME and with the lock beside the checkout (``../shared/lock`` from the checkout's root), so the lock check is part of every level's verdict. It rebuilt the six levels, signed each off and ran the project's own scripts on each.

Run, commit 92100a1
-------------------

The run ended with exit 0 after 7,261 s (121 min). CI's clean checkout (ac5d38f) had finished before it, and a ``make views LEVEL=ar`` of under a minute ran beside its first minutes. Every level gave SIGNOFF PASS, the lock check passed in each (3 of 3 items), and every level target passed:

.. code-block:: text

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2_ovf: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_ar: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-ar: every part passed, sign-off PASS
   make signoff: SIGNOFF PASS for frozen eco 1g2 ovf lp ar
   rc=0 7261 s

   lp_aggregator_proof: proved: build/lp/src/rtl against build/ovf/src/rtl, depth 4, budget 1200 s, 114 s
   lp-rtl-proof-fault: PASS: the planted fault was disproved
   check-floorplan-ar-fault: PASS
   scan-sim: PASS: 16 chains holding all 9519 flip-flops of build/ar/flow/final/rpe_final.v shifted at their traced lengths and inversions (4 s)
   reset-sim: PASS: RTL and build/ar/flow/final/rpe_final.v, both resets from X, rst_n alone, ring_rst_n alone (2 s)

The area recovery level's target also held its synthesized netlist equal to the power recovery level's, byte for byte, and passed its floorplan check at the floorplan and final stages, the bump sources check against ``signoff/rpe_ar_bumps.toml``, the constraint file check, the power analysis and the scan shift and reset simulations.

The final DEF and GDS of every level equal the recorded hashes: 4 of 4 for release 1.0, 2 of 2 for release 1.1, 2 of 2 for release 1.2, 2 of 2 for release 1.3 and 2 of 2 for the area recovery level (``runs/release_1.4.sha256``, written from this run and equal to the level's final run in its run record).

.. list-table:: Figures of the run
   :header-rows: 1

   * - Level
     - Die
     - Setup at SS, hold at FF
     - Standard-cell power for the workload's work
     - IR drop (worse rail)
     - Register skew, port skew
   * - ``rpe``
     - 47,785 um2
     - +21.2 ps, +14.2 ps
     - 17.19 mW
     - 1.88%
     - 23.8 ps, 10.8 ps
   * - ``rpe_eco``
     - 47,785 um2
     - +16.0 ps, +13.5 ps
     - 17.16 mW
     - 1.88%
     - 23.9 ps, 10.9 ps
   * - ``rpe_1g2``
     - 47,785 um2
     - +13.5 ps, +9.1 ps
     - 18.68 mW
     - 1.97%
     - 33.2 ps, 15.6 ps
   * - ``rpe_1g2_ovf``
     - 47,785 um2
     - +13.6 ps, +7.8 ps
     - 18.68 mW
     - 1.97%
     - 32.8 ps, 15.6 ps
   * - ``rpe_lp``
     - 47,785 um2
     - +64.7 ps, +5.1 ps
     - 14.17 mW
     - 1.75%
     - 31.9 ps, 17.2 ps
   * - ``rpe_ar``
     - 35,832 um2 (goal 43,000)
     - +34.5 ps, +8.2 ps
     - 13.72 mW (goal 15.45 mW)
     - 2.13%
     - 20.4 ps, 10.3 ps

The standard-cell power column takes the released levels' figures from their earlier release runs (run record "Release 1.3"), since only the levels with a power goal report that figure. Every figure of the area recovery level equals its final run's.

CI and reproduction
-------------------

``.ci/run`` from a clean checkout of ac5d38f with an empty HOME passed in 888 s, with the area recovery level's lock check, floorplan, floorplan-stage check and planted faults, and early sign-off on its floorplan database. After the release, a clean checkout of 0d1b7d5 passed CI in 881 s. ``make reproduce`` from a clean checkout of ac5d38f rebuilt the five levels released up to 1.3 in 725 s, with all ten hashes equal. It does not rebuild the area recovery level, whose hashes this run compared.
