First full pass to GDS and sign-off
===================================

The flow now runs from the RTL through clock tree, routing, fill and GDS (``make final``), and we ran the whole sign-off, ``signoff run signoff/rpe.toml`` in both modes at every corner, on two layouts. Run A judged the layout of commit d558338 with the kit's macro Liberty and feed points on every top strap. Run B judged the layout of commit 62a53ee, which carries the fixes that run A called for.

Run A
-----

Run A took 35 min 49 s with eight jobs. Its verdict was SIGNOFF FAIL, but only because the pending list still held rows for checks that had not been run before: antenna, equiv, parasitics, electrical, placement, corners, grid, lvs, macros, routing, power, gatesim, clocks and rtl had no failing item of their own, and the report asked for each row to be removed. The checks with real misses were these::

    OPEN  structure    fail listed: 10 [[allow]] names that match no finding: constant_output axi_araddr[0] ...
    OPEN  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg.settle_count[6] (clk)
                       to u_cfg.u_settled_sync.stage_one (ring_clk)
    OPEN  slack        fail hold/func/FF: -0.001246 ns (at least 0), scan_in[4] to
                       u_probe.g_bank[0].u_bank.slot[7]$_DFF_P_/SI; 1 of 20809 endpoints miss
    OPEN  ir           fail drop/VDD: 5.291 % (at most 3), 37 mV at u_agg.g_bank[4].u_bank.u_macro (231.818, 156.528)
                       fail drop/VSS: 5.4137 % (at most 3), 37.9 mV at u_agg.g_bank[4].u_bank.u_macro
    OPEN  drc          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
                       perpendicular to the M1 length' at (30.11, 101.66) in rpe, (199.99, 136.21) in rpe
    OPEN  record       runs/signoff.csv has no row for rpe

Setup slack at sign-off was +33.1 ps and power 90.9 mW, both with the kit's macro Liberty.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

- The address and burst-length bits that are always 0 come from flip-flops in the netlist, not from constants, so the structure check has nothing to allow. The allowances are gone.
- The configuration crossing's ``settled`` level is bit 6 of its settle counter in the netlist. The synchronizer entry now names that register. The shift-mode reset entry matched nothing, because the crossing search does not look at a mode that only shifts, and it is gone too.
- The hold miss is 1.2 ps on a scan input at FF. The repair aimed at 10 ps of hold slack with the flow's wire estimate, and extraction took more than that, so the margin is now 20 ps.
- The drop came from the kit's macro power (1.345 pJ a clock edge, 100.8 mW in all) and from feed points on every top strap. The flow and sign-off now read Liberty copies with the stated SRAM power (``runs/sram_power_ir.rst``), and the supply enters through bumps 50 um apart on each rail.
- The two DRC markers sit in the cell area, away from the macros and the keep-out. We did not find their cause in this pass, and they stay on the pending list.

The four-state reset simulation, run before this pass, had also found ``pool_last`` unknown after reset. That was fixed in the RTL (commit 13e1f2b) and is the last RTL change before freeze. On the final netlist of run B's layout, the scan shift simulation passed on all 16 chains (9,462 flip-flops) and the reset simulation passed on the RTL and the netlist.

Run B
-----

Run B took 36 min 41 s with eight jobs and wrote ``runs/signoff.csv`` (``--record``). Its verdict is SIGNOFF FAIL: 26 checks pass, routing fails on one marker that no pending row covered, and DRC stays open on one marker::

    FAIL  routing      fail rules/Corner_Spacing/M1: 1 in routing/violations.txt: _23365_ at 221.822 118.157 um
    OPEN  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
                       perpendicular to the M1 length' at (205.46, 100.84) in rpe; stock blocks have none
    SIGNOFF FAIL rpe (not signed off): 26 passed; failed: routing; open: drc

Structure, crossings, slack and IR drop, which failed in run A, now pass. Gate-level simulation, equivalence with the RTL, clocks, electrical, power and mutants pass as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - Setup slack, SS
     - +33.1 ps
     - +27.0 ps
   * - Hold slack, worst corner
     - -1.2 ps (FF)
     - +15.9 ps (FF)
   * - Power, TT, workload steady state
     - 90.9 mW (kit macro Liberty)
     - 48.3 mW, 31.2 mW of it in the macros
   * - Static IR drop, worst rail
     - 5.41% (VSS)
     - 1.80%, 12.6 mV
   * - Router markers at sign-off
     - 0
     - 1
   * - DRC markers judged
     - 2
     - 1
   * - Clock skew, latency
     - n/a
     - 29 ps, 394 ps
   * - Cells in the final netlist, SLVT share
     - n/a
     - 54,720, 4.5% (a count of cell names in the final netlist)

The router marker is new in run B: the detailed route of this layout ended with one M1 corner-spacing violation, which the flow's report showed (``router violations: 1``) but did not stop on. The next step is an ECO stage on the routed database that reroutes the marked nets, and a stop in the flow when the router leaves a marker. The DRC marker moved with the layout, so its cause is in how some cell pins are reached, not in one place. Both stay on the pending list.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (run B's layout)
     - Setup WNS
     - Hold WNS
     - Notes
   * - Detailed placement
     - +28.6 ps
     - +19.1 ps
     - ideal clocks
   * - Clock tree and repair
     - +6.8 ps
     - +20.0 ps
     - flow's own timing, both corners
   * - Global route and repair
     - +19.5 ps
     - +20.0 ps
     - 5 gcell edges over the derated capacity, all with free tracks
   * - Final, extracted
     - +20.2 ps
     - +15.8 ps
     - 59% utilization, 26,668 um2 of cells and macros
   * - Detailed route
     - n/a
     - n/a
     - 1 router marker left (M1 corner spacing on net ``_23365_``)

What was not checked: the DRC deck ran on 101 of the die's 504 windows, as the sign-off draws them, and ASAP7 has no LVS deck, so LVS traced metal to the cells' pins without extracting devices. Power and IR drop rest on typical-only macro views and are estimates.

.. image:: full_pass.png
   :width: 480
