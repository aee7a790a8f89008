Power recovery at 937 ps
========================

Level ``rpe_lp`` lays release 1.2's function out anew at 937 ps in the change order's die and pins, to bring the standard cells' power for the workload's work under 15.45 mW (plan, Power recovery). Each run below was built with ``make lp-final`` from the state named, and judged with ``signoff run signoff/rpe_lp.toml --only bench,power,goals`` (with ``electrical`` or the timing checks where named), ``-D flow=`` pointing at the run's folder. The power tables come from ``make power-classes`` on the same sign-off run and final netlist. Figures are at TT under the workload's activity, in mW.

Before
------

The change order's sign-off run of release 1.2, whose layout is release 1.0's:

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             619     1.554      2.239    0.004   3.797
   clock tree ring_clk         74     0.023      0.009    0.000   0.032
   clock gates                133     0.069      0.024    0.000   0.093
   flip-flops                9526     5.960      0.916    0.004   6.880
   hold buffers              8754     0.734      0.439    0.001   1.174
   logic                    34011     1.965      3.186    0.037   5.188
   standard cells          507797    10.306      6.812    0.047  17.164

Attempt 1: the tree and the grade's hold scheme
-----------------------------------------------

Run 1 (commit ed2e92c) took the grade's hold scheme (chains ordered along the tree, scan inputs repaired apart, the kit's hold cells, the 20 ps and 12 ps margins), power recovery after the setup repair of the tree and global route stages, and a tree whose buffers the builder sized by load from 4x, 6f, 8x and 12x buffers, with the stock 24x root. Its final netlist still held 111 BUFx24, one at the root of nearly every clock gate's branch, and 265 BUFx6f, whose input loads its driver as much as a 12x buffer. On the flow's extraction with TT views, the clock group came to 4.64 mW against 4.98 mW for the frozen block. It was not signed off.

Run 2 took the roots down to BUFx8 and the 6f buffer out of the list (4x, 5x, 8x, 12x). The clock group fell to 4.11 mW on the same estimate, and the sign-off's power check gave **15.548 mW**, 0.098 mW over the goal.

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             506     0.843      2.188    0.001   3.032
   flip-flops                9601     6.000      0.884    0.004   6.889
   hold buffers              1848     0.093      0.267    0.000   0.360
   logic                    34196     1.930      3.204    0.035   5.169
   standard cells          522893     8.945      6.563    0.041  15.548

The tree's buffers lost half of their internal power (1.554 to 0.843 mW), and hold buffers fell from 8,754 to 1,848. Switching on the clock nets stayed (2.239 to 2.188 mW): 0.9 mW of it charges the registers' clock pins and 0.37 mW the macros', which no tree changes. Flip-flops and logic stayed where they were. The flip-flops now include the 82 spare flip-flops, which take 0.068 mW.

Attempt 2: hold margins, threshold of the tree, placement density
------------------------------------------------------------------

The margins of run 2 came from the frozen block's placement estimate. The last repair now runs on global routes, so the margin only has to cover the step from there to extraction. On run 2's layout ``make lp-hold-shift`` timed every hold endpoint at both corners on the global routes' estimate and on the flow's extraction:

.. code-block:: text

   endpoints with 0 to 25 ps of hold slack on global routes
   class    endpoints   worst 1st pct  median    best
   scan-in       2974    -6.6    -1.5    -0.0     4.6
   data           136    -8.0    -7.5    -0.7     5.5
   macro            1     2.1     2.1     2.1     2.1
   endpoints with 0 to 40 ps
   scan-in       8581   -11.8    -2.5    -0.1     6.0
   data          3013   -12.3   -10.1    -0.4     8.8
   macro          265    -9.0    -7.8    -0.2    11.2

The largest moves lie on endpoints with 30 ps or more in hand, which still end above 20 ps. Every class got 12 ps, which covers the worst move within 25 ps of zero. The script fails on a line that it cannot parse, on a missing file and on endpoints that only one timing has, and was seen to fail on each.

Three runs started from run 2's placement or floorplan, one change each:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Standard cells
     - Clock tree
     - Hold buffers
     - Logic
   * - 3a
     - 12 ps hold margins
     - 15.507 mW
     - 3.027 mW
     - 1,925, 0.320 mW
     - 5.176 mW
   * - 3b
     - 3a with an RVT tree
     - 15.614 mW
     - 3.065 mW
     - 2,332, 0.383 mW
     - 5.193 mW
   * - 3c
     - 3a with placement density 0.70 (0.60)
     - 15.469 mW
     - 3.002 mW
     - 2,430, 0.328 mW
     - 5.174 mW

The RVT tree needed 595 buffers for 506 and 70 ps more insertion delay, and cost more than its cells save. The denser placement shortened the global routes by 1.6% (634,800 to 624,959 um). The hold buffer count follows the tree that each run builds more than the margin. Run 3a had more of them than run 2 with less power, because fewer sat on macro inputs, whose data switch with every write.

Run 3c's timing checks passed at sign-off (setup +24.0 ps at SS, hold +9.8 ps at FF, clock checks passed), but two HB4xp67 hold cells drove their loads at 323.6 and 322.6 ps of slew at SS, over the 320 ps limit. The hold cells came after the design repair of the global route stage, so the hook now repairs the design rules again after them and repairs hold once more.

Run 4 (commit of this attempt) is run 3c with that repair: **15.476 mW**, electrical checks passed, setup and hold as below.

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             556     0.850      2.153    0.001   3.005
   clock gates                137     0.070      0.010    0.000   0.080
   flip-flops                9601     6.000      0.864    0.004   6.868
   hold buffers              2458     0.123      0.208    0.000   0.331
   logic                    34907     1.871      3.278    0.025   5.175
   standard cells          521411     8.923      6.522    0.031  15.476

The physical means end 0.026 mW over the goal. The aggregator's registers (4.35 mW) and logic (3.46 mW) are three quarters of what is left, and no step of the layout changes how often they switch.

Attempt 3: registers that load for no result
--------------------------------------------

The power table of run 4 leaves the aggregator's registers at 4.35 mW behind gates that are enabled 99.97% of the workload. The RTL change of ``lp/`` (plan, Power recovery, RTL change) opens the lanes' result gate only when a beat of the same point follows, and puts the aggregator's tag table behind a gate of its own. In the workload's window the result gate is now enabled 0.08% of the time and the table's 17.4%.

Run 5 is run 4's layout settings with the change: **14.174 mW**, 17.4% below the change order. Setup +64.7 ps at SS and hold +5.1 ps at FF at sign-off, electrical checks passed.

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             501     0.721      1.869    0.001   2.591
   clock gates                138     0.070      0.009    0.000   0.079
   flip-flops                9601     5.036      0.774    0.005   5.815
   hold buffers              2819     0.113      0.279    0.000   0.392
   logic                    34577     1.986      3.249    0.047   5.281
   standard cells          520234     7.933      6.188    0.054  14.174

The aggregator's registers fell from 4.35 to 3.28 mW and the clock tree by another 0.41 mW, since the result registers' leaves now switch in 16 cycles of the window. Logic rose by 0.11 mW. The setup slack at sign-off rose from +24.0 ps (run 3c) to +64.7 ps, which we did not trace, and the hold slack of +5.1 ps is the level's smallest so far.

Run 5's whole sign-off passed 28 checks and failed two. The design check found the trace patch's file write in the level's testbench, so the patch now goes only into the trace comparison's own copy of the testbench (``lp/trace.patch``), and the level's testbench is the locked one. The record check found no rows of ``rpe_lp`` in ``runs/signoff.csv``, which a run with ``--record`` then wrote. The RTL change's checks (``make lp-rtl-checks``) passed: the traces of all 12 bench runs equal release 1.2's, the planted one-cycle delay was caught in all 12, the aggregator's proof closed at depth 4, the planted fault of the proof was disproved, and every first-bucket hit came within 6 cycles.

.. image:: power_recovery.png
   :width: 720

The final layout of run 5 (``make lp-readme-picture``), drawn as the README's picture. Black marks the 334 spare cells.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Standard cells
     - Goal (15.45 mW)
   * - Change order, release 1.2 run
     - release 1.0's layout
     - 17.164 mW
     - 
   * - 2
     - attempt 1, tree and grade's hold scheme
     - 15.548 mW
     - missed by 0.098 mW
   * - 4
     - attempt 2, 12 ps hold margins, density 0.70
     - 15.476 mW
     - missed by 0.026 mW
   * - 5
     - attempt 3, the RTL change of ``lp/``
     - 14.174 mW
     - met with 1.276 mW in hand
