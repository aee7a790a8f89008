Timing closure at placement
===========================

The flow now runs through resizing, setup repair and detailed placement, and the placed design meets setup at the SS corner with 53.3 ps to spare and no failing endpoint. The constraints are those of ``constraints/rpe_func.sdc`` (5% OCV on cells, 10% on the macros, 28 ps of setup uncertainty), with scan flip-flops and clock gates in place and ideal clocks. The goal at this stage was a WNS no worse than -47 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow, global placement
     - Committed RTL, detailed placement (run 1)
     - Final (run 6)
   * - Setup WNS
     - -487.3 ps
     - -471.1 ps
     - +53.3 ps
   * - Setup TNS
     - -35,368.5 ps
     - -32,975.2 ps
     - 0
   * - Hold WNS, ideal clocks
     - +21.3 ps (SS)
     - +5.9 ps (SS and FF)
     - +1.5 ps (SS and FF), +17.1 ps at SS alone
   * - Standard cells, taps left out
     - 44,828
     - 44,714
     - 44,689
   * - Cell area
     - 6,978.6 um2
     - 6,991.7 um2
     - 6,929.1 um2
   * - Utilization with macros
     - 57.0%
     - 57.1%
     - 56.9%
   * - SLVT cells
     - 0
     - 0
     - 3,512 (7.9%)

The first column is the placement check on a legalized copy of the global placement, which is what the committed flow reported. The other two are the reports of the detailed placement step.

Cause
-----

The worst path ran from the feature store's select register through the crossbar to the row register (``u_feat.row[149]``, -471.1 ps). The two select bits decoded into lines that each reached all 256 crossbar gates, and these gates stand above the four bank pairs, spread over the 158 um of the feature group. Placement buffered that net as long chains, and at global placement the path took over 1,000 ps to get from the select register to the last crossbar gate. The aggregator's multiply (``u_agg.g_lane[24].u_lane.product[15]``, -66.1 ps) also began with a weight register that fanned out to all 32 lanes.

A second cause showed up once the select was mended. Global placement left about 700 cells on the macros, pulled there by the pins of the memories, and the old clean-up after global placement moved cells only off the blockages. Repair then timed these cells where they stood. Detailed placement moved them by up to 90 um, and a run that met timing with 43.8 ps before legalization missed it by 548.7 ps after.

Fixes
-----

RTL, each in the same pipeline stage as before, so that no latency was added:

.. list-table::
   :header-rows: 1

   * - Change
     - Path
     - Slack before
     - Slack after
   * - ``rpe_feature_store``: the bank pair select is held one-hot in eight copies, one for each slice of four channels, and the crossbar is an AND-OR of the four pairs
     - select register to ``u_feat.row``
     - -471.1 ps
     - +147.3 ps
   * - ``rpe_aggregator``: the weight register has one copy for each bank of four lanes
     - weight register to ``product``
     - -66.1 ps
     - +53.3 ps
   * - ``rpe_aggregator``: the loop forward bit ``s2_loop`` has one copy for each bank of four lanes
     - accumulate, saturate and forward loop to the accumulator write data
     - +16.8 ps
     - +53.6 ps

A first version held one select copy for each bank (run 2). Synthesis merged the gates of several pairs into AO32 and AO221 cells next to the row register, so each copy still had to reach all 128 row bits of its bank. A copy for each slice of the row stays beside the bits that it steers, wherever they are placed.

Flow:

- The place target runs the stock resizing step (``repair_design``), then ``repair_timing -setup`` in a hook of its own, then detailed placement. Each step writes a DEF and a timing report with the worst endpoint and the worst paths of every unit, and the placement checks and the floorplan check read the detailed placement.
- The clean-up after global placement also moves cells off the macros, so that repair times every cell near the place that legalization will give it. The largest move in legalization fell from 90.1 um to 17.0 um.
- Synthesis keeps to RVT and LVT. The layout may also use SLVT, and the placement check fails when SLVT cells exceed 35% of the cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Hold
     - Cells
     - Worst endpoint
   * - 0
     - committed flow and RTL, global placement
     - -487.3
     - -35,368.5
     - +21.3
     - 44,828
     - ``u_feat.row``
   * - 1
     - resizing, setup repair and detailed placement added
     - -471.1
     - -32,975.2
     - +5.9
     - 44,714
     - ``u_feat.row[149]``
   * - 2
     - select copy per bank, weight and loop copies per bank of lanes
     - -18.0
     - -100.9
     - +6.3
     - 44,030
     - ``u_agg.g_lane[2].u_lane.product[15]``
   * - 3
     - SLVT allowed in the layout
     - -593.9
     - -55,276.9
     - +4.6
     - 44,770
     - ``u_feat.row[122]``
   * - 4
     - select copy per slice of the row
     - -548.7
     - -4,620.0
     - +1.5
     - 44,895
     - ``u_feat.row[169]``
   * - 5
     - setup repair without cell moves
     - -548.7
     - -4,620.0
     - +1.5
     - 44,895
     - ``u_feat.row[169]``
   * - 6
     - cells moved off the macros after global placement
     - +53.3
     - 0
     - +1.5
     - 44,689
     - ``u_agg.g_lane[2].u_lane.product[15]``
   * - 7
     - run 6 without SLVT
     - +24.9
     - 0
     - +6.0
     - 43,854
     - ``u_agg.g_lane[26].u_lane.product[15]``

Slacks are in ps. In run 3 the select copies per bank already missed by 562.6 ps before legalization, which led to the copies per slice of run 4. Run 5 changed nothing, because the cells on the macros came from global placement and not from repair, so it was taken back. Run 7 shows that the design meets timing at placement without SLVT too. We keep SLVT available to the repair for the margin that the clock tree and routing will take.

Report lines
------------

Run 1, worst endpoint of the feature store::

  u_feat.row[149]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  879.3 1350.4 -471.1 (VIOLATED)

Final, worst endpoint of each unit::

  u_agg.g_lane[2].u_lane.product[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  866.7  813.4   53.3 (MET)
  u_feat.read_stage[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  866.1  722.3  143.8 (MET)
  u_grid.u_cordic.x[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  875.9  793.6   82.3 (MET)
  u_pack.pool_data[112]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  876.5  729.0  147.5 (MET)
  u_probe.g_lane[1].u_lane.compare_weight[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  876.9  808.4   68.5 (MET)
  u_quant.u_index.index[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  877.9  803.8   74.0 (MET)
  u_refill.u_window.distance[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  867.2  769.3   98.0 (MET)

The tool's own lines for runs 4 and 6 (repair rows, legalization moves) are kept with the tool notes in ``tools/logs/placement_timing.txt``. The placed layout is in ``placement_timing.png`` beside this record.

Checks
------

- The testbench was built in Verilator after each RTL change, and all eleven runs printed BENCH PASS at 937 ps. The workload run gives 3,451 proposal cycles, as before.
- The sign-off groups ``design`` and ``bench`` passed on the final RTL.
- The lane 0 hit transfers, the rows at the aggregator input and the pooled transfers were logged cycle by cycle in all eleven runs, on the committed RTL and on the final RTL, and the two logs are identical. The first-bucket hit therefore keeps its latency. Its six cycles were not measured on their own.
- The equivalence target passed its three jobs on the final layout (clock gate, RTL against synthesis, synthesis against detailed placement).
- The placement checks and the floorplan check passed on the final DEF. The SLVT limit was seen to fail on a copy of the final database with 43.3% SLVT cells.
- A clean ``make all`` took 2 min 26 s with 4 threads (synthesis 17 s, floorplan 24 s, placement with its checks 80 s).

Not done
--------

- Clocks are ideal. Clock tree, routing and extraction are not part of this record, and hold is repaired only after the tree.
- An equivalence proof between the committed RTL and the final RTL did not finish. It ended without an answer after its 25-minute budget, so the cycle-by-cycle logs above are the only evidence that the RTL change left the behaviour alone.
- Run 7 was run once. The placement was not redrawn with other seeds, so the margins above are for one placement.

Outline correction (run 8)
--------------------------

The core was 1.6:1 but equal margins of 1.512 um and 2.16 um made the die 272.646 x 172.800 um, or 1.578:1. The margins now keep the ratio (64 sites in x, eight rows in y), so the die is 276.534 x 172.800 um at 1.600:1 with the core unchanged at 269.622 x 168.480 um, and the floorplan check tests the die's ratio as well as the core's. The placement moved with the outline and setup WNS came out at +28.6 ps (TNS 0, hold +19.1 ps with ideal clocks, SLVT 5.7% of cells). This run is the one the README quotes and ``runs/placement_timing.png`` shows.
