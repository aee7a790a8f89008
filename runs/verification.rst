Mutants and coverage
====================

The sign-off draws 30 mutants over all modules and 20 more in control logic. The first mutant run (RTL of commit 9ff126f, bench of commit 2caa875) caught 25 of the 30, one short of the bar, and 18 of the 20. We answered the survivors with better tests and changed no RTL (commit 4c968e9). The same draw then caught 27 of 30 and 18 of 20, and runs A and B of ``runs/full_pass.rst`` repeat those figures.

The idle case below answers three more survivors, again with no RTL change. Run F1, ``signoff run signoff/rpe.toml --only design,bench,coverage,mutants -j 4`` on the RTL frozen at commit 13e1f2b and the bench and cases of the commit that adds this paragraph, caught 29 of 30 and 19 of 20. The idle run caught all three.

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
     - survives: with stage two idle and its stale tag equal to the next tag, retirement waits one cycle; no word changes, the specification sets no retirement rate, and the idle run's latency does not move
   * - 19
     - lane 3's request to bank 0 stuck at 1
     - caught in run F1: the phantom request takes bank 0 cycles from other lanes, and the idle run's latency becomes 2,048 cycles
   * - 28
     - a constant bit of the quantizer's waiting-slot compare inverted
     - caught in run F1: a started proposal reaches the intake one cycle later, and the idle run's latency becomes 2,058 cycles
   * - 90 (control)
     - the window's request register held valid while the banks are cleared
     - survives: the window issues no request during a clear, so no input reaches it
   * - 110 (control)
     - bit 7 of the retired-proposal counter stuck at 0
     - caught in run F1: the idle run retires 130 proposals, and ``PROPOSALS`` reads 0x02 instead of 0x82

The workload run now fails when its steady-state proposal time exceeds 3,600 cycles at 32 lanes, a bound that the specification states. We saw it fail on a copy of the bench whose bound was set to 3,400.

Coverage over all twelve runs is 99.7% of lines (1,347 of 1,351) and 99.5% of branches (645 of 648) in run F1, with no exclusion, the same points as in run B. After the tests of commit 4c968e9, the points left were two unused state codes that the state registers never hold and one request refusal that the hash port makes only during a clear, when the window sends nothing.

Idle latency and the proposal counter
-------------------------------------

Survivors 19 and 28 change only when words appear, and survivor 110 needs 128 proposals between resets. The idle case sends one proposal 130 times. A script may now send a proposal again, and the model checks that it gives the same words, so the case holds the expected words of one proposal only (14 kB instead of the 1.8 MB that 130 different proposals would need).

- The first send runs while the table is still being read.
- The next two each find the core idle and have it to themselves. The script's ``latency`` command makes the bench time them from the cycle the proposal is taken to its last word.
- The other 127 go back to back, and the counters are read at the end.

The specification sets no latency, so the figure is the one that the frozen RTL gives, 2,057 cycles, and the run fails when a timed proposal takes any other number. We chose an exact figure over a bound because a phantom bank request makes this proposal faster, not slower. A change to the RTL that moves the figure must give ``IDLE_LATENCY`` in ``model/gen_cases.py`` its new value and the reason.

.. list-table::
   :header-rows: 1

   * - Design in the idle run
     - Result
   * - RTL of commit 13e1f2b
     - pass, 2,057 cycles for both timed sends
   * - mutant 19
     - fail, 2,048 cycles
   * - mutant 28
     - fail, 2,058 cycles
   * - mutant 110
     - fail, ``PROPOSALS`` reads 0x02, expected 0x82
   * - RTL whose hit queue has no fall-through path
     - fail, 2,058 cycles

The timing does not depend on the start state. The idle run gave 2,057 cycles on the RTL from random starts (Verilator seeds 3 and 7) and from all ones, with assertions left out of that build. It gave the same figure on the synthesized netlist of run B from random starts (seeds 4 to 6) and from all ones. We ran that by hand with the sign-off's own build of the netlist, because only a whole sign-off run makes the gate-level check. The RTL assertion ``a_end_open`` in the aggregator fires at time 0 from a start of all ones, before the synchronized reset acts. The sign-off never runs the RTL from such a start, so this is noted and not changed.

The run takes 2 to 3 s. The twelve runs took 11.9 s in run F1, against 9.7 s for eleven in run B.

First-bucket hit latency
------------------------

The plan (Probe pipeline) gives a first-bucket hit at most six cycles from the probe's start to the aggregator input. The bench now measures this end to end when it is built with the define ``PROBE_LATENCY``. A probe starts in the cycle that its lane's request is granted a hash bank, and its row arrives in the cycle that ``row_valid`` presents it at the aggregator. The bench follows every probe by its point's tag, key, bucket and step through squashes and replays, and follows every released record in lane order through the window, the hit queue and the row arbiter. A row may wait behind an older record of its lane, or because the row arbiter served another lane, was closed, or held the pair for a refused refill write. Those cycles are counted apart, and what is left may not exceed six cycles.

The block reads signals inside ``dut``. The sign-off's design check does not allow that in the bench, and the gate-level and mutant runs simulate flat designs with no such hierarchy, so the sign-off never defines ``PROBE_LATENCY``. ``make latency-sim`` runs every bench run of the design description on the RTL with it, and CI runs that target. It took 27 s for the twelve runs, and every run printed a first-bucket latency of 6 cycles. On the RTL copy without the hit queue's fall-through path it failed in all twelve runs.

All twelve runs pass with it in Verilator 5.046 on the RTL of commit 13e1f2b, and the simulator gave the same counts for the idle, retire and displaced runs. Over 186,470 first-bucket hits every one took exactly six cycles once its waits were taken out, and 78,841 did not wait at all. The longest wait behind other rows was 25 cycles, in the workload run.

.. list-table::
   :header-rows: 1

   * - Run
     - First-bucket hits
     - Without a wait
     - Longest wait
   * - workload
     - 44,928
     - 55
     - 25
   * - idle
     - 35,750
     - 33,432
     - 2
   * - random
     - 28,221
     - 11,083
     - 21
   * - faces
     - 23,655
     - 3,446
     - 24
   * - reset_ring
     - 14,572
     - 10,193
     - 15
   * - reset_core
     - 11,372
     - 7,343
     - 15
   * - overlap
     - 8,758
     - 2,432
     - 19
   * - errors
     - 7,321
     - 1,394
     - 22
   * - reprogram
     - 6,278
     - 5,475
     - 8
   * - drop
     - 3,791
     - 2,407
     - 19
   * - retire
     - 930
     - 816
     - 6
   * - displaced
     - 894
     - 765
     - 3

We saw the check fail on a copy of the RTL, kept under the build folder, whose hit queue lacks its fall-through path, so that every record spends a cycle in it. Every one of the twelve runs failed with "took 7 cycles (0 more waiting), more than 6". Without the define the same copy passes the other eleven runs, and only the idle figure catches it.

What is open
------------

- The idle run has not yet been through the sign-off's gate-level check, which only a whole sign-off run makes.
- Survivors 12 and 90 keep their written arguments.
