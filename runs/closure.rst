Closure of the frozen block
===========================

The first full pass (run B, ``runs/full_pass.rst``) left two markers on M1 and a clock tree built from stock settings. This record covers the closure runs that decided what the frozen layout is.

Run C: router layers, clock entry and spare cells
-------------------------------------------------

Run C is commit bccffb4, built with ``make final check-floorplan BUILD=build/exp1`` and signed off with ``signoff run signoff/rpe.toml -D flow=build/exp1 -j 8``. The bench of that run already held the idle case's first version, which was still being written.

Router and DRC markers
~~~~~~~~~~~~~~~~~~~~~~

Before changing anything we looked at both marked shapes in run B's routed DEF.

- The router's Corner_Spacing marker on net ``_23365_`` at (221.822, 118.157) um sits on an 18 nm M1 wire that the router drew from the pin of ``_54852_`` (AO21x1) up to a VIA12. That is router wiring on M1, not a pin shape.
- The V0.M1.AUX.3 marker at (205.46, 100.84) um lies on net ``_04084_``, where the router ran an M1 wire from 100.827 to 100.863 um along a cell pin, with VIA12 at both ends. The deck wants V0 exactly as wide as the M1 over it, and the router's wire widened the pin's M1 at the V0.

Both are router wires on M1. ``flow/backend_config.mk`` set ``DETAILED_ROUTE_ARGS`` with ``-bottom_routing_layer M1``, while the global route and the platform keep signals on M2 and up. That variable also replaces the flow's other router arguments. The DEF held 195,397 M1 wire and via lines. We removed the variable, so the router now follows the global route's layers and gets the flow's own arguments. The route stage also fails now when the router's report holds any marker.

Clock tree
~~~~~~~~~~

The plan gained a clock tree section (``doc/plan.rst``, Clock tree). The latest register's clock path in run B shows where the 394 ps went. There were four 12x RVT buffers from the pin to a leaf (231 ps), a clock gate (42 ps), and three more buffer levels behind it (142 ps), each stage 45 to 68 ps at SS, and 424 um of Manhattan distance from the south-west pin to the farthest register. ``clk`` now enters on the north edge at mid-width, and the tree is built in LVT 12x buffers under a 24x root.

Spare cells
~~~~~~~~~~~

``flow/spare_cells.tcl`` adds the 286 spare cells of the plan (Change order, Spare cells) after global placement, with 74 tie cells. The floorplan check counts every group and finds every input tied low and every spare flip-flop on its clock. The structure check passed with them.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (62a53ee)
     - Run C (bccffb4)
   * - Router markers after detailed route
     - 1 (Corner_Spacing, M1)
     - 0
   * - DRC V0.M1.AUX.3 markers (101 of 504 windows)
     - 1
     - 0
   * - Tree builder's latency at placement, SS
     - 421 to 451 ps, skew 30 ps
     - 278 to 299 ps, skew 22 ps
   * - Mean ``clk`` arrival at the 1,113 port registers, SS (sign-off)
     - 394 ps
     - 263 ps
   * - Port register skew, SS (sign-off)
     - 11.4 ps
     - 10.3 ps
   * - ``clk`` register arrivals, SS, extracted (``flow/clock_report.tcl``)
     - 401 to 436 ps, mean 420 ps
     - 271 to 295 ps, mean 285 ps
   * - Clock buffers (``clk``, ``ring_clk``)
     - 610, 57
     - 619, 74
   * - Setup WNS, SS (sign-off)
     - +27.0 ps
     - +21.2 ps
   * - Hold WNS, FF (sign-off)
     - +15.9 ps
     - +14.2 ps
   * - Power, workload at TT
     - 48.27 mW
     - 48.41 mW
   * - IR drop, VDD and VSS
     - 1.80%, 1.63%
     - 1.88%, 1.67%
   * - Placed cells, cell area
     - 54,720, 7,856.9 um2
     - 53,693, 7,833.3 um2

The arrivals of the last two clock rows were read in one session with the SS libraries and each run's extracted SPEF. The sink groups in run C were all within the targets of the plan (at most 300 ps mean, 30 ps skew):

.. code-block:: text

   group                        pins      min     mean      max   spread
   clk registers                8856    270.6    285.4    294.9     24.3
   ring_clk registers            690    227.8    243.2    258.8     31.0
   macro clock pins               28    278.6    287.4    291.7     13.1
   port registers west           258    282.7    288.5    290.3      7.6
   port registers east           258    276.3    288.2    290.0     13.7
   port registers north          570    276.7    288.1    293.0     16.2

The worst setup path ends at an accumulator bank's write data, from the accumulate loop (``u_agg.s2_loop[2]`` to ``u_agg.g_bank[2].u_bank.u_macro/wdata_in[61]``, +21.2 ps). Setup lost 5.8 ps against run B. A likely reason, not checked path by path, is that the accumulator macros are now clocked 2 ps after the register mean, where run B clocked them up to 13 ps late, which gave this path some time. The worst hold path at FF now runs from the input ``axi_rdata[43]`` to its beat register (+14.2 ps).

The sign-off verdict was FAIL, but only because the pending rows of the two markers had nothing left under them. All other 27 checks passed. We then removed both rows. ``runs/closure_c.png`` is the layout of run C.

What was not checked: DRC ran on 101 of the 504 windows that the sign-off draws, and LVS traced metal only, because ASAP7 has no LVS deck. Power and IR drop rest on typical-only macro views and are estimates.

Clean-checkout run at a053e3b
-----------------------------

``make signoff`` from a clean checkout of commit a053e3b rebuilt the layout of run C (the same DEF). Its sign-off ended SIGNOFF FAIL on one item: the record check found the new bench figure ``bench_idle_latency_cycles`` missing from ``runs/signoff.csv``. The other 27 checks passed. Its scan shift simulation failed too, because the chain trace counted the 64 unused spare flip-flops as flip-flops on no chain:

.. code-block:: text

   FAIL  record       19 of 20 items passed
     fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_idle_latency_cycles
   scan-sim: FAIL: scan_chains: spare_config_sdfhx1_0 (SDFHx1_ASAP7_75t_R) is on no chain

The figure was recorded with ``--only bench --record``, and the trace now leaves out a spare flip-flop while its output is unloaded (it still fails when one is loaded). The shift simulation then passed on the same netlist. The release run (``runs/release.rst``) passed both.
