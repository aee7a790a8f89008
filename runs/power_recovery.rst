Power recovery at 937 ps
========================

Level ``rpe_lp`` lays release 1.2's function out anew at 937 ps in the change order's die and pins, to bring the standard cells' power for the workload's work under 15.45 mW (plan, Power recovery). Each run below was built with ``make lp-final`` from the state named, and judged with ``signoff run signoff/rpe_lp.toml --only bench,power,goals`` (with ``electrical`` or the timing checks where named), ``-D flow=`` pointing at the run's folder. The power tables come from ``make power-classes`` on the same sign-off run and final netlist. They list every class that holds a cell except the latches, of which there are none. The fill, tap and decap cells stand only in the layout and draw no power at TT, but they count among the standard cells. Figures are at TT under the workload's activity, in mW.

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
   tie cells                  772     0.000      0.000    0.000   0.000
   fill, tap and decap     453908     0.000      0.000    0.000   0.000
   standard cells          507797    10.306      6.812    0.047  17.164

The inputs of that run are no longer kept. Release 1.3's sign-off run of the change order, on the same layout, gives this table again to the last digit.

Attempt 1: the tree and the grade's hold scheme
-----------------------------------------------

Run 1 (commit ed2e92c) took the grade's hold scheme (chains ordered along the tree, scan inputs repaired apart, the kit's hold cells, the 20 ps and 12 ps margins), power recovery after the setup repair of the tree and global route stages, and a tree whose buffers the builder sized by load from 4x, 6f, 8x and 12x buffers, with the stock 24x root. Its final netlist still held 111 BUFx24, one at the root of nearly every clock gate's branch, and 265 BUFx6f, whose input loads its driver as much as a 12x buffer. On the flow's extraction with TT views, the clock group came to 4.64 mW against 4.98 mW for the frozen block. It was not signed off.

Run 2 took the roots down to BUFx8 and the 6f buffer out of the list (4x, 5x, 8x, 12x). The clock group fell to 4.11 mW on the same estimate, and the sign-off's power check gave **15.548 mW**, 0.098 mW over the goal.

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             506     0.843      2.188    0.001   3.032
   clock tree ring_clk         61     0.009      0.009    0.000   0.018
   clock gates                137     0.070      0.010    0.000   0.080
   flip-flops                9601     6.000      0.884    0.004   6.889
   hold buffers              1848     0.093      0.267    0.000   0.360
   logic                    34196     1.930      3.204    0.035   5.169
   tie cells                  784     0.000      0.000    0.000   0.000
   fill, tap and decap     475760     0.000      0.000    0.000   0.000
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

Run 4 (commit of this attempt) is run 3c with that repair: **15.476 mW**, electrical checks passed. The timing checks were not run, but the timing reports that its electrical check wrote give setup +23.6 ps at SS and hold +9.8 ps at FF.

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             556     0.850      2.153    0.001   3.005
   clock tree ring_clk         59     0.008      0.008    0.000   0.016
   clock gates                137     0.070      0.010    0.000   0.080
   flip-flops                9601     6.000      0.864    0.004   6.868
   hold buffers              2458     0.123      0.208    0.000   0.331
   logic                    34907     1.871      3.278    0.025   5.175
   tie cells                  784     0.000      0.000    0.000   0.000
   fill, tap and decap     472909     0.000      0.000    0.000   0.000
   standard cells          521411     8.923      6.522    0.031  15.476

Run 5 was built in the same folder, so run 4's own final netlist is gone. The table was made again with the netlist that run 4's sign-off run exported, which gives the same table as the layout's own netlist on run 5.

The physical means end 0.026 mW over the goal. The aggregator's registers (4.35 mW) and logic (3.46 mW) are three quarters of what is left, and no step of the layout changes how often they switch.

Attempt 3: registers that load for no result
--------------------------------------------

The power table of run 4 leaves the aggregator's registers at 4.35 mW behind gates that are enabled 99.97% of the workload. The RTL change of ``lp/`` (plan, Power recovery, RTL change) opens the lanes' result gate only when a beat of the same point follows, and puts the aggregator's tag table behind a gate of its own. In the workload's window the result gate is now enabled 0.08% of the time and the table's 17.4%.

Run 5 is run 4's layout settings with the change: **14.174 mW**, 17.4% below the change order. Setup +64.7 ps at SS and hold +5.1 ps at FF at sign-off, electrical checks passed.

.. code-block:: text

   class                instances  internal  switching  leakage   total
   clock tree clk             501     0.721      1.869    0.001   2.591
   clock tree ring_clk         55     0.007      0.008    0.000   0.016
   clock gates                138     0.070      0.009    0.000   0.079
   flip-flops                9601     5.036      0.774    0.005   5.815
   hold buffers              2819     0.113      0.279    0.000   0.392
   logic                    34577     1.986      3.249    0.047   5.281
   tie cells                  784     0.000      0.000    0.000   0.000
   fill, tap and decap     471759     0.000      0.000    0.000   0.000
   standard cells          520234     7.933      6.188    0.054  14.174

The aggregator's registers fell from 4.35 to 3.28 mW and the clock tree by another 0.41 mW, since the result registers' leaves now switch in 16 cycles of the window. Logic rose by 0.11 mW. The setup slack rose from +23.6 ps (run 4) to +64.7 ps (below, Setup slack of runs 4 and 5), and the hold slack of +5.1 ps is the level's smallest so far.

Run 5's whole sign-off passed 28 checks and failed two. The design check found the trace patch's file write in the level's testbench, so the patch now goes only into the trace comparison's own copy of the testbench (``lp/trace.patch``), and the level's testbench is the locked one. The record check found no rows of ``rpe_lp`` in ``runs/signoff.csv``, which a run with ``--record`` then wrote. The RTL change's checks (``make lp-rtl-checks``) passed: the traces of all 12 bench runs equal release 1.2's, the planted one-cycle delay was caught in all 12, the aggregator's proof closed at depth 4, the planted fault of the proof was disproved, and every first-bucket hit came within 6 cycles.

.. image:: power_recovery.png
   :width: 720

The final layout of run 5 (``make lp-readme-picture``), drawn as the README's picture. Black marks the 334 spare cells.

Setup slack of runs 4 and 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 4 was signed off as ``build/signoff/lp_run3`` (bench, electrical, power and goals) and run 5 as ``build/signoff/lp_run5`` and again in the release run, ``build/signoff/rpe_lp``. The worst setup path of each comes from ``timing/func/SS/setup.rpt`` of its sign-off run, path group ``clk``:

.. list-table::
   :header-rows: 1

   * - Run
     - Slack at SS
     - Start
     - End
     - Data path
   * - 4
     - +23.6 ps
     - ``u_quant.u_index.x_digits[0]``
     - ``u_quant.u_index.index[20]``
     - 849 ps: six full adders, then an OA21 and AO21 carry chain
   * - 5
     - +64.7 ps
     - ``u_agg.s2_loop[2]``
     - ``u_agg.g_bank[2].u_bank.u_macro``, ``wdata_in[15]``
     - 775 ps: the loop select (a buffer with 31 loads), five full adders, 11 further gates and three hold cells (165 ps)

.. code-block:: text

   build/signoff/lp_run3/timing/func/SS/setup.rpt
                       0.0435    0.0012    0.2848 ^ u_quant.u_index.x_digits[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                       0.0173    0.0000    1.1342 ^ u_quant.u_index.index[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.0236   slack (MET)

   build/signoff/rpe_lp/timing/func/SS/setup.rpt
                       0.0564    0.0023    0.2781 ^ u_agg.s2_loop[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        1    0.6123    0.0202    0.0382    0.9237 ^ hold13912/Y (HB1xp67_ASAP7_75t_R)
        1    0.5125    0.0178    0.0311    0.9548 ^ hold13266/Y (HB1xp67_ASAP7_75t_R)
        1    7.0749    0.1635    0.0959    1.0507 ^ hold10915/Y (HB1xp67_ASAP7_75t_R)
                       0.1227    0.0029    1.0535 ^ u_agg.g_bank[2].u_bank.u_macro/wdata_in[15] (fakeregfile_64x64)
                                           0.0647   slack (MET)

Run 3c's worst path is run 4's, at +24.0 ps (``build/signoff/lp_t2c_timing``). Run 4's bank write from ``s2_loop[6]`` had +27.0 ps.

The RTL change does not reach either path. It changes the result gate's enable and adds the table gate, and ``s2_loop`` still loads the same compare, now named ``s1_loop``. The quantizer is untouched, and run 4's worst endpoint has +164.9 ps in run 5. Every unit gained, and the endpoints under 100 ps fell from 1,093 to 209 (``make setup-units SETUP_RUNS='build/signoff/lp_run3 build/signoff/rpe_lp'``, reading ``timing/func/SS/sta.tsv``):

.. code-block:: text

   unit                lp_run3  near   rpe_lp  near
   u_quant                23.6    35     90.4     4
   u_agg                  25.0   768     64.7   199
   u_grid                 35.8    83    113.7     0
   u_probe                38.8    78     86.0     5
   u_refill               49.7    73     96.0     1
   u_feat                 60.5    55    130.5     0

So the layout moved, not the logic. Both runs left the tree stage at +2.3 and +2.6 ps on the flow's estimate, after its hold repair. On global routes run 4's setup repair started at +1.9 ps and ended at +10.3 ps, and the power recovery behind it resized 4,438 cells. In run 5 one endpoint (``u_feat.row[100]``) stood at -5.6 ps, the setup repair's first sizing pass changed 4,908 cells (1,355 larger, 177 smaller, 3,376 to another threshold) and reached +48.1 ps, and the recovery behind it resized none. The stage ended at +50.8 ps against +11.3 ps, and the flow's final estimate was +53.3 ps against +14.9 ps (layout logs ``build/lp/run3.log`` and ``build/lp/run5.log``). Run 5's netlist holds 3,894 SLVT cells against 2,220, and its logic leaks 0.047 mW against 0.025 mW.

Run 5 therefore left slack unspent. The recovery works on the flow's estimate, after each stage's setup repair and ahead of its hold repair, and no recovery follows the last repair on global routes. After global routing in run 5 it stood 30.8 ps over its 20 ps margin and changed nothing, so the sizing of the setup repair stayed in the layout. Two further effects blur the margin. The hold cells that follow the recovery take setup slack back (after the tree in run 5, from +20.3 ps at the end of the recovery to +2.6 ps), and extraction at sign-off reads 12 to 14 ps more slack than the estimate after global routing. How much power the unspent slack would give back was not measured, and the released layout stays as it is.

Register skew
~~~~~~~~~~~~~

The release 1.3 sign-off gives the level 31.9 ps of register skew at SS, over the plan's 30 ps target (plan, Clock tree). The miss is older than the RTL change, since run 3c's timing sign-off gave 32.75 ps. We traced it as the grade's (plan, Speed grade 1.2 GHz, Clock tree) with ``make lp-skew-trace SKEW_SPEF=build/signoff/rpe_lp/parasitics/SS.spef`` on run 5's final layout, which gives the same 31.9 ps, from 237.9 to 269.8 ps over the 8,874 ``clk`` registers (27.3 ps from the 1st to the 99th percentile).

The spread lies between clock gate branches. Branch means run from 240.5 to 267.3 ps, and no leaf spreads its registers over more than 5.7 ps.

- Earliest. The ungated registers (619, five or six buffers deep) start at 237.9 ps with ``u_grid.port_valid`` behind a 4x leaf. Four gates with one buffer behind them, the refill unit's address gate and two key gates and the grid's CORDIC gate (48 or 49 registers each), sit three buffers deep with their inputs at about 151 ps, so their registers arrive at 240.5 to 243.9 ps on average. The 48 gates of the same depth with two buffers behind them arrive at 257.6 ps.
- Latest. Two gates with two buffers behind them. The aggregator's table gate of the RTL change (192 registers) sits four tree buffers deep with its input at 173.0 ps, and its registers arrive 70.5 ps after the gate, at 267.3 ps on average. The packer's output gate (256 registers) has its input at 152.2 ps like its neighbours, but its registers sit 85.6 ps behind it, at 266.2 ps on average. The latest register, ``u_pack.pool_data[33]``, is reached through two 8x buffers on 82 and 72 um of wire, at 269.8 ps. After them come gates with one buffer behind them but four or five tree buffers in front (inputs at 197 to 206 ps), such as the refill unit's flight gate, the quantizer's stride and meta gates and the aggregator's beat gate, at 263.3 to 266.7 ps.

.. code-block:: text

   gated branches                          gates gate in    gate  behind registers
   gated, 3 buffers + gate + 1                 4   151.2    40.3    50.4   241.9
   gated, 3 buffers + gate + 2                48   155.1    31.1    71.3   257.6
   gated, 4 buffers + gate + 1                55   195.8    26.9    35.9   258.6
   gated, 4 buffers + gate + 2                 1   173.0    23.8    70.5   267.3
   early to late  setup    217.4  u_core_reset_sync.q$_DFF_P_/QN -> u_agg.complete[15]$_DFFE_PP_/D
   early to late  hold      53.1  u_quant.outstanding[5]$_DFF_P_/QN -> u_quant.meta_x_inside[0]$_DFF_P_/SI

The spread costs no check. Between the five earliest and the five latest branches the least slack at SS is 217.4 ps of setup and 53.1 ps of hold. No ``clk`` endpoint lies within 50 ps of setup, and the register hold endpoints that the skew moves by 5 ps or more keep at least 30.6 ps at SS. The released layout stays as it is, so the 1.9 ps over the target is listed as open in the README. A later layout of the level would give the four small early gates the depth of the others and start the two-level branches earlier.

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
