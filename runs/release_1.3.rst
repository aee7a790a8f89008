Release 1.3
===========

Release 1.3 is commit fc310e7. It adds the power recovery level (``rpe_lp``) beside the four levels of release 1.2, which it rebuilds unchanged. Each ``make signoff`` below ran from a clean checkout in a new build folder, with an empty HOME and with the lock beside the checkout (``../shared/lock`` from the checkout's root), so the lock check is part of every level's verdict. It rebuilt the five levels, signed each off and ran the project's own scripts on each.

First run, commit c3f2005
-------------------------

The run ended with exit 2 after 7,275 s (121 min). The four released levels passed, and the power recovery level failed the record check alone, because ``runs/signoff.csv`` held no ``timed_endpoints`` row for it: the ``--record`` run that wrote its rows had left out the check that measures that figure.

.. code-block:: text

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2_ovf: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rpe_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   make signoff: lp (power recovery): sign-off FAIL, level target failed
   make signoff failed: lp

Every other part of the level's target passed: the floorplan and bump sources checks, the constraint files, the first-hit latency in all 12 runs, the trace comparison of all 12 runs against release 1.2's RTL and its planted fault, the aggregator's proof and its planted fault, the power analysis, and the scan shift and reset simulations on the final netlist. The lock check passed on all five levels (3 of 3 items each). The final DEF and GDS of the four released levels equal the hashes of releases 1.0, 1.1 and 1.2 (4, 2 and 2 of each equal), and the power recovery level's final DEF equals that of run 5 (run record "Power recovery"). Its hashes are in ``runs/release_1.3.sha256``.

Commit fc310e7 adds the missing row from a ``--record`` run of the constrained check on the same layout, and nothing else that the build reads.

.. list-table:: Figures of the first run
   :header-rows: 1

   * - Level
     - Setup at SS, hold at FF
     - Standard-cell power for the workload's work
     - IR drop
     - Register skew, port skew
   * - ``rpe``
     - +21.2 ps, +14.2 ps
     - 17.19 mW
     - 1.88%
     - 23.8 ps, 10.8 ps
   * - ``rpe_eco``
     - +16.0 ps, +13.5 ps
     - 17.16 mW
     - 1.88%
     - 23.9 ps, 10.9 ps
   * - ``rpe_1g2``
     - +13.5 ps, +9.1 ps
     - 18.68 mW
     - 1.97%
     - 33.2 ps, 15.6 ps
   * - ``rpe_1g2_ovf``
     - +13.6 ps, +7.8 ps
     - 18.68 mW
     - 1.97%
     - 32.8 ps, 15.6 ps
   * - ``rpe_lp``
     - +64.7 ps, +5.1 ps
     - 14.17 mW (goal 15.45 mW)
     - 1.75%
     - 31.9 ps, 17.2 ps

Second run, commit fc310e7
--------------------------

The run ended with exit 0 after 5,451 s (91 min), with no other job on the machine. Every level gave SIGNOFF PASS, the lock check passed in each, and every level target passed:

.. code-block:: text

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2_ovf: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-lp: every part passed, sign-off PASS
   make signoff: SIGNOFF PASS for frozen eco 1g2 ovf lp
   rc=0 5451 s

   lp_aggregator_proof: proved: build/lp/src/rtl against build/ovf/src/rtl, depth 4, budget 1200 s, 70 s
   lp-rtl-proof-fault: PASS: the planted fault was disproved
   lp-trace-compare: PASS: 12 runs, every pooled word of build/lp/src/rtl at the cycle of build/ovf/src/rtl

The final DEF and GDS of every level equal the recorded hashes: 4 of 4 for release 1.0, 2 of 2 for release 1.1, 2 of 2 for release 1.2 and 2 of 2 for the power recovery level (``runs/release_1.3.sha256``, written from the first run). Every sign-off figure of the table above came out the same in this run.

CI
--

``.ci/run`` passed from a clean checkout of commit c3f2005 with an empty HOME in 1,039 s (17 min 19 s), alongside the first release run for its whole length. It ran the power recovery level's lock, design and bench checks, its constraint and first-hit latency checks, the trace comparison and its planted fault, the early sign-off on its synthesized netlist, and the tests of the sign-off summary and the power analysis, after the checks of the four earlier levels.

Reproduction
------------

``make reproduce`` ran from a clean checkout of commit 3a71472, which changed the shared spare cell and clock report scripts, in a new build folder with an empty HOME. It rebuilt the four released levels in 545 s and found all eight final layout hashes of releases 1.0, 1.1 and 1.2 equal.
