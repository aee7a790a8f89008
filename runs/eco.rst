Salt change order on the frozen layout
======================================

The change order adds a programmable hash salt (ring register 0x0C, XORed into the home bucket of the four probe lanes and of the refill window's insert and eviction). Its RTL, model, bench and specification changes are the patches in ``eco/``. The layout change is a scripted stage on the frozen block's final database, not a new layout: ``make eco-final`` computes the logic difference, applies it with the spare cells where they serve, places only new cells, reroutes the touched nets, repairs, fills and writes the GDS. ``signoff/rpe_eco.toml`` judges the result at the frozen block's limits, with a frozen table against the start.

The start is the frozen final layout that ``make final`` builds from the frozen sources. Its DEF is identical to that of the clean-checkout ``make signoff`` at commit a053e3b, whose figures are the "before" column below.

Patch
-----

``scripts/eco_patch.py`` compares the frozen final netlist with the synthesized patched RTL. Random simulation of both, from the same register and port values, finds the registers whose next state changed and the nets of the frozen netlist that the new logic can start from. z3 proves each such cut point, and refuted 3 candidates in this run.

.. code-block:: text

   changed endpoints: 93 (93 register)
   new registers and clock gates: 42
   added cells: 254   (40 SDFHx1, 2 ICGx1, 60 XOR2, 48 INV, 104 other gates)
   cut points: 108, of them complemented: 3
   proofs: 186, candidates refuted: 3
   rewired pins: 96
   removed cells: 61

The estimate of the plan (Spare cells) was 40 flip-flops, 2 clock gates and about 90 gates. The patch holds more gates, because the ring's read multiplexer and the update's change term are copied whole from the patched netlist rather than edited, and every register-to-register bit through a flip-flop with only an inverted output needs an inverter.

Layout
------

``flow/eco.tcl`` runs on the frozen database in the layout tool. 93 of the 254 new cells took spares: all 40 flip-flops (20 in the ring group, 10 in the configuration group, 10 in the salt group), both clock gates, 33 XOR2 (20 in the window group, 12 in ``probe0``, 1 in ``probe1``) and 18 small gates. A gate takes a spare only within 15 um of where its logic wants it, and the spares of ``probe2`` and ``probe3`` were farther than that from the lanes' XORs. The 40 new flip-flops are spliced into the scan chains, which end up with 588 or 589 flip-flops on ``clk`` and 678 on ``ring_clk``. Every start cell is locked while the new cells are legalized, and the stage fails if any start cell moved.

The first sign-off run of the change order failed the clocks check:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/SS/clk: 0.054694 ns (at most 0.04685), u_probe.hash_salt[7]$_DFF_P_/CLK at 0.3178, mean 0.2631
     fail slew/func/TT: 66.066 ps (at most 60), u_ring.g_register[11].value[1]$_DFF_P_/CLK; 20 of 9526 pins over

Both new clock gates had their clock pin on the leaf net of the nearest sink and drove their 10 flip-flops as 1x gates. The hash salt's flip-flops then arrived 55 ps after the register mean, and the ring register's flip-flops saw a 66 ps edge. The stage now takes a new clock gate one level above that leaf, as the tree's own gates are, and makes it a 3x gate. That run was stopped once the cause was clear. All 25 other checks that it had finished, up to IR drop, passed.

A second run of the clocks, slack, frozen, placement, routing and electrical checks on the mended layout passed them all. The hash salt's register was then within the port skew bound, and no register clock pin was over 60 ps at TT.

Instances changed
-----------------

From the frozen check and ``scripts/eco_record.py`` (start DEF against change order DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline, pins, pin order, macros
     - unchanged
   * - Cells added
     - 259 (logic of the patch and the repair's buffers), and 91 spares renamed to their new cells
   * - Cells removed
     - 61 gates that the patch left unloaded, and 2 spare clock gates that moved when made 3x
   * - Cells resized
     - 7, all threshold swaps on lane 2's issue path
   * - Start cells moved
     - 0
   * - Nets with changed pins, nets rerouted with the same pins
     - 417, 51

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block (clean-checkout run at a053e3b)
     - Change order (checks run on the mended layout)
   * - Setup WNS, func, SS
     - +21.2 ps, ``u_agg.s2_loop[2]`` to accumulator bank 2 ``wdata_in[61]``
     - +16.0 ps, ``u_probe.g_lane[2].u_lane.walk_yz_term[2]`` to ``u_probe.g_lane[2].u_lane.issue[7]``
   * - Hold WNS, func, FF
     - +14.2 ps, ``axi_rdata[43]`` to its beat register
     - +13.5 ps, the same path
   * - Setup WNS, shift, SS
     - +512.0 ps
     - +508.3 ps
   * - Hold WNS, shift, FF
     - +14.2 ps
     - +13.5 ps
   * - Port skew of ``clk``, SS
     - 10.3 ps over 1,113 port registers
     - 9.9 ps over 1,114
   * - Cell area, wire
     - 7,833.3 um2, 538,890 um
     - 7,851.4 um2, 544,770 um

The worst setup path of the change order is the new one, through lane 2's home bucket with the salt XOR and the issue multiplexer. The flow's own report gave +13.6 and +7.3 ps of setup at the slow corner before and after, and +15.8 and +14.9 ps of hold at the fast corner.

``runs/eco.png`` is the change order's layout. Figures of the whole sign-off of both levels are in the release record.

What was not checked here: the second run judged only six checks. DRC, mutants, power and the other checks of the mended layout are judged in the release run.
