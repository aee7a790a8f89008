SRAM power views and the first IR drop estimate
===============================================

The sign-off computes power from Liberty and the workload's activity, and takes the static IR drop at that power. Neither memory has more than the kit's typical view, and the kit's view charges 1.345 pJ on every clock edge. At the core clock that is 3.0 mW for a 256x128 macro and 5.9 mW for a 64x64 register file, which has two clock pins, against the planned 2.0 mW and 0.8 mW. The sign-off's macro power setting can only add to Liberty, so we lower the clock energy in run-time copies of the two views and leave every other figure as the kit's.

Clock energy
------------

``scripts/scale_macro_power.py`` writes the copies (``make macro-libs``, into ``build/lib``). The planned figure covers clock and leakage at full rate. The Liberty counts the rising and the falling edge of each clock pin, and mW over GHz gives pJ, so the energy of an edge is the budget less leakage, divided by the clock rate and by two edges for every clock pin. The clock rate is 1 / 0.937 ns = 1.0672 GHz, and each view states 128.9 uW of leakage.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock edges a cycle
     - Kit at full rate
     - Energy an edge
     - Copy at full rate
   * - ``fakeram_256x128``
     - 2 (``clk``)
     - 1.345 x 2 x 1.0672 + 0.1289 = 3.000 mW
     - (2.0 - 0.1289) / 1.0672 / 2 = 0.877 pJ
     - 0.877 x 2 x 1.0672 + 0.1289 = 2.001 mW
   * - ``fakeregfile_64x64``
     - 4 (``rclk``, ``wclk``)
     - 1.345 x 4 x 1.0672 + 0.1289 = 5.871 mW
     - (0.8 - 0.1289) / 1.0672 / 4 = 0.157 pJ
     - 0.157 x 4 x 1.0672 + 0.1289 = 0.799 mW

OpenSTA agrees. In openroad, a netlist of one instance of each macro, with the clock at 0.937 ns and the other inputs still, gives these lines of ``report_power -instances``:

::

    kit:   2.87086e-03 0.00000e+00 1.28900e-04 2.99976e-03 u_ram
           5.74173e-03 0.00000e+00 1.28900e-04 5.87063e-03 u_rf
    copy:  1.87193e-03 0.00000e+00 1.28900e-04 2.00083e-03 u_ram
           6.70224e-04 0.00000e+00 1.28900e-04 7.99124e-04 u_rf

The script refuses a view that is not laid out as it expects, and then writes no copy. It exited with 1 on each of five damaged sets of the kit's files: a clock table of 1.2 in place of 1.345, ``clock : false`` on the SRAM's clock, the internal power group of ``wclk`` removed, the register file's view missing, and the SRAM's view cut in half.

A layout run from commit d558338 with ``ADDITIONAL_LIBS`` set to the copies read them at every step. Its final report gives 30.8 mW for the macros at the slow corner, against 83.4 mW in the layout of commit 36f5a21, which read the kit's views. Both reports use the flow's default activity, so only their macro figures compare.

The data inputs keep the kit's 0.013 pJ a transition, so a macro that is written or read draws a little more than its budget. In the workload on the layout of commit 36f5a21, each 256x128 macro came to 2.02 to 2.08 mW and each register file to 0.82 to 0.83 mW.

Supply bumps
------------

The block's supply enters on its M9 straps from the SoC's bumps. By default the sign-off feeds each net over the whole length of every M9 pin, which is far denser than any bump map, so ``scripts/bump_sources.py`` gives it feed points instead. Each rail has a square array of bumps at a 50 um pitch, the two arrays offset by 25 um in x and y and centred on the die. A bump lands on the nearest M9 strap of its net (at most 10.8 um away, since each net has a strap every 21.6 um), and its 16 um pad feeds that strap through ten points 1.6 um apart, one strap width each. On the die of 276.534 x 172.800 um this gives 18 VDD bumps and 20 VSS bumps.

The points are committed in ``signoff/rpe_bumps.toml``. ``make bump-sources`` writes them again from the final DEF, and ``make signoff`` fails if the straps of the final DEF no longer give the committed points. The check failed as it should on a routed layout of an earlier floorplan (die 272.646 um wide).

Workload window
---------------

The workload run lasts 146.7 us, and most of it is refill. Proposals 0 to 4 finish about 25 us apart, each waiting while the window turns over, and from proposal 4 on they finish every 3.24 us. The run's throughput is measured from the end of proposal 6 to the end of proposal 12, and we take power over the same window, 116,365 to 135,766 ns (19,401 ns, six proposals of 3,451 cycles). The bench does not print these times yet, so the window is given in ns. Once it prints them as figures, the window follows the bench by name.

Results
-------

Power and IR drop at TT, mode ``func``, with the bump points above. Each run read a copy of ``signoff/rpe.toml`` with the two macro views, the bump points and the window set as described here (``--only power,ir``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's macro views
     - Copies
     - Copies, layout of commit 36f5a21
   * - Power
     - 100.8 mW
     - 48.2 mW
     - 48.0 mW
   * - Macros
     - 83.9 mW
     - 31.3 mW
     - 31.2 mW
   * - Standard cells
     - 16.9 mW
     - 16.9 mW
     - 16.8 mW
   * - VDD drop (limit 3%)
     - 9.94%, 69.6 mV
     - 1.80%, 12.6 mV
     - 1.78%, 12.5 mV
   * - VSS drop (limit 3%)
     - 8.37%, 58.6 mV
     - 1.64%, 11.5 mV
     - 1.60%, 11.2 mV

The first two columns come from a routed layout of the earlier floorplan. Its netlist has a buffer of the scan enable tree and its output net under one name (``scan_en_tree_11``), which the sign-off's netlist reader refuses, so those two runs read a copy of its DEF with the buffers renamed. The last column is the layout that ``make final`` builds from commit 36f5a21, read as it is.

On the layout of commit 36f5a21 the sign-off reports:

::

    pass drop/VDD: 1.7821 % (at most 3), 12.5 mV at u_agg.g_bank[4].u_bank.u_macro (231.818, 156.528)
    pass drop/VSS: 1.599 % (at most 3), 11.2 mV at clkbuf_leaf_81_clk (212.436, 139.32)
    note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 200 points of power.sources

The worst VDD drop is at the register files of the aggregator in the north-east corner, which lie about 20 um above the top row of VDD bumps (y = 136.4 um). The block draws 1.0 W/mm2 in the workload, or 3.8 mA for each VDD bump. With the kit's views the register files alone draw 47 mW, and on the earlier layout the drop was more than three times the limit.

Not checked
-----------

- The macros have typical views only, so every figure above is an estimate.
- Glitch power is left out, since the activity comes from a simulation without cell delays.
- Current density is not judged, because ASAP7 states no limits.
- The bump map is an assumption of this block, not the SoC's. A bump pitch of 50 um on each rail is what the estimate rests on.
- The drop inside the SoC's package and bumps is not part of the figure.
- ``make signoff`` has not been run from a clean checkout. Its sequence of parts and the failure list were tried with stand-ins for the layout, the sign-off and the simulations.
