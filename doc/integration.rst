Integration notes
=================

Taurage-RPE is a flat hard block. The automotive ADAS SoC carries two instances, one per detection pipeline, and both use the same views. Each instance has its own proposal and pooled output ports, its own AXI read master and its own ring node, and the instances share nothing inside. The behaviour at the ports is defined in the interface specification. These notes cover what the top and the host software must provide around the block.

Layout figures come from ``make signoff`` run from a clean checkout of commit a053e3b, called the clean-checkout run below. It rebuilt the frozen layout from the RTL and judged it with the whole sign-off, in both modes and at every corner. Release 1.0 (``make signoff`` from a clean checkout of commit c2d3d60, record "Release 1.0") rebuilt the same frozen layout, byte for byte in its DEF, and signed it off with SIGNOFF PASS, so the figures hold for the released block. The earlier run had ended SIGNOFF FAIL only on one bench figure missing from ``runs/signoff.csv``. Each table names its source. Release 1.5 laid every level out anew with the mended status transfer, in the same dies and pins. The figures of the sections below come from the layouts that they name, and those of release 1.5's layouts are in the section "Release 1.5" at the end.

Outline and pins
----------------

The die is 276.534 x 172.800 um with its origin at the south-west corner, and the outline has been fixed since RTL freeze. Every signal pin is a shape 24 nm wide and 84 nm deep on the die edge, and pins are at least 96 nm (two tracks) apart. The supply pins are the M9 straps (see Power and IR drop).

.. list-table:: Pin map, from the final DEF of the clean-checkout run
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Pins
     - Layer
     - Place along the edge
   * - Proposal in
     - ``prop_valid``, ``prop_ready``, ``prop_data[127:0]``
     - west
     - 130
     - M4
     - y = 72.684 to 131.724 um
   * - Pooled out
     - ``pool_valid``, ``pool_ready``, ``pool_data[255:0]``, ``pool_last``
     - east
     - 259
     - M4
     - y = 103.884 to 140.076 um
   * - AXI read master
     - ``axi_ar*``, ``axi_r*``
     - north
     - 311
     - M5
     - x = 86.604 to 171.084 um
   * - Core clock
     - ``clk``
     - north
     - 1
     - M5
     - x = 139.212 um
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - 33
     - M5
     - x = 8.172 to 27.756 um
   * - Register ring
     - ``ring_din[7:0]``, ``ring_din_valid``, ``ring_dout[7:0]``, ``ring_dout_valid``
     - south
     - 18
     - M5
     - x = 27.948 to 29.580 um
   * - Ring clock and resets
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - south
     - 3
     - M5
     - x = 20.652, 27.852 and 29.676 um

Coordinates are pin centres. ``clk`` enters on the north edge near mid-width, among the AXI pins, so that its tree reaches the whole register band from the middle. The top must bring the core clock to that point. The other south pins lie west of the macro tier, which lines the rest of that edge. M1 to M7 carry signals, and M8 and M9 carry power only.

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

The block has no generated or divided clocks and drives no clock out. In the shift mode both clocks run at 10 ns. ``ring_clk`` must run at 10 ns whenever ``rst_n`` is high: the core fetches its configuration from the ring side before it raises ``prop_ready``, and the counters, ``STATUS`` and the overflow report's pairing rely on the ring's status snapshots running.

The port budgets count from the mean clock arrival at the block's registers, so the top must see the clock pins as sinks with the insertion delays below. Each port register lies close to that mean.

.. list-table:: Clock arrival at the registers, clean-checkout run
   :header-rows: 1

   * - Clock
     - Register clock pins, of them port registers
     - Mean insertion delay at SS, TT, FF
     - Largest distance of a port register from the mean at SS, TT, FF
     - Sign-off bound on that distance
   * - ``clk``
     - 8,836, 1,113
     - 263.0, 195.6, 157.2 ps
     - 10.3, 10.0, 10.8 ps
     - 46.85 ps
   * - ``ring_clk``
     - 690, 20
     - 226.2, 169.7, 137.5 ps
     - 10.3, 5.8, 4.7 ps
     - 500 ps

At SS the arrivals spread over 21.4 ps across all ``clk`` registers and over 23.8 ps across all ``ring_clk`` registers.

Port timing
-----------

Every input goes straight to a flop and every output comes from a flop, except ``pool_ready`` and ``axi_arready``, which steer the load enables of their own port's registers. The budget is the delay allowed outside the block, measured against the mean clock arrival above. The minimum outside delay is 0 at every port. The slack is what the clean-checkout run leaves on top of the budget in the functional mode, with setup at SS and hold at FF.

.. list-table:: Budgets from the functional constraints, worst slacks from the clean-checkout run's timing
   :header-rows: 1

   * - Interface
     - Budget outside
     - Setup slack, inputs and outputs
     - Hold slack, inputs and outputs
   * - Proposal in
     - 375 ps
     - +280.0 ps, +339.4 ps
     - +23.3 ps, +67.8 ps
   * - Pooled out
     - 420 ps
     - +100.0 ps (``pool_ready``), +241.4 ps
     - +70.3 ps, +55.0 ps
   * - AXI read master
     - 515 ps
     - +153.6 ps, +203.6 ps
     - +14.2 ps, +46.2 ps
   * - Register ring
     - 4 ns of ``ring_clk``
     - +5,568.2 ps, +5,688.5 ps
     - +34.1 ps, +89.6 ps
   * - Scan, functional mode
     - 310 ps (4 ns of ``ring_clk`` on chain 15)
     - +208.3 ps, +185.6 ps
     - +19.3 ps, +52.4 ps

The AXI hold figure (``axi_rdata[43]`` into its beat register) is also the worst hold slack of the whole block. In the shift mode the scan ports have 2.5 ns and every functional port keeps its budget. The resets are asynchronous and are bounded by 937 ps from the pin to their synchronizer, with no hold check, and the run leaves at least +835.9 ps of that bound at SS. The proposal source is the adjacent stage, the pooled output goes to the detection head one block away, and the NoC router for the AXI port is across the die. The budgets were set for those distances.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. They may be asserted and released asynchronously. Inside, each is synchronized by two flip-flops in its own domain and then acts synchronously. Each must be held for at least four cycles of its own clock.

- Each reset can be asserted alone, with the outcome given in the interface specification (Resets).
- ``rst_n`` must be asserted together with the reset of the NoC port that serves the block's AXI master, because read data already in flight cannot be matched after a core reset.
- From the third ``clk`` edge after ``rst_n`` falls until after it rises, ``prop_ready``, ``pool_valid``, ``axi_arvalid`` and ``axi_rready`` are 0. ``ring_dout_valid`` is 0 in the same way during ``ring_rst_n``.
- After ``rst_n``, ``prop_ready`` rises only once the hash banks are cleared (256 cycles) and the configuration has come over from the ring side.
- ``ring_rst_n`` alone returns the ring registers that the host writes to their reset values and leaves the core's configuration and traffic alone.
- The core's status crosses to the ring in a four-phase handshake that the ring side leads, which neither reset cuts. While ``rst_n`` is held, ``STATUS`` bit 0 and the counters read 0 over the ring within 64 ``ring_clk`` cycles. At power-up both resets are asserted; a host that configures the ring before it releases the core reads ``STATUS`` bit 0 and the counters as 0 from the first frame after the ring reset.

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

``axi_araddr[4:0]`` and ``axi_arlen[7:3]`` are always 0, because every read starts on a 32-byte beat and no burst is longer than eight beats. They stay ports so that the port has the full AXI width, and the adapter may connect them or tie them off. Several reads can be outstanding, and ``axi_rready`` can fall while beats wait for a window slot. No burst crosses a 4 KB boundary. A response other than OKAY is counted in ``AXI_ERRORS`` and its voxels are dropped.

Register ring
-------------

The ring node passes each byte from ``ring_din`` to ``ring_dout`` two ``ring_clk`` cycles later. Frames are addressed by hop count, so the two instances need no ID strap. They can sit on one ring or on separate ones. On one ring the second node is reached with a hop count one higher than the first. The frame format and the bits of every register are in the interface specification (Register ring).

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use by the host
   * - 0x00
     - ``CONTROL``
     - ``UPDATE`` takes the configuration into the core, ``RESTART`` starts the table again
   * - 0x01 to 0x03
     - ``GRID_X``, ``GRID_Y``, ``GRID_Z``
     - grid size in voxels
   * - 0x04, 0x05
     - ``KEY_BASE``, ``FEATURE_BASE``
     - table arrays, address bits 39:8
   * - 0x06
     - ``LENGTH``
     - voxels in the table
   * - 0x07 to 0x0B
     - ``SHIFT``, ``WEIGHTS0`` to ``WEIGHTS3``
     - output shift and the 16 pooling weights
   * - 0x0C
     - reserved
     - reads 0 (``SALT`` at the change order's level)
   * - 0x10
     - ``STATUS``
     - core ready, update pending
   * - 0x11 to 0x15
     - ``PROPOSALS``, ``OVERFLOWS``, ``DROPS``, ``AXI_ERRORS``, ``BAD_KEYS``
     - 16-bit counters, saturating (``PROPOSALS`` wraps at ``rpe_1g2_ovf``), cleared by ``rst_n`` only
   * - 0x16
     - reserved
     - reads 0 (``OVERFLOW_LAST`` at ``rpe_1g2_ovf``)

Registers 0x01 to 0x0B reach the core only through an update, or through the core's own request after ``rst_n``, which takes them as they then hold. The host must not send a proposal meant for the new configuration before ``UPDATE`` reads 0. ``STATUS`` bit 0 is 1 while the core is out of reset, configured and not in an update; ``prop_ready`` can still be 0 while points back up.

Host software
-------------

The host builds the voxel table in memory and programs the block over the ring. The rules are given in full in the interface specification (Voxel table in memory, Window rules, Updates), and these are the ones that the host must keep.

- The table holds ``LENGTH`` voxels sorted by strictly increasing linear index, with keys at ``KEY_BASE`` (32-bit little-endian words) and feature rows at ``FEATURE_BASE`` (32 bytes each). A key of 2^24 or more is a bad key.
- Both bases are 256-byte aligned. The memory just past the last key group must be readable, because the whole key beat of the last group is read.
- The grid product ``VS_x`` x ``VS_y`` x ``VS_z`` must not exceed 2^24.
- Proposals must arrive in non-decreasing order of ``lo``, counted afresh after a reset or an update that empties the window (interface specification, Updates, step 4).
- A new frame written into the same buffer needs ``RESTART``, because the same base and length do not empty the window.
- After a frame, the host reads the counters. A rise in ``DROPS``, ``AXI_ERRORS`` or ``BAD_KEYS`` means that voxels were left out of the results.

Window overflow
~~~~~~~~~~~~~~~

The window is the block's known weakness (design review, Cases found in the plan, case f, open). The linear index runs x-major, so the index range ``[lo, hi]`` of a proposal takes in whole x-slabs of the grid, far beyond the box in y and z. Where the scene is dense, a range can hold more than 1,024 table voxels, most of them outside the box. The window then fills before the box's own voxels arrive, the proposal starts with what is present, and ``OVERFLOWS`` counts it. Its pooled words are returned as usual but lack voxels.

- The host must treat the results of a frame in which ``OVERFLOWS`` rose as incomplete. The counter does not say which proposal overflowed. This holds for the frozen block, the change order and the grade. At ``rpe_1g2_ovf`` the block names the proposal, and the host sends it again as described under Overflow report.
- The host can find these proposals before it sends them. It computes ``[lo, hi]`` of each proposal as the interface specification gives (Index range of a proposal) and counts the table voxels in that range. A proposal whose count exceeds 1,024 overflows. The ``overlap`` bench run sends one such proposal, with more than 1,100 voxels in its range, and sees it overflow and counted. No test checks the rule more widely.
- Such a proposal can be pooled from a table of its own that holds only the voxels inside its per-axis ranges (``X_lo`` to ``X_hi``, ``Y_lo`` to ``Y_hi``, ``Z_lo`` to ``Z_hi``), as long as that table holds at most 1,024 voxels. Every neighbour of its grid points lies inside those ranges, so the result is complete. Loading that table, and the main table again afterwards, is a table change, in which the window empties and the hash clear runs. No testbench run covers this use.

No fix is built into the block. The overflow report names the proposal but leaves the window rule as it is.

Scan
----

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``clk`` registers and chain 15 holds ``ring_clk`` registers. ``scan_en`` is also the test enable of every clock gate, so every gated clock runs while it is 1. It must be held at 0 in functional mode. Shift runs at 10 ns on both clocks. The tester changes ``scan_en`` only between the mean clock arrival of an edge and 2.5 ns after it, on both clocks, and leaves it stable for the rest of each 10 ns period. The sign-off's shift mode holds ``scan_en`` at 1 and does not time it: timed on both clocks with that window, each clock's delay reaches the other clock's registers as a crossing of 2.5 ns, beyond the one core period that bounds every crossing. ``make scan-en-window`` times it that way on each level's final layout instead, into the scan enables of every flip-flop and the test enables of every clock gate, chain 15's ``ring_clk`` side included, at SS and FF; its results are in the release 1.5 section below. The chains are stitched by location, so their order comes from the layout, and the hand-off netlist shows it.

The 64 spare flip-flops for the change order (32 on ``clk``, 32 on ``ring_clk``) are clocked but on no chain, and the test program must not expect them to shift. In the clean-checkout run the shift simulation stopped at its chain trace for that reason. The trace now leaves unused spares out of its count, and on the same final netlist the shift simulation then passed through all 16 chains (9,462 flip-flops). The four-state reset simulation passed on the RTL and on that netlist within the run. In the release run both simulations passed on the final netlists of both levels. The change order takes 40 of the spare flip-flops onto the chains, which then hold 9,502 flip-flops, 588 or 589 on each ``clk`` chain and 678 on chain 15.

Power and IR drop
-----------------

Power enters on the block's M9 straps, 13 for each net and 21.6 um apart. The block's static IR drop is limited to 3% per rail, which is 21 mV at the TT supply of 0.70 V, measured from the bumps' feed points on the straps to the cells at the workload's activity.

.. list-table:: Clean-checkout run, TT, workload steady state
   :header-rows: 1

   * - Figure
     - Value
   * - Power
     - 48.4 mW, 31.2 mW of it in the macros
   * - VDD drop
     - 1.88% (13.1 mV), at a clock leaf buffer just south of accumulator bank 4, (234.414, 140.130) um
   * - VSS drop
     - 1.67% (11.7 mV), at a clock leaf buffer just south of accumulator bank 2, (212.112, 139.320) um

The drop rests on a bump map that the block assumes, not on the SoC's. Each rail has a square array of bumps at a 50 um pitch, centred on the die, and the VSS array is offset from the VDD array by 25 um in x and y. Each bump lands on the nearest M9 strap of its net, and its 16 um pad feeds that strap over 16 um centred on the bump's row. The figure holds only where the SoC's bumps are at least this dense over the block.

.. list-table:: Bump map of the IR figure
   :header-rows: 1

   * - Rail
     - Bumps
     - Rows (y)
     - Straps (x)
   * - VDD
     - 18
     - 36.4, 86.4, 136.4 um
     - 8.656, 73.456, 116.656, 159.856, 203.056, 267.856 um
   * - VSS
     - 20
     - 11.4, 61.4, 111.4, 161.4 um
     - 48.656, 91.856, 135.056, 178.256, 243.056 um

The drop of the SoC grid, the bumps and the package adds to the block's own, so the top must budget its share on top of the block's 3%. The SRAM power estimate is 30.4 mW per instance at full rate (12 macros at 2.0 mW and 8 at 0.8 mW). The macros have typical views only, so power and IR drop are estimates.

Monitor keep-out
----------------

The block leaves a 24 x 24 um hole for the SoC's process and thermal monitor, centred at 40% of the block's width from its west edge and 60% of its height from its south edge. In the clean-checkout layout the hole spans x = 98.614 to 122.614 um and y = 91.680 to 115.680 um, centred at (110.614, 103.680) um, as in the first full pass. The hole and a 2 um halo around it hold no cells, and M1 to M4 are free over the hole. The block's own wires cross it on M5 to M7, and its rows and rails are cut there. The block has no pins at the hole, so the monitor's wiring is planned at the top.

Hand-off views
--------------

``make views`` builds the views of the frozen block from its final layout into ``build/views/frozen``, and none of them is committed. ``make views LEVEL=eco`` builds the same set from the change order's layout into ``build/views/eco``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the cell and macro layouts
   * - Netlist
     - routed Verilog netlist with scan, clock tree and spare cells
   * - SDC
     - the functional and shift constraints as committed, and a resolved copy for each mode and corner with the port budgets tied to the mean clock arrival
   * - LEF
     - abstract with outline and pins, M1 to M8 obstructed over the whole die except M1 to M4 over the keep-out, and M9 holding only the supply pins
   * - Liberty
     - timing model of the block at SS, TT and FF, written from the functional constraints without driving cells
   * - SPEF
     - extracted parasitics for SS, TT and FF. The kit has one set of extraction rules, so the three files hold the same extraction.
   * - Timing reports
     - slack of both modes at every corner, with the worst endpoints and paths
   * - IR report
     - excerpt of the IR check of the last whole sign-off run, refused when that run read another DEF or GDS

The routed DEF stays with the final layout (``build/flow/final``). The views check themselves as they are built. The LEF is compared with the routed DEF (outline, pin names, layers and edges, and the obstructions), and the three Liberty models must hold the same pins and arcs with every clock-to-output arc slower at each slower corner.

``make views`` ran once on the frozen layout as ``make final`` rebuilt it after the clean-checkout run. Its DEF is byte for byte that of the clean-checkout run, and the run built every view but the IR excerpt in 1 min 12 s. The LEF and Liberty checks passed. The table gives each model's clock-to-output and clock insertion at zero clock transition and at the smallest load of each table. Insertion is the model's range from the earliest to the latest register.

.. list-table:: Timing models from that run of ``make views``
   :header-rows: 1

   * - Corner
     - Longest clock-to-output, functional ports
     - Longest clock-to-output, scan
     - ``clk`` insertion, rising edge
     - ``ring_clk`` insertion, rising edge
   * - SS
     - 475.6 ps (``pool_data[5]``)
     - 645.2 ps (``scan_out[11]``)
     - 221.1 to 255.0 ps
     - 179.0 to 212.5 ps
   * - TT
     - 333.4 ps (``pool_valid``)
     - 455.8 ps (``scan_out[11]``)
     - 164.0 to 189.1 ps
     - 137.2 to 159.7 ps
   * - FF
     - 254.1 ps (``pool_valid``)
     - 346.4 ps (``scan_out[11]``)
     - 130.2 to 153.2 ps
     - 112.0 to 129.4 ps

Clock-to-output is counted from the clock pin and includes the insertion. The models come from the views' own extraction and carry no driving cell, so they do not match the sign-off's clock arrivals exactly. The same run's timing sessions found +16.5 ps of setup slack at SS and +15.0 ps of hold slack at FF in the functional mode, against +21.2 ps and +14.2 ps in the sign-off. Its IR excerpt was refused, because the rebuilt GDS differs from the one that the sign-off read in the write dates of its records only. The IR figures above come from the sign-off report itself.

Timing through the SRAM macros rests on a typical-only macro view with a 10% derate, so the Liberty models are estimates on those paths.

Change order
------------

The change order is the ECO level of the block. It is described here so that the top and the host can plan for it, and everything else in these notes describes the frozen block.

- Register 0x0C becomes ``SALT``, bits 9:0, reset value 0.
- The salt is XORed into the 10-bit bucket index in every hash unit, the refill unit's included.
- A salt update is taken like a table change. The window empties and the hash clear runs, and the hash units load the salt only during that clear, so no key is stranded under the old hash.
- With ``SALT`` at 0 the block gives exactly the results of the frozen block.

The change is made on the frozen routed database, and its new cells take the places of spare cells. The outline, pins and macro placement do not change, so the top's floorplan stays valid. The change order was signed off in the same release run (SIGNOFF PASS): setup +16.0 ps at SS, hold +13.5 ps at FF, IR drop 1.88%, no start cell moved. The record "Salt change order on the frozen layout" gives the instances changed and the timing before and after. The hand-off views of the change order use the same pin map, and its clock arrival at the port registers is within 0.1 ps of the frozen block's mean.

The change order's views time its setup at SS at +9.8 ps, against +16.0 ps in its sign-off, on the same layout with the same constraints, derates and uncertainty. The difference comes from the parasitics. The views use the layout tool's own extraction, which has no via resistance and about 8% more wire capacitance than the sign-off's (88.0 against 81.6 pF in all), and with it the mean ``clk`` arrival at SS is 256.6 ps instead of 263.1 ps. The worst endpoint is ``u_probe.g_lane[2].u_lane.issue[7]`` in both, on a path through one of the change order's new XOR gates. With the views' parasitics the data path from ``current[25]`` is 5.6 ps slower, and that path (+17.5 ps in the sign-off) becomes the worst in place of the one from ``walk_yz_term[2]``. Its launch clock leaves the capture clock's branch earlier, so it gets 11.8 ps of reconvergence credit where the sign-off's worst path gets 29.3 ps. The sign-off's timer on the views' parasitics gives +11.0 ps, and the layout tool's own timer gives 1.2 ps less on the same path. Hold differs as well (+15.2 against +13.5 ps at FF). The sign-off's worst hold path starts at ``axi_rdata[43]``, and the views give it +15.9 ps.

The sign-off figures are the block's margins, and the hold slack at the AXI inputs is the sign-off's +13.5 ps. The views are for the top's own timing, which will see the block's worst internal setup path at about +9.8 ps. That figure comes from the views' extraction and is not a miss of the released block.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade (sign-off level ``rpe_1g2``) has the change order's function, salt included, at an 833 ps core clock, for an SoC with LPDDR5X-9600 memory. It has the change order's die, keep-out, pins and pin order, so it drops into the same place in the SoC floorplan. Its cells are placed anew, so its netlist, parasitics and hand-off views are its own. The figures below come from the sign-off of run C (commit e691026, run record "Speed grade 1.2 GHz"). The release 1.1 run (commit 154646c) rebuilt that layout byte for byte and gave the same figures.

.. list-table:: What differs from release 1.0
   :header-rows: 1

   * - Figure
     - Change order (1.0)
     - Speed grade
   * - ``clk`` period
     - 937 ps
     - 833 ps
   * - Setup at SS, hold at FF
     - +16.0 ps, +13.5 ps
     - +13.5 ps, +9.1 ps
   * - Mean ``clk`` insertion delay at the port registers, SS, TT, FF
     - 263.1, 195.6, 157.2 ps
     - 254.8, 190.3, 153.7 ps
   * - Port register skew (sign-off bound)
     - 10.9 ps (46.9 ps)
     - 15.6 ps (41.7 ps)
   * - Register skew, ``clk``
     - 22.3 ps
     - 33.2 ps
   * - Mean ``ring_clk`` insertion delay, SS
     - 227.0 ps
     - 228.9 ps
   * - Power at TT, of it macros and leakage
     - 48.4 mW, 31.2 mW, 2.62 mW
     - 53.5 mW, 34.8 mW, 2.64 mW
   * - Static IR drop, VDD and VSS
     - 1.88%, 1.67%
     - 1.97%, 1.75%
   * - SLVT share of the cells
     - 5.5%
     - 7.8%
   * - Cells, synthesized and placed
     - 40,061, 53,889
     - 41,223, 49,189 (2,276 hold buffers)

The port budgets outside the block are those of 1.0 in ps, so the block's share of each port path is 104 ps shorter. The crossings and the reset inputs are bounded by 833 ps, and the scan ports in the functional mode take a third of the period (278 ps).

.. list-table:: Worst port slacks of the grade, functional mode, setup at SS and hold at FF
   :header-rows: 1

   * - Interface
     - Budget outside
     - Setup slack, inputs and outputs
     - Hold slack, inputs and outputs
   * - Proposal in
     - 375 ps
     - +164.2 ps, +195.5 ps
     - +21.8 ps, +91.1 ps
   * - Pooled out
     - 420 ps
     - +64.4 ps (``pool_ready``), +99.1 ps
     - +48.1 ps, +50.1 ps
   * - AXI read master
     - 515 ps
     - +13.5 ps, +105.1 ps
     - +9.1 ps, +45.6 ps
   * - Register ring
     - 4 ns of ``ring_clk``
     - +5,538.4 ps, +5,564.2 ps
     - +36.4 ps, +77.6 ps
   * - Scan, functional mode
     - 278 ps (4 ns of ``ring_clk`` on chain 15)
     - +135.8 ps, +160.6 ps
     - +19.4 ps, +85.8 ps

The AXI read data inputs hold both the worst setup slack (into the beat registers) and the worst hold slack of the grade, so the NoC side of the AXI port has the least room of any interface. The resets keep at least +732.4 ps of their 833 ps bound at SS.

The IR figures rest on the same bump map as 1.0. The worst VDD drop is at accumulator bank 4, (231.818, 156.528) um, and the worst VSS drop at a clock leaf buffer at (213.084, 139.320) um. The macros keep their energy per access and leakage, so their power rises with the clock, to 34.8 mW at the workload's activity.

``make views LEVEL=1g2`` writes the grade's LEF, Liberty models, SPEF, netlist, GDS and constraints (``rpe_1g2_func.sdc`` and ``rpe_1g2_shift.sdc``). As with 1.0, the views time on their own extraction and give setup +18.7 ps at SS and hold +12.1 ps at FF. The sign-off figures above are the block's margins.

Overflow report
---------------

The overflow report (sign-off level ``rpe_1g2_ovf``) is the 1.2 GHz grade with one more ring register, ``OVERFLOW_LAST`` (0x16), which names the last proposal that overflowed the window. The host can then send that proposal again and keep the rest of the frame, where the older levels make it discard the whole frame. The change is made in metal on the grade's routed layout of release 1.1, so the die, pins, cells and clock tree are the grade's and its port budgets and constraints apply unchanged. The register and its timing are defined in the interface specification (Overflow report). The layout figures below come from run A.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - At ``rpe_1g2_ovf``
   * - 0x11
     - ``PROPOSALS``
     - proposals retired since ``rst_n``, modulo 2^16, wrapping from 65,535 to 0
   * - 0x16
     - ``OVERFLOW_LAST``
     - number of the last proposal that started on overflow, 0 while ``OVERFLOWS`` is 0

A proposal's number is the count of proposals retired before it since ``rst_n``, modulo 2^16, so the first proposal after ``rst_n`` is number 0. ``RESTART``, ``UPDATE`` and ``ring_rst_n`` leave ``OVERFLOW_LAST`` as it is. ``OVERFLOWS``, ``DROPS``, ``AXI_ERRORS`` and ``BAD_KEYS`` still saturate at 65,535, and once ``OVERFLOWS`` has saturated neither register moves until ``rst_n``.

The wrap of ``PROPOSALS`` changes a released register. A host that takes rates from it must subtract modulo 2^16. A whole turn of the count takes at least 11.8 ms at 833 ps, so a host that reads it more often than that sees every wrap.

Finding the overflowed proposal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring carries one register per frame, so ``OVERFLOWS`` and ``OVERFLOW_LAST`` are read from different status snapshots and need not belong to the same overflow. The host takes a consistent pair as follows:

1. Read ``OVERFLOWS``, then ``OVERFLOW_LAST``, then ``OVERFLOWS`` again.
2. Accept the pair when both reads of ``OVERFLOWS`` agree. Otherwise repeat the three reads.

An accepted pair always belongs to one overflow, as long as ``rst_n`` is not asserted between the reads. The host reads it at the end of a frame, once ``PROPOSALS`` shows every proposal of the frame retired. The counters travel in one snapshot, so ``OVERFLOWS`` then includes every overflow of the frame.

The host keeps its own count of the proposals it has sent since ``rst_n``, resends included. The proposal that overflowed is the one that had ``OVERFLOW_LAST`` proposals before it in that count, modulo 2^16. What the host does next depends on how far ``OVERFLOWS`` rose since the previous accepted pair:

.. list-table::
   :header-rows: 1

   * - Rise of ``OVERFLOWS``
     - Host action
   * - 0
     - none, no proposal overflowed
   * - 1
     - send the named proposal again (below)
   * - 2 or more
     - discard the frame, or the proposals sent since the previous accepted pair, as at the older levels

Only the last overflow is named, so a rise of two or more cannot be repaired proposal by proposal. A host that expects dense frames can read a pair more often within the frame to narrow what it discards.

Sending the proposal again
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window rule is unchanged at this level, so the proposal overflows again if it is sent on the same table. It cannot be sent again within the frame either, because proposals must arrive in non-decreasing order of ``lo`` and its ``lo`` lies behind those already sent.

The host therefore lets the frame finish and keeps the pooled words of every other proposal. It then sends the overflowed proposal alone, as a small frame on a table of its own that holds only the voxels inside the proposal's per-axis ranges (see Window overflow). The new table is loaded by an update with ``RESTART``, which empties the window and reruns the hash clear. The resend's pooled words replace those of the overflowed proposal. If that table still holds more than 1,024 voxels, the resend overflows as well and the proposal's results must be discarded.

No testbench run covers a resend. The ``overlap`` run loads a second table that overflows on purpose, checks the number in ``OVERFLOW_LAST``, and reads a pair under the rule above while an overflow lands between the reads.

Layout
~~~~~~

Run A took 132 of the grade's 286 spare cells and wired them up in metal. No cell was added, removed, resized or moved, and the sign-off's frozen check found no change in the base layers or the clock tree and the grade's pins, pin order and outline. 241 nets got new pins, and the router rerouted 250 nets in all.

.. list-table:: Masks of ``rpe_1g2_ovf`` against ``rpe_1g2``
   :header-rows: 1

   * - Layers
     - Change
   * - Base layers (cells and fill), V0
     - unchanged
   * - M1 to M7, V1 to V6
     - new and rerouted wires and vias
   * - V7, M8, V8, M9
     - unchanged

The 17 new flip-flops (16 register bits and a parity bit) are on ``ring_clk`` and are spliced into scan chain 15, which grows from 678 to 695 flip-flops. The other chains are unchanged. The test program must take chain 15's order from this level's netlist.

Every new path runs on ``ring_clk`` except the wrap of ``PROPOSALS``, which adds a gate to bit 15 of the counter on ``clk``.

.. list-table:: Worst new paths of run A
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup at SS
     - +206 ps
     - into bit 15 of ``PROPOSALS`` (``clk``)
   * - Hold at FF
     - +27.0 ps
     - a scan link into a new flip-flop

``make views LEVEL=ovf`` builds the level's views from its final layout into ``build/views/ovf``, with the grade's constraint files, one corner a session. In the release 1.2 checkout both ``make views LEVEL=1g2`` and ``make views LEVEL=ovf`` passed their LEF and Liberty checks, and ``make views-compare`` (``scripts/views_compare.py``) compared the two:

.. list-table:: Views of ``rpe_1g2_ovf`` against ``rpe_1g2`` (release 1.2 checkout)
   :header-rows: 1

   * - View
     - Difference
   * - LEF abstract
     - none, byte for byte: the top's abstract and pin map stay valid
   * - Liberty models (SS, TT, FF)
     - the same 755 pins and 3,020 arcs; every value moves a little with the rerouted nets. Clock-to-output rises by up to 13.5 ps at SS, on ``scan_out[15]``, whose chain ends on ``u_ring.byte_in[5]``, a ring register that gains a spare AND2 load for the address decode; input setup and hold constraints move by under 1 ps; the capacitance of ``ring_dout[0]`` to ``[3]`` and ``[5]`` rises by up to 0.26 fF; the ``ring_clk`` minimum period rises from 931 to 1,045 ps at SS with the new ring paths, against the 10 ns period
   * - Netlist, GDS, SPEF
     - differ, since spares are rewired and nets rerouted
   * - Timing models' SDC
     - the input and output delays name a different reference register (``u_agg.g_lane[5].u_lane.result[1]`` in place of the grade's ``result[8]``), picked by the grade's constraints from the clock arrivals; the mode SDCs themselves are the grade's files
   * - Own timing of the views
     - setup +18.7 ps at SS and hold +13.7 ps at FF in the functional mode (grade: +18.7 and +12.1 ps), setup +525.8 ps in the shift mode (grade: +526.5 ps)

A top that has integrated ``rpe_1g2`` keeps its floorplan and abstract, and takes the new Liberty models, netlist, GDS and SPEF.

Power recovery level
--------------------

The power recovery level (sign-off level ``rpe_lp``) has release 1.2's function at 937 ps: the change order's salt and the overflow report's ``OVERFLOW_LAST`` and wrapping ``PROPOSALS``, as the interface specification gives them for the overflow report. It has release 1.0's die, keep-out, pins, pin order and bump map, so it drops into the change order's place in the SoC floorplan and takes its port budgets and constraints at 937 ps. Its cells are placed anew, and an RTL change in the aggregator gates registers that loaded data nothing read. The ports see the same pooled words in the same cycles as release 1.2's RTL in every testbench run. The figures below come from the whole sign-off of run 5 (run record "Power recovery").

.. list-table:: What differs from release 1.0
   :header-rows: 1

   * - Figure
     - Change order (1.0)
     - Power recovery level
   * - Standard-cell power at TT for the workload's work
     - 17.16 mW
     - 14.17 mW
   * - of it clock tree, clock gates, flip-flops, hold buffers, logic
     - 3.83, 0.09, 6.88, 1.17, 5.19 mW
     - 2.61, 0.08, 5.82, 0.39, 5.28 mW
   * - Power at TT, of it macros and leakage
     - 48.4 mW, 31.2 mW, 2.62 mW
     - 45.4 mW, 31.2 mW, 2.63 mW
   * - Setup at SS, hold at FF
     - +16.0 ps, +13.5 ps
     - +64.7 ps, +5.1 ps
   * - Mean ``clk`` insertion delay at the port registers, SS, TT, FF
     - 263.1, 195.6, 157.2 ps
     - 255.1, 185.5, 146.3 ps
   * - Port register skew (sign-off bound)
     - 10.9 ps (46.9 ps)
     - 17.2 ps (46.9 ps)
   * - Register skew (sign-off figure)
     - 23.9 ps
     - 31.9 ps
   * - Largest clock pin slew at TT
     - 26.7 ps
     - 42.4 ps
   * - Mean ``ring_clk`` insertion delay, SS
     - 227.0 ps
     - 215.4 ps
   * - Static IR drop, VDD and VSS
     - 1.88%, 1.67%
     - 1.75%, 1.62%
   * - SLVT share of the cells
     - 5.5%
     - 8.0%
   * - Cells, synthesized and placed
     - 40,061, 53,889
     - 40,081, 48,475 (2,819 hold buffers)

The clock tree is sized by load from 4x to 12x buffers, so its edges at the registers are slower (42.4 ps at TT against 26.7 ps) and the register skew is larger. The port budgets follow the tree's mean arrival, and the port registers stay within 17.2 ps of it. The hold slack of +5.1 ps at FF is the smallest of the levels, from the 12 ps hold margins of the level's repair (plan, Power recovery). The macros keep their views and their stated power, 31.2 mW at the workload's activity.

The level has 334 spare cells, 48 more than the grade: a core-clock group of 18 flip-flops, two clock gates and 28 gates beside the refill unit's counters, for a later change that needs a snapshot of a counter (plan, Power recovery, Spare cells).

``make views LEVEL=lp`` writes the level's LEF, Liberty models, SPEF, netlist, GDS and constraints (``rpe_lp_func.sdc`` and ``rpe_lp_shift.sdc``). The views time on their own extraction and give setup +55.5 ps at SS and hold +3.8 ps at FF, so a top that reads them has less hold in hand at this level than at the others.

Area recovery level
-------------------

The area recovery level (sign-off level ``rpe_ar``) is the power recovery level's function and netlist, byte for byte, laid out anew in a smaller outline for the SoC's next floorplan. Its ports, port budgets, constraints (``rpe_lp_func.sdc`` and ``rpe_lp_shift.sdc``), testbench behaviour and registers are ``rpe_lp``'s. The figures below come from its whole sign-off in the run record "Area recovery at 937 ps" (final run).

The die is 207.360 x 172.800 um (35,832 um2, 1.2:1), 25% below release 1.0's, with the origin at the south-west corner and the core 3.456 um in from the east and west edges and 2.160 um from the north and south edges. The four hash banks stand in a column along the west edge, the eight feature banks in a tier along the south edge east of it, and the eight accumulator banks in the north-east corner. The keep-out for the SoC's monitor is 24 x 24 um centred at (82.944, 103.680) um, 40% of the width and 60% of the height, with a 2 um halo. It holds no cells, rows or M1 to M4 wires.

.. list-table:: Pins of the area recovery level, from its final DEF
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Layer
     - Span along the edge
   * - ``prop_*``
     - west
     - 130
     - M4
     - y = 72.684 to 131.724 um
   * - ``pool_*``
     - east
     - 259
     - M4
     - y = 103.884 to 140.076 um
   * - ``axi_*`` and ``clk``
     - north
     - 312
     - M5
     - x = 54.348 to 138.828 um, ``clk`` at x = 106.956 um
   * - ``ring_*``, ``scan_*``, ``rst_n``, ``ring_clk``
     - south
     - 54
     - M5
     - x = 3.468 to 24.972 um

Each edge holds release 1.3's pins in release 1.3's order and spacing, moved along the edge as one group, so a top that connects to release 1.3 by order and bus keeps its wiring order. The proposal pins face the hash column, and their wires cross it on M6. The south pins lie under the south hash pair, and their wires cross it on M5. The supply pins are the M9 straps, and the bump map by the package's rule on this outline gives 12 VDD and 12 VSS bumps (``signoff/rpe_ar_bumps.toml``).

.. list-table:: What differs from the power recovery level
   :header-rows: 1

   * - Figure
     - Power recovery level
     - Area recovery level
   * - Die area
     - 47,785 um2
     - 35,832 um2
   * - Setup at SS, hold at FF
     - +64.7 ps, +5.1 ps
     - +34.5 ps, +8.2 ps
   * - Mean ``clk`` insertion delay at the port registers, SS, TT, FF
     - 255.1, 185.5, 146.3 ps
     - 289.2, 205.3, 158.1 ps
   * - Port register skew (sign-off bound)
     - 17.2 ps (46.9 ps)
     - 10.3 ps (46.9 ps)
   * - Register skew (sign-off figure)
     - 31.9 ps
     - 20.4 ps
   * - Mean ``ring_clk`` insertion delay, SS
     - 215.4 ps
     - 406.9 ps
   * - Static IR drop, VDD and VSS
     - 1.75%, 1.62%
     - 1.40%, 2.13%
   * - Standard-cell power at TT for the workload's work
     - 14.17 mW
     - 13.72 mW
   * - Power at TT, of it macros
     - 45.4 mW, 31.2 mW
     - 45.0 mW, 31.3 mW
   * - SLVT share of the cells
     - 8.0%
     - 3.8%
   * - Cells placed, hold buffers
     - 48,475, 2,819
     - 46,540, 1,770

The port budgets count from the mean clock arrival at the registers, which is 34 ps later at SS than at the power recovery level, because the tree of this level bounds its skew to meet the plan's 30 ps target and delays the early branches to do so. A top that balances its clock to this level must take the later insertion delays above, and the ring clock's 407 ps at SS. The drop on VSS is the larger here, because the narrower die has fewer bumps. The spare cells are the power recovery level's 334 in the same groups, placed beside their units in the new floorplan.

``make views LEVEL=ar`` writes the level's LEF, Liberty models, SPEF, netlist, GDS and constraints (``rpe_lp_func.sdc`` and ``rpe_lp_shift.sdc``) from its final layout and the last whole sign-off run of it. Built from the final run (``VIEWS_RUN=build/signoff/rpe_ar_record``), the views passed their LEF and Liberty checks and time on their own extraction at setup +27.2 ps at SS and hold +6.3 ps at FF.

Release 1.5
-----------

Release 1.5 lays every level out anew with the status transfer of the interface specification (Resets, Overflow report), in which the ring side leads the handshake and the ring reads ``STATUS`` bit 0 and every counter as 0 while ``rst_n`` is held. Ports, port budgets, registers, spare cell groups and scan ports are release 1.4's, and so are the commands of the constraint files, whose comments alone changed. Every level keeps its die and pins. The frozen block, the change order, the grade, the overflow report and the power recovery level have release 1.0's die and pins from ``grade/floorplan.def``, whose 755 signal pins the frozen block's final DEF holds at the same places and layers, and the area recovery level keeps the die and pins of its section above. Its final DEF holds the pins of that section's table, edge for edge and span for span. The change order is again an ECO on the frozen block's layout (306 cells added and 117 removed, 98 of the new cells taken from spares, 0 start cells moved or resized), and the overflow report again a metal-only change on the grade's (132 spare cells taken and 249 nets rerouted, with no cell added, removed, resized or moved).

Every cell stands in a new place, so the figures of the sections above hold for the layouts that they name and not for release 1.5's. The table gives release 1.5's, from the release 1.5 run (``make signoff`` from a clean checkout of commit 3281353).

.. list-table:: Figures of the release 1.5 run
   :header-rows: 1

   * - Figure
     - ``rpe``
     - ``rpe_eco``
     - ``rpe_1g2``
     - ``rpe_1g2_ovf``
     - ``rpe_lp``
     - ``rpe_ar``
   * - Setup at SS, hold at FF
     - +33.2 ps, +11.9 ps
     - +12.7 ps, +12.2 ps
     - +15.8 ps, +15.0 ps
     - +15.8 ps, +10.0 ps
     - +23.5 ps, +9.4 ps
     - +24.5 ps, +5.0 ps
   * - Mean ``clk`` insertion delay at the port registers, SS, TT, FF
     - 266.1, 197.6, 158.6 ps
     - 266.4, 197.8, 158.8 ps
     - 262.7, 197.3, 159.9 ps
     - 262.7, 197.3, 160.0 ps
     - 266.0, 192.9, 150.9 ps
     - 300.4, 212.6, 163.3 ps
   * - Port register skew (sign-off bound)
     - 15.0 ps (46.9 ps)
     - 15.1 ps (46.9 ps)
     - 12.6 ps (41.6 ps)
     - 12.6 ps (41.6 ps)
     - 16.2 ps (46.9 ps)
     - 5.6 ps (46.9 ps)
   * - Register skew (sign-off figure)
     - 30.7 ps
     - 30.6 ps
     - 31.5 ps
     - 31.6 ps
     - 36.1 ps
     - 17.4 ps
   * - Mean ``ring_clk`` insertion delay, SS
     - 223.7 ps
     - 224.2 ps
     - 231.3 ps
     - 231.7 ps
     - 223.2 ps
     - 311.1 ps
   * - Static IR drop, VDD and VSS
     - 1.80%, 1.63%
     - 1.80%, 1.63%
     - 1.98%, 1.78%
     - 1.98%, 1.78%
     - 1.73%, 1.55%
     - 1.43%, 2.27%
   * - Power at TT, of it macros
     - 48.1 mW, 31.2 mW
     - 48.1 mW, 31.2 mW
     - 53.5 mW, 34.8 mW
     - 53.5 mW, 34.8 mW
     - 45.2 mW, 31.2 mW
     - 45.3 mW, 31.3 mW
   * - Standard-cell power at TT for the workload's work
     - 16.86 mW
     - 16.84 mW
     - 18.74 mW
     - 18.75 mW
     - 14.05 mW
     - 14.08 mW
   * - Cells placed, hold buffers
     - 53,758, 7,963
     - 53,947, 8,050
     - 49,338, 2,462
     - 49,338, 2,462
     - 47,084, 1,672
     - 46,372, 1,618
   * - ``scan_en`` window, least setup at SS (``clk``, ``ring_clk``)
     - 6,978.2, 6,896.4 ps
     - 6,919.7, 6,831.4 ps
     - 7,026.3, 6,609.8 ps
     - 7,026.4, 6,606.3 ps
     - 6,968.9, 6,982.9 ps
     - 6,981.3, 6,833.3 ps
   * - ``scan_en`` window, least hold at FF (``clk``, ``ring_clk``)
     - 45.0, 65.2 ps
     - 34.4, 67.0 ps
     - 36.8, 49.4 ps
     - 37.5, 49.4 ps
     - 39.0, 76.0 ps
     - 60.0, 83.9 ps

A top that balances its clock to one of these levels must take the insertion delays of this table. The register skew is over the plan's 30 ps target at every level but the area recovery level, whose mean arrival at the port registers is 0.4 ps over the plan's 300 ps. Setup and hold are met at every level. The ``scan_en`` rows give the least slack of ``make scan-en-window`` over the scan enables of the flip-flops and the test enables of the clock gates, with ``scan_en`` changing between the mean clock arrival and 2.5 ns after it on each clock (Scan).

``make views`` built the views of the six levels in the release run's checkout after the run, from its final layouts and its sign-off runs, in 32 to 40 s a level. Every LEF and Liberty check passed and every IR excerpt was taken, since the GDS and DEF were those that the sign-off had read. On their own extraction, without driving cells, the views time as follows in the functional mode.

.. list-table:: Timing of the release 1.5 views (``make views``)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``rpe``
     - +24.1 ps
     - +11.9 ps
   * - ``rpe_eco``
     - +10.1 ps
     - +12.2 ps
   * - ``rpe_1g2``
     - +12.8 ps
     - +15.9 ps
   * - ``rpe_1g2_ovf``
     - +12.8 ps
     - +15.8 ps
   * - ``rpe_lp``
     - +22.8 ps
     - +10.4 ps
   * - ``rpe_ar``
     - +19.9 ps
     - +3.4 ps

The area recovery level's views hold +3.4 ps at FF, against +5.0 ps in the sign-off, so a top that closes hold against these models has that much less margin on the level's inputs.
