Area recovery at 937 ps
=======================

Level ``rpe_ar`` lays the power recovery level's netlist out anew in a smaller outline (plan, Area recovery). Its synthesized netlist is byte for byte ``rpe_lp``'s (sha256 f66c28ec…, 40,101 cells in the synthesis report), and the level adds no RTL. Every run below was built with ``make ar-final`` or ``make ar-grt`` at commit ac5d38f (runs B4 and the final build) or from the working tree before it (the study, B1 and B3), in a build folder of its own (``AR_BUILD``) with the topology and die width named.

Floorplan study
---------------

Five builds went to global routing with the real netlist, macros, keep-out, pins and grid (``make ar-grt AR_TOPOLOGY=... AR_DIE_WIDTH=... AR_BUILD=build/ar/NAME``). Each was then read with ``make ar-path-classes CLASS_STAGE=5_1_grt`` (worst setup path by class at SS with scan, clock gates, OCV and uncertainty, propagated clocks, on the placement's wire estimate) and ``make ar-ir-estimate`` (drop on the placed database at the outline's own bump map). The table is the output of ``scripts/ar_study.py`` on those folders. The release 1.3 column is the power recovery level's own build, read the same way, and its drop figures are its sign-off's, which scale the candidates' estimates.

.. code-block:: text

                                     release 1.3          A1          A2          B1          B2          C1
   topology                          release 1.3           A           A           B           B           C
   die um                        276.53 x 172.80    251.96 x    243.59 x    207.36 x    227.99 x    207.36 x
                                                      170.64      170.64      172.80      172.80      172.80
   die um2                                47,785      42,995      41,567      35,832      39,396      35,832
   aspect                                 1.60:1      1.48:1      1.43:1      1.20:1      1.32:1      1.20:1
   start utilization                       55.8%       62.2%       64.4%       75.1%       68.1%       75.1%
   edges over capacity                         4          37           6          47          44          90
   global route length mm                  625.6       589.7       587.3       600.4       607.9       696.0
   setup after repair ps                    50.8        10.6        18.0        14.5        11.7         9.9
   hold after repair ps                     12.5        12.4        12.5        12.1        12.8        12.2
   feature read ps                         179.2       348.5       351.6       353.1       384.3       316.6
   accumulate loop ps                       40.6        12.4        17.3         5.9        -5.8        14.6
   input ports ps                           90.2        98.0        87.1        81.6        92.1        37.5
   output ports ps                          69.3       109.0       120.7       118.6       130.0        61.8
   all paths ps                             40.6         2.1        17.3         5.9        -5.8         8.2
   IR drop estimate VDD, VSS        1.75%, 1.62% 2.18%, 1.08% 2.42%, 1.11% 2.16%, 1.58% 2.12%, 1.19% 2.13%, 1.47%

"Edges over capacity" counts the gcell edges over their derated capacity after the last repair (GRT-9010). In every build all of them still had free tracks, so none overflowed. "Setup after repair" and "hold after repair" are the flow's figures on the global routes. The class slacks use the placement's wire estimate, which reads B2's accumulate loop 5.8 ps short where the global routes gave +11.7 ps. C's wires are 16% longer than B's in the same die and its edges over capacity twice as many, because its pooled output and its east column's banks cross that column as well. A at its smallest width routes with the fewest edges over capacity, but B at 207.36 um has 14% less area than A2 and met setup after repair.

.. image:: area_recovery_study.png
   :alt: Placed designs of A1, B1 and C1, each drawn to the width of the picture

Picture (``scripts/png_row.py`` from each build's ``make ar-picture``): A1, B1 and C1 after placement, each drawn at its own scale. In A the logic fills the band above the tier thinly. In B and C it fills the region east of the column and above the tier, with the keep-out (green) in it.

The west column of B is crossed by the banks' own nets and the proposal port on M6 alone (design review, AR-2). On the routed layout of the final run, 851 nets cross the column's east banks at x = 35 um, 841 of them on M6, 32% of the 2,633 M6 tracks over the column's height (``scripts/ar_crossings.py``). The review had put them at about 1,200.

We chose B at 207.36 x 172.80 um, the SoC's 1.2:1 bound and the smallest die of the study. A wider B gives nothing that the narrow one lacked in the study, and C is longer in wire and more crowded at the same area.

Run B1: the first sign-off
--------------------------

Run B1 (``build/ar/B1``) is the study's B1 routed and finished with the power recovery level's settings. The router left no violation, and the flow's extraction gave setup +13.7 ps and hold +12.4 ps. The whole sign-off (``build/signoff/ar_B1``) passed 27 checks and failed three:

.. code-block:: text

   electrical slew/func/SS fail 2 pins over; worst hold9730/Y 0.3244 ns (at most 0.32), hold9773/Y 0.3225 ns (at most 0.32)
   frozen run error .../ar_B1/frozen/start.v holds no cell in rpe
   record run error runs/signoff.csv has no row for rpe_ar: run once with --record, and commit it

- Two hold cells (HB4xp67) drove their loads over the slew limit after extraction, as in the power recovery level's run 3c, although the design repair after them had met the limit on the global routes. The last design repair after global routing now keeps a 10% slew margin (``flow/ar/global_route_post.tcl``).
- The frozen check reads its start as a netlist, and ``grade/floorplan.def`` holds only rows and pins. The start is now the power recovery level's final layout, whose pins are those of ``grade/floorplan.def`` (``scripts/grade_floorplan.py --check`` in ``make signoff-ar``). Its pin order is release 1.3's.
- The record check needs the level's rows in ``runs/signoff.csv``, which a ``--record`` run of the final layout wrote.

Everything else passed: setup +21.6 ps at SS, hold +11.5 ps at FF, drop 1.45% on VDD and 2.17% on VSS, standard-cell power 13.693 mW, and the goals. The register skew was 34.3 ps, over the plan's 30 ps target.

``make ar-hold-shift`` on run B1 (from the last repair on global routes to the flow's extraction, endpoints within 40 ps of zero):

.. code-block:: text

   class    endpoints   worst 1st pct  median    best
   scan-in       8770    -5.6    -2.3     0.0     6.0
   data          3546   -11.4    -5.1     0.5    15.2
   macro          426   -13.1    -9.2     1.4    25.1

So data and macro inputs take a 14 ps margin and scan inputs keep 12 ps (``flow/ar/settings.mk``).

Run B3: slew margin and hold margins
------------------------------------

Run B3 (``build/ar/B3``, rebuilt in ``build/ar/flow`` with the same DEF hash) is B1 with the slew margin and the 14 ps margins. The flow gave setup +14.9 ps and hold +11.6 ps with no slew or capacitance violation. Its whole sign-off with ``--record`` (``build/signoff/ar_B3``) ended **SIGNOFF PASS** with 29 checks: setup +23.8 ps, hold +11.3 ps, drop 1.45% and 2.16%, 13.708 mW. Its register skew was still 34.2 ps.

Run B4: the tree's skew bounded
-------------------------------

The builder balances the branches behind clock gates against the free ones, but without a bound it spent skew freely (``help clock_tree_synthesis`` of the layout tool). Run B4 gives the tree ``-max_skew 20`` (ps). The builder reported 20.1 ps of skew for ``clk`` with 23.0 ps more that routing might add. The cost is insertion delay, since the early branches are delayed to meet the late ones.

.. list-table:: Clock and timing figures of the sign-off (ps)
   :header-rows: 1

   * - Figure
     - B3
     - B4
     - Plan's target
   * - Register skew
     - 34.2
     - 20.4
     - at most 30
   * - Mean ``clk`` arrival at the port registers, SS, TT, FF
     - 232.0, 165.9, 129.1
     - 289.2, 205.3, 158.1
     - at most 300 at SS
   * - Port register skew (sign-off bound 46.9)
     - 21.1
     - 10.3
     -
   * - Mean ``ring_clk`` arrival, SS
     - 291.9
     - 406.9
     - none at 10 ns
   * - Setup at SS, hold at FF
     - +23.8, +11.3
     - +34.5, +8.2
     -

B4 meets both tree targets, and it is the level's final layout. The hold shift of B4 reached -19.1 ps at macro inputs and -11.2 ps at scan inputs, more than run B1's from which the margins come, and the sign-off's hold slack fell from +11.3 to +8.2 ps at FF. The margins were not derived again on B4:

.. code-block:: text

   class    endpoints   worst 1st pct  median    best
   scan-in       8747   -11.2    -2.2     0.1     5.6
   data          3518   -11.8    -4.9     0.1    13.3
   macro          599   -19.1   -10.9     1.9    15.2

Final run
---------

The level's own build (``make ar-final`` in ``build/ar/flow`` at ac5d38f) gave run B4's final DEF byte for byte (sha256 3ea9e693…). Its whole sign-off with ``--record`` (``build/signoff/rpe_ar_record``) ended **SIGNOFF PASS** with 29 checks and wrote the level's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   ir drop/VDD pass 1.3966 % (at most 3), 9.78 mV at u_agg.g_bank[3].u_bank.u_macro (154.284, 156.528)
   ir drop/VSS pass 2.1263 % (at most 3), 14.9 mV at clkbuf_leaf_84_clk (189.324, 139.32)
   goals  die_area_um2 35832 (at most 43000)
   goals  standard_cell_power_mw 13.724 (at most 15.45)
   SIGNOFF PASS rpe_ar: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The final run against the power recovery level's release run
   :header-rows: 1

   * - Figure
     - ``rpe_lp`` (release 1.3)
     - ``rpe_ar``
   * - Die
     - 276.534 x 172.800 um, 47,785 um2, 1.60:1
     - 207.360 x 172.800 um, 35,832 um2, 1.20:1
   * - Setup at SS, hold at FF
     - +64.7 ps, +5.1 ps
     - +34.5 ps, +8.2 ps
   * - Register skew, port register skew
     - 31.9 ps, 17.2 ps
     - 20.4 ps, 10.3 ps
   * - Mean ``clk`` arrival at the port registers, SS
     - 255.1 ps
     - 289.2 ps
   * - Drop on VDD and VSS
     - 1.75%, 1.62% (18 and 20 bumps)
     - 1.40%, 2.13% (12 and 12 bumps)
   * - Wire length
     - 539.5 mm
     - 505.5 mm
   * - Standard-cell power for the workload's work
     - 14.174 mW
     - 13.724 mW
   * - Cells placed, hold buffers, SLVT share
     - 48,475, 2,819, 8.0%
     - 46,540, 1,770, 3.8%

``make power-classes`` on the final run, against the power recovery level's release run (mW, TT, workload):

.. code-block:: text

   class                rpe_lp    rpe_ar    instances at rpe_ar
   clock tree clk        2.591     2.691        658
   clock tree ring_clk   0.016     0.029        150
   clock gates           0.079     0.080        138
   flip-flops            5.815     5.896       9601
   hold buffers          0.392     0.179       1770
   logic                 5.281     4.850      33439
   tie cells             0.000     0.000        784
   fill, tap and decap   0.000     0.000      84550
   standard cells       14.174    13.724     131090

The shorter wires of the smaller die take 0.43 mW off the logic, and fewer hold buffers 0.21 mW. The bounded tree has 157 more buffers and costs 0.10 mW. The drop on VSS rises with half the bumps of the released die, and peaks at a leaf clock buffer at the east edge, which no bump of that rail covers.

.. image:: area_recovery.png
   :alt: The area recovery level's final layout, cells coloured by unit

The final layout (``make ar-readme-picture``). The hash banks stand in the west column, the feature banks in the south tier with the keep-out over the back-to-back edges of their first two pairs, and the accumulator banks in the north-east. The probe lanes and the refill unit fill the space east of the column, and the aggregator the east.

Not run or still open
---------------------

- The hold margins come from run B1's shift. On the final layout the shift reached -19.1 ps at macro inputs, beyond the 14 ps margin, and the sign-off's hold slack is +8.2 ps at FF.
- The study judged the candidates at global routing on the flow's estimates, and only B was routed and signed off.
- The drop estimates of the study are ratios to the power recovery level's and put VDD above VSS, where the sign-off found the opposite on B. They ranked the candidates, and the sign-off decided.
