Speed grade 1.2 GHz
===================

The grade lays out the change order's RTL (the frozen RTL with the patches in ``eco/``) at 833 ps in the change order's die and pins (plan, Speed grade 1.2 GHz). Four runs decided it. Each was built with the grade's make targets from the commit named, and the figures of a sign-off run come from that run's report.

Run T: the 1.0 flow at 833 ps
-----------------------------

Run T is commit dea2315, built with ``make grade-final GRADE_TRIAL=1`` in ``build/1g2/trial``. ``GRADE_TRIAL=1`` keeps the 1.0 settings, with the outline sized from the cell area and the pins chosen by the pin placer, and changes only the constraints. Synthesis at 833 ps gave 41,243 cells, 3% more than at 937 ps (40,061). The outline came out at the 1.0 size by rounding (die 276.534 x 172.800 um, 54.5% at the outline), but its pins were the pin placer's.

The worst path of each class, in functional mode at SS (``make grade-path-classes``), at three stages:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - After the tree and repair
     - Final, extracted
   * - Accumulate loop into the 64x64 banks
     - +53.5 ps
     - +6.7 ps
     - +22.6 ps
   * - Accumulator bank reads
     - +468.0 ps
     - +442.8 ps
     - +445.3 ps
   * - Salt into the lanes
     - +198.9 ps
     - +192.3 ps
     - +237.9 ps
   * - Hash macro reads through the crossbar
     - +165.1 ps
     - +141.4 ps
     - +169.8 ps
   * - Feature macro reads
     - +131.2 ps
     - +151.0 ps
     - +161.9 ps
   * - ``pool_ready`` to its loads
     - +133.4 ps
     - +17.3 ps (the pooled output's clock gate)
     - +54.6 ps
   * - Input ports
     - +133.4 ps
     - +17.3 ps
     - +54.4 ps
   * - Output ports
     - +103.1 ps
     - +73.0 ps
     - +86.5 ps
   * - Clock gate enables
     - +141.0 ps
     - +17.3 ps
     - +41.5 ps
   * - All paths
     - +11.4 ps (quantizer)
     - +6.7 ps (accumulate loop)
     - +6.2 ps (grid generator to quantizer)

No class lacks slack at any stage. The accumulate loop into the banks and the clock gate enables lose most when the tree's latency arrives, and both recover after routing. A sign-off run of the timing groups (``signoff run signoff/rpe_1g2.toml -D flow=build/1g2/trial --only slack,clocks,electrical -j 4``) passed all three: setup +19.2 ps at SS, hold +11.4 ps at FF.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 463 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 1180 s
   figures: period_ns=0.833 setup_slack_ns=0.019158 hold_slack_ns=0.011445

So the period needed no RTL change and no new physical means. The grade's work went into the fixed floorplan and into the hold repair.

Run A: fixed floorplan and pins
-------------------------------

Run A is commit 568e640, built with ``make grade-final`` in a checkout of its own. The die, core rows and pins come from ``grade/floorplan.def`` (plan, Speed grade 1.2 GHz, Floorplan), and the clock tree and hold repair are still the 1.0 hooks. The utilization after the floorplan is 56.1%. The flow's final report gave setup +19.0 ps and hold +11.9 ps.

The whole sign-off (``signoff run signoff/rpe_1g2.toml -j 8``) passed 28 checks and failed only the record check, because ``runs/signoff.csv`` had no row for the grade yet. Setup was +23.8 ps at SS and hold +10.7 ps at FF. The frozen table found the pins, pin order and outline equal to the change order's. Coverage fell to 99.48% of lines and 99.38% of branches, against 99.70% and 99.54% at 937 ps (see Bench coverage below).

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 365 s
   PASS  slack        36 of 36 items passed, 341 s
   PASS  drc          3 of 3 items passed, 2145 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rpe_1g2: run once with --record, and commit it
   SIGNOFF FAIL rpe_1g2 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Run A's final netlist holds 56,099 cells, against 46,346 after placement. A rebuild of the same commit, with the same 56,099 cells, holds 8,241 hold buffers, 14.7% of the cells (``make grade-hold-buffers``), and 6,056 of them lie on scan-in paths.

Run B: scan chains along the tree and a scan-input hold margin
--------------------------------------------------------------

Run B is commit 962d23f, built as run A with the grade's own clock tree hook (plan, Speed grade 1.2 GHz, Hold repair). On the 1.0 layout the cause of the scan hold buffers was measured first: 7,056 of 9,446 chain neighbours sat on different leaves of the tree, and their effective skew after reconvergence credit was 13.2 ps at the median (2.4 to 24.3 ps from the 1st to the 99th percentile), against 0.4 ps for neighbours on one leaf. Clock-to-QN at FF is 39.8 ps at the median and the SI hold time 6.8 ps. Between the estimate after the tree and extraction at FF, the slack of SI endpoints within 5 ps of the margin fell by at most 6.2 ps (2,893 endpoints), which set the scan margin at 12 ps.

The hook stitched the chains again along the tree (9,024 of 9,486 neighbours on one leaf), repaired the functional endpoints at 20 ps with the scan inputs out of the hold checks, and then the scan inputs at 12 ps with the kit's hold cells let in. The repair after the tree found 1,259 and then 12 hold endpoints and inserted 937 and 35 buffers, against 6,278 endpoints and 7,252 buffers at 1.0. The final netlist held 2,186 hold buffers in 49,148 cells, and the scan shift simulation passed.

The sign-off failed it. The equivalence check found 83 registers, one output (``axi_araddr[16]``) and 52 macro inputs different from the synthesized netlist, and the workload failed on the final netlist in the power check's simulation. We stopped the run there.

.. code-block:: text

   FAIL  equiv        3 of 6 items passed, 619 s
           fail outputs: 1 of 318 outputs differ from the synthesised netlist: axi_araddr[16]
           fail registers: 83 of 9502 registers' next states differ from the synthesised netlist: ...
   ERROR ir           0 of 1 items passed, 493 s
           error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL read at 0200018300 arlen 7 out of order ...

The equivalence checker found the same difference on the netlist right after the new stitching, before any repair, and none on the placed netlist. The stitching takes each chain's old tail (the pin on the last link that leads to ``scan_out``) and wires it to the new last flip-flop. It moved that tail back over every repeater on the way, and on 16 chains the repeater nearest the last flip-flop was a functional inverter (for example ``_44600_``, which also drives ``axi_araddr[16]``), so the logic behind it was wired to another flip-flop. The tail now moves back only over repeaters that drive nothing but the path to ``scan_out``, and the stitched netlist is equal to the synthesized one (commit e691026). The scan shift simulation had passed on the wrong netlist, because it only shifts the chains.

Run C: the stitching mended
---------------------------

Run C is commit e691026, built as run B with the mended stitching. Before the sign-off, the equivalence check of the project (``make grade-equivalence`` with the final netlist in place of the placed one) proved the final netlist equal to the synthesized one, and the scan shift simulation passed on it. The whole sign-off (``signoff run signoff/rpe_1g2.toml -j 8 --record``) passed every check and wrote the grade's row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 374 s
   PASS  frozen       3 of 3 items passed, 400 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  clocks       16 of 16 items passed, 1246 s
   PASS  gatesim      24 of 24 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 2020 s
   SIGNOFF PASS rpe_1g2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Hold buffers by endpoint class (``make hold-buffers`` on the frozen block, ``make grade-hold-buffers`` on the grade):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Frozen block, 1.0 (53,693 cells)
     - Run A, the 1.0 hooks (56,099 cells)
     - Run C (49,189 cells)
   * - Scan-in (SI)
     - 6,156
     - 6,056
     - 190
   * - Data (D, SE, clock gate enable)
     - 1,309
     - 1,556
     - 1,437
   * - Macro pins
     - 863
     - 534
     - 487
   * - Other
     - 340
     - 95
     - 162
   * - All, share of the cells
     - 8,668, 16.1%
     - 8,241, 14.7%
     - 2,276, 4.6%
   * - Fed by another hold buffer
     - 1,856
     - not counted
     - 459

Run C uses HB1xp67 629 times, HB2xp67 157, HB3xp67 95 and HB4xp67 35. The repair after global routing, which keeps one 20 ps margin for every endpoint, still pads some scan inputs past 12 ps. In the sign-off the worst SI hold slack at FF in shift mode is +18.1 ps, against +15.7 ps for the frozen block of 1.0.

The worst path of each class in run C's final layout, on the flow's extraction at SS:

.. code-block:: text

   accumulate loop into the 64x64 banks    +14.5  u_agg.s2_loop[2] -> u_agg.g_bank[2].u_bank.u_macro/wdata_in[53]
   salt into the lanes                    +249.6  u_probe.hash_salt[7] -> u_refill.u_window.hash_request_bucket[7]
   hash macro reads                       +187.0  u_probe.g_bank[3]...u_macro/rd_out[94] -> u_probe.g_bank[3].u_bank.match[1]
   feature macro reads                    +107.6  u_feat.g_pair[1].u_high.u_macro/rd_out[99] -> u_feat.row[227]
   pool_ready to its loads                 +64.4  pool_ready -> u_pack.u_output_gate.u_icg/ENA
   input ports                             +23.5  axi_rdata[37] -> u_refill.u_reader.g_beat_store[0].data[37]
   clock gate enables                      +56.1  u_probe.g_lane[2]...stored[0] -> u_probe.g_lane[3]...u_issue_gate.u_icg/ENA

The accumulate loop into the banks stays the tightest class at every stage, so it sets the grade's margin. The sign-off's own worst setup path is an AXI read data input (+13.5 ps), whose budget is fixed outside the block.

.. image:: speed_grade.png
   :width: 720

The final layout of run C, drawn by ``make grade-readme-picture``.

Bench coverage
--------------

At 833 ps the sign-off's coverage fell from 99.70% to 99.48% of lines (runs A and B). The ``reset_core`` run no longer reached the queued configuration update in the configuration synchronizer (``rpe_cfg_sync.sv``, the ``update_request`` arm). At 937 ps its update arrived on the ring edge before the settle count's synchronized end, and was queued. With the shorter core period the settle count ends 7.5 ns sooner, so the update is taken together with the fetch transfer. The bench and its cases are locked, so the run's arguments were changed in the grade's design file: ``+ring_gap=20`` delays the update to 10 ring cycles after the reset, where the fetch transfer is still unanswered at both periods. A sweep of ``ring_gap`` from 1 to 50 at both periods passed every run, and the gaps 17 to 20 reach the branch at both. Coverage is back at 99.70% of lines and 99.54% of branches, the change order's figures, and no point that the run covered before is lost. The pooled words of that run are the same with and without the gaps at 833 ps. They differ by one word from the change order's run at 937 ps, which delivers one more word of proposal 1 before the mid-traffic reset. That comes from the period, not the gaps. The branch is still reached only by the timing of one run, which a later change of the ring timing can lose again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T (dea2315)
     - Run A (568e640)
     - Run C (e691026)
   * - Floorplan
     - from the cell area, placed pins
     - the change order's die and pins
     - the change order's die and pins
   * - Setup at SS, hold at FF (sign-off)
     - +19.2, +11.4 ps (timing groups only)
     - +23.8, +10.7 ps
     - +13.5, +9.1 ps
   * - Flow's final report, setup and hold
     - +9.0, +11.7 ps
     - +19.0, +11.9 ps
     - +14.5, +11.5 ps
   * - Cells, synthesized and final
     - 41,243, 56,550
     - 41,223, 56,099
     - 41,223, 49,189
   * - Hold buffers
     - not counted
     - 8,241
     - 2,276
   * - SLVT share
     - 7.1%
     - not counted
     - 7.8%
   * - Power at TT, IR drop
     - not run
     - 54.3 mW, 2.00%
     - 53.5 mW, 1.97%
   * - Coverage, lines and branches
     - not run
     - 99.48%, 99.38%
     - 99.70%, 99.54%
   * - Mutants, all and control
     - not run
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Sign-off
     - 3 groups passed
     - FAIL on the record only
     - PASS

No RTL change was needed, so no RTL-to-RTL proof was run. The grade's constraints hold 18 exceptions, as the change order's do, and the longest ``set_max_delay`` is 833 ps.

What was not checked: DRC ran on the sign-off's window sample, LVS traced metal only, and power and IR rest on typical-only SRAM views, as at 1.0. The register skew of 33.2 ps misses the plan's 30 ps target, and we have not traced which branches spread it. The equivalence check was not run on the grade's netlist after the new stitching in run B until the sign-off failed it.
