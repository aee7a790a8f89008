Integration notes
=================

Taurage-RPE is a flat hard block. The automotive ADAS SoC carries two instances, one per detection pipeline, and both use the same views. Each instance has its own proposal and pooled output ports, its own AXI read master and its own ring node, and the instances share nothing inside. The behaviour at the ports is defined in the interface specification, and these notes cover what the top must provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 937 ps
     - core clock, one eighth of the LPDDR5X-8533 transfer rate
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to ``clk``

The block has no generated or divided clocks and drives no clock out. In the shift mode both clocks run at 10 ns. ``ring_clk`` must be running whenever the core leaves reset, because the core fetches its configuration from the ring side before it raises ``prop_ready``.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. They may be asserted and released asynchronously. Inside, each is synchronized by two flip-flops in its own domain and then acts synchronously. Each must be held for at least four cycles of its own clock.

- Each reset can be asserted alone, with the outcome given in the interface specification (Resets).
- ``rst_n`` must be asserted together with the reset of the NoC port that serves the block's AXI master, because read data already in flight cannot be matched after a core reset.
- From the third ``clk`` edge after ``rst_n`` falls until after it rises, ``prop_ready``, ``pool_valid``, ``axi_arvalid`` and ``axi_rready`` are 0. ``ring_dout_valid`` is 0 in the same way during ``ring_rst_n``.
- After ``rst_n``, ``prop_ready`` rises only once the hash banks are cleared (256 cycles) and the configuration has come over from the ring side.

AXI read port
-------------

The block is an AXI4 read master with a 256-bit data bus and a 40-bit address. Every read uses ID 0, so data return in order. Attributes that never change are not ports, and the NoC adapter must drive them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
     - Reason
   * - ARSIZE
     - 3'b101
     - every beat is 32 bytes
   * - ARBURST
     - 2'b01 (INCR)
     - feature bursts read consecutive rows
   * - ARID
     - 0
     - one ID, in-order data
   * - ARLOCK
     - 0
     - normal access
   * - ARCACHE
     - integrator's choice
     - set for the memory type of the table buffer
   * - ARPROT
     - integrator's choice
     - data access, privilege and security as the SoC requires
   * - ARQOS
     - 0
     - unless the SoC's QoS plan gives the block a class
   * - ARREGION
     - 0
     - no regions

Some bits of the address ports never change.

- ``axi_araddr[4:0]`` is always 0, because every read starts on a 32-byte beat (the table bases are 256-byte aligned and key reads step by 32 bytes).
- ``axi_arlen[7:3]`` is always 0, because a read is one key beat or a feature burst of at most eight beats.

They stay ports so that the port has the full AXI width. The adapter may connect them or tie them off.

Several reads can be outstanding, and ``axi_rready`` can fall while beats wait for a window slot. No burst crosses a 4 KB boundary. The memory just past the last key group must be readable, because the whole key beat of the last group is read. A response other than OKAY is counted in ``AXI_ERRORS`` and its voxels are dropped.

Ports and budgets
-----------------

Every input goes straight to a flop and every output comes from a flop, except ``pool_ready`` and ``axi_arready``, which steer the load enables of their own port's registers. The budgets below are for the path outside the block, measured against the clock at the block's port registers. The minimum outside delay is 0 at every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Pins
     - Layers
     - Budget outside
   * - Proposal in
     - ``prop_valid``, ``prop_ready``, ``prop_data[127:0]``
     - west
     - 130
     - M4, M6
     - 375 ps
   * - Pooled out
     - ``pool_valid``, ``pool_ready``, ``pool_data[255:0]``, ``pool_last``
     - east
     - 259
     - M4, M6
     - 420 ps
   * - AXI read master
     - ``axi_ar*``, ``axi_r*``
     - north
     - 311
     - M5, M7
     - 515 ps
   * - Register ring
     - ``ring_din[7:0]``, ``ring_din_valid``, ``ring_dout[7:0]``, ``ring_dout_valid``
     - south
     - 18
     - M5, M7
     - 4 ns of ``ring_clk``
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - 33
     - M5, M7
     - shift mode only, as in the SDC
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - 4
     - M5, M7
     - resets asynchronous

The proposal source is the adjacent stage, the pooled output goes to the detection head one block away, and the NoC router for the AXI port is across the die. The budgets were set for those distances.

Register ring
-------------

Frames are addressed by hop count, so the two instances need no ID strap. They can sit on one ring or on separate ones. On one ring the second node is reached with a hop count one higher than the first, and each node adds one ``ring_clk`` cycle of latency.

Scan
----

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``clk`` registers and chain 15 holds ``ring_clk`` registers. ``scan_en`` is also the test enable of every clock gate, so every gated clock runs while it is 1. It must be held at 0 in functional mode. Shift runs at 10 ns on both clocks. The chains are stitched by location, so their order comes from the layout, and the hand-off netlist shows it.

Power and IR drop
-----------------

The block's static IR drop is limited to 3% per rail, measured from its own supply straps to its cells at the workload's activity. At the TT supply of 0.70 V that is 21 mV. The drop of the SoC grid up to the block's straps adds to the block's own, so the top must budget its share in addition to the block's 3%. Power enters on the block's M9 straps, and M8 and M9 carry no signals.

The SRAM power estimate is 30.4 mW per instance at full rate (12 macros at 2.0 mW and 8 at 0.8 mW). The IR results of the block rest on this estimate and on typical-only macro views, so they are estimates.

Monitor keep-out
----------------

The block leaves a 24 x 24 um hole for the SoC's process and thermal monitor, centred at 40% of the block's width from its west edge and 60% of its height from its south edge. The hole and a 2 um halo around it hold no cells, and M1 to M4 are free over the hole. The block's own wires cross it on M5 to M7, and its rows and rails are cut there. The block has no pins at the hole, so the monitor's wiring is planned at the top.

Hand-off views
--------------

The Makefile builds every view from a clean checkout into the build folder, and none of them is committed. Views are built for the frozen block and again for the change order.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the cell and macro layouts
   * - LEF
     - abstract with outline, pins and routing obstructions
   * - Liberty
     - timing model of the block at the sign-off corners
   * - Netlist
     - routed Verilog netlist with scan and clock tree
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the functional and shift modes

Timing through the SRAM macros rests on a typical-only macro view with a 10% derate, so the Liberty model is an estimate on those paths.

Change order
------------

After sign-off the block will take a programmable hash salt as an ECO. The salt will sit in the ring register at address 0x0C, which is reserved until then and reads 0. The outline, pins and macro placement will not change, so the top's floorplan stays valid. A salt change will be taken through an update like a table change, so the window empties and the hash banks are cleared before the next proposal starts.
