Mutants and coverage
====================

The sign-off draws 30 mutants over all modules and 20 more in control logic. The first mutant run (RTL of commit 9ff126f, bench of commit 2caa875) caught 25 of the 30, one short of the bar, and 18 of the 20. We answered the survivors with better tests and changed no RTL (commit 4c968e9). The same draw then caught 27 of 30 and 18 of 20, and runs A and B of ``runs/full_pass.rst`` repeat those figures.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 3
     - ``u_refill.u_reader.discard`` stuck at 0
     - caught: the reprogram case now restarts with the window full of a 2,150-voxel table and beats outstanding, and the refill would hang in its drain
   * - 5
     - bit 4 of the high voxel stuck at 0 in the quantizer's clamp
     - caught: the faces case adds proposals past the far y and z faces whose unclamped range would overflow the window
   * - 12
     - ``s2_valid`` stuck at 1 in the aggregator's retirement check of the next tag
     - survives: with stage two idle and its stale tag equal to the next tag, retirement waits one cycle; no word changes, and the specification sets no retirement rate
   * - 19
     - lane 3's request to bank 0 stuck at 1
     - survives: a phantom request only takes bank 0 cycles from other lanes; grant order is free and the workload still measures 3,451 cycles, because the aggregator and not the probes sets the rate
   * - 28
     - a constant bit of the quantizer's waiting-slot compare inverted
     - survives: a started proposal reaches the intake one cycle later; the workload figure is unchanged
   * - 90 (control)
     - the window's request register held valid while the banks are cleared
     - survives: the window issues no request during a clear, so no input reaches it
   * - 110 (control)
     - bit 7 of the retired-proposal counter stuck at 0
     - survives: it needs 128 proposals between resets, about 1.8 MB of expected words; the control bar is met without it

The workload run now fails when its steady-state proposal time exceeds 3,600 cycles at 32 lanes, a bound that the specification states. We saw it fail on a copy of the bench whose bound was set to 3,400.

Coverage over all eleven runs is 99.7% of lines and 99.5% of branches in run B, with no exclusion. After the tests of commit 4c968e9, the points left were two unused state codes that the state registers never hold and one request refusal that the hash port makes only during a clear, when the window sends nothing.
