Overflow report as a metal-only change on the 1.2 GHz grade
============================================================

The overflow report adds ring register ``OVERFLOW_LAST`` (0x16) and makes ``PROPOSALS`` wrap at 2^16 (``ovf/``, interface specification, Overflow report). It is built on the grade's final layout of release 1.1 as a metal-only change: the plan (Overflow report, metal-only change) counts the circuit against the grade's 286 spare cells, ``scripts/ovf_mapping.py`` maps it onto 132 of them, and ``make ovf-final`` runs ``flow/ovf_eco.tcl`` on the grade's routed database. ``signoff/rpe_1g2_ovf.toml`` judges the result at the grade's limits with a frozen table against the grade's final DEF.

.. image:: overflow_report.png
   :width: 720

The final layout of run A (``make ovf-picture``), drawn as the README's picture. Green marks the 132 spares that the change took: the ring group's flip-flops and gates above the ring node, and XOR, NAND and NOR gates of the configuration, window, salt and probe groups.

Start
-----

The stage first compares the grade's final DEF and GDS with the hashes of release 1.1 (``runs/release_1.1.sha256``). In every run below both were equal. The rebuilt grade's synthesized netlist, and those of the frozen block and the change order, stayed byte for byte the same after synthesis began to write its choices.

Mapping
-------

The mapping is checked before it is written. Random simulation of the start netlist with the edits, against the synthesized patched RTL, compares the next state of every register, clock gate, macro pin and output from the same register and input values. A second pass holds the ring in a read of 0x16, ``OVERFLOWS`` at zero in half of the patterns and ``PROPOSALS`` at 0xFFFF with a retirement in a quarter, which uniform patterns almost never reach. The check failed, as it must, on three planted mistakes: an address bit of the decode (``u_ring.data`` differs in the directed pass), the mask left out (``u_ring.data[0]`` and others, directed pass only), and the wrap's AO32 rewire left out (``u_refill.proposals[15]``).

.. code-block:: text

   gates: 132, new nets: 132, rewired pins: 404
   total half perimeter 4063 um over 195 nets
   check against build/ovf/flow/synth/rpe_synth.v: PASS

Layout runs
-----------

Run 0 stopped at the first edit, because the spare gates are dont_touch (``ODB-0370``). The edits now clear it on the spares they take.

Run 1 narrowed the router's layer range to M2 to M6 for the new nets (``set_routing_layers`` and the detailed router's top layer), to keep M7 unchanged. The router left no marker, but the narrowed range made it route again every net with a wire on M7. 3,505 nets that the change did not touch came out changed, and one of them, the write data of accumulator bank 2 behind a hold buffer, left the flow's final report at -0.2 ps of setup. The same run drove eight load gates from one XOR copy of the load signal, and six of the far NAND inputs saw 320.3 ps of slew at SS, over the 320 ps limit.

- The load signal is now built four times, each copy for four bits.
- The layer range stays the flow's (M2 to M7).

Run 2 took both fixes. 118 nets changed in the DEF, 9 of them untouched ones that the router moved while it cleared its markers. The flow's final report gave +14.5 ps of setup and +11.5 ps of hold, the same as the start, and no slew or load violation. The new wires took M1 to M7, with 53 segments on M7.

Run 3 gave the global router no capacity above M6 (``set_global_routing_layer_adjustment`` 1.0 on M7) and left the detailed router's range alone. M7 still took new segments, so the setting had no effect and was dropped.

Run 4 added the detailed router's top layer M6 to run 3. It rerouted 2,868 nets with M7 wires, as run 1 had. So M7 cannot be kept for this change with the router as it is, and the frozen table keeps V7, M8, V8 and M9, which carry no signal wire. The plan's aim of keeping M6 and up is missed: eight of the nets that gain a load already had M6 segments, and the new nets take M7 where the router finds room.

Run A is run 2's configuration, as committed in ``flow/ovf_eco.tcl``.

.. code-block:: text

   edits: 17 spare flip-flops take the new registers
   scan: chain 15 from 678 to 695 flip-flops
   route: 241 nets with changed pins
   router violations: 0

Changes
-------

From the sign-off's frozen check (start: the grade's final DEF) and a comparison of the two DEFs' wiring:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (base layers and clock tree: 0 changes)
   * - Pins, pin order, outline
     - unchanged
   * - Nets with new pins
     - 241 (132 new, 42 tie nets of the taken spares, 67 of the start)
   * - Nets rerouted (frozen check)
     - 250
   * - Changed masks
     - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   * - Unchanged masks
     - all base layers and V0, V7, M8, V8, M9
   * - Spares taken
     - 132 of 286: ``ring`` 58, ``window`` 37, ``config`` 29, ``salt`` 3, ``probe0`` 3, ``probe1`` 1, ``probe2`` 1

Slack of the new paths
----------------------

``make ovf-paths`` on the extracted final layout (``runs/overflow_report_nets_routed.tsv``, every net of the change). The estimates of the plan (``runs/overflow_report_nets_estimate.tsv``) are beside them.

.. list-table::
   :header-rows: 1

   * - Nets
     - Setup at SS, func, estimate and routed
     - Hold at FF, func and shift, estimate and routed
   * - New nets (129)
     - +8,946 ps, +8,951 ps
     - +38.2 ps, +36.1 ps
   * - Start nets and scan links (63)
     - +5,498 ps, +5,537 ps
     - +26.3 ps, +27.0 ps
   * - Wrap of ``PROPOSALS`` (6)
     - +184.8 ps, +206.1 ps
     - +59.8 ps, +56.0 ps

Sign-off
--------

The first whole run failed two checks:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1520 s
     error registers 329 of 9519 registers' next states are undecided: u_agg.g_lane[0].u_lane.product[10], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rpe_1g2_ovf (not signed off): 28 passed; failed: equiv, record

Every undecided register is a product bit of a lane's 8x8 multiplier. The synthesis of the patched RTL had drawn the multipliers anew (timing-driven, with 40,956 cells against the grade's 41,223), and the proof could not match them to the grade's within its limits. Synthesis now writes its choices, and the patched RTL is synthesized like the grade's run (147 of 160 operators built as before; 41,143 cells by the sign-off's count). The mapping's check passed against the new netlist, and the layout did not change. The record check wanted a row of ``runs/signoff.csv`` for the level, which the second run wrote with ``--record``.

The second whole run, on the same layout with the new synthesized netlist and ``--record``, passed every check (the folder of that run was lost with the machine; its figures are the rows of ``runs/signoff.csv`` that it wrote, and the release 1.2 record repeats the run from a clean checkout):

.. code-block:: text

   equiv pass (395 s)
   SIGNOFF PASS rpe_1g2_ovf: 29 passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rpe_1g2`` (release 1.1)
     - ``rpe_1g2_ovf`` (run A)
   * - Setup at SS, func
     - +13.5 ps
     - +13.6 ps
   * - Hold at FF, func
     - +9.1 ps
     - +7.8 ps
   * - Cells placed, cell area, utilization
     - 49,189, 7,431.4 um2, 57.8%
     - 49,189, 7,431.4 um2, 57.8%
   * - Registers
     - 9,502
     - 9,519
   * - Power at TT, IR drop VDD and VSS
     - 53.5 mW, 1.97% and 1.75%
     - 53.5 mW, 1.97% and 1.75%
   * - Coverage, mutants
     - 99.7% and 99.5%; 29 of 30 and 19 of 20
     - 99.71% and 99.54%; 29 of 30 and 19 of 20 (survivors 12 and 90)
   * - Register skew, port skew
     - 33.2 ps, 15.6 ps
     - 32.8 ps, 15.6 ps
   * - Proposal cycles at 32 lanes
     - 3,451
     - 3,451

The own scripts ran on run A: the scan shift simulation (16 chains, 9,519 flip-flops) and the reset simulation on the final netlist passed, ``make ovf-check-floorplan`` passed (and failed, as it must, with one taken spare's input left untied), and ``make ovf-wrap-test`` passed.

What was not checked: DRC ran on the sign-off's window sample, LVS traced metal only, and power and IR rest on typical-only SRAM views, as at 1.0. The hold slack of the block fell from +9.1 ps to +7.8 ps at FF on the same path (``axi_rdata[219]`` to its beat register), whose nets the change did not reroute. The capture clock's arrival is unchanged; the port budget's reference register moved from ``u_agg.last_point[17]`` to ``u_agg.g_lane[26].u_lane.result[13]``, whose clock arrives 1.2 ps earlier, and that accounts for the 1.3 ps. No bench run resends an overflowed proposal.
