Design plan
===========

Taurage-RPE pools lidar voxel features over 3D proposals. Each proposal is divided into a 6x6x6 grid of points. For every point we look up the occupied voxels of its 3x3x3 neighbourhood in a hash table, read their feature rows from a window of 1,024 voxels, and reduce at most 16 rows by max or by distance-weighted sum into one 256-bit word. The block is flat, in ASAP7, at 1.067 GHz (``clk``, 937 ps), with 20 SRAM macros. The requirements estimated about 50,000 cells. Synthesis gives 39,792 at ``AGG_LANES`` = 32, the top of its range, and about 55,000 are placed once scan, buffers and hold repair are added (see Units).

What is seen at the ports and registers is fixed by the interface specification, and this plan does not repeat it. From Sun et al., "Energy-Efficient FPGA Implementation of 3D K-Nearest Neighbor Search for LIDAR Localization and Mapping in Intelligent Vehicles", we take the linear voxel index (Eq. (4), Section III), the 3x3x3 search bound and the per-voxel cap (Section IV), and the ordering by index that lets one buffer serve many queries (Sections III and IV).

Data flow
---------

Proposals enter on the west edge and pooled points leave on the east edge. The voxel table comes in over the AXI port on the north edge.

- The grid generator computes the sine and cosine of the yaw, rotates the grid offsets and sends 216 points per proposal.
- The quantizer gives every point its voxel, its fractions, the in-grid flags of its neighbours and the linear index of its own voxel. It also computes the proposal's index range ``[lo, hi]`` and holds the proposal until the refill unit starts it.
- The probe unit walks the 27 neighbours of each point through the four hash banks and sends every hit (window slot and weight index) to the feature store.
- The feature store reads the hit's row from the window and passes it to the aggregator.
- The aggregator reduces up to 16 rows per point in the accumulator banks and retires points in order to the packer, which requantizes them onto ``pool_data``.
- The refill unit reads the table, writes feature rows into the window, and inserts and evicts keys in the hash banks.
- The ring node keeps configuration and status on ``ring_clk``, and the configuration synchronizer carries them across to ``clk``.

Units
-----

Every module is in a file of its own. SRAMs, clock gates and synchronizers sit behind the wrappers ``rpe_sram_256x128``, ``rpe_rf_64x64``, ``rpe_clock_gate`` and ``rpe_sync``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
     - Cells (estimate)
   * - ``u_ring``
     - ``rpe_ring``
     - ring node, configuration and status registers, on ``ring_clk``
     - 2,000
   * - ``u_cfg``
     - ``rpe_cfg_sync``
     - configuration into ``clk``, status back
     - 1,000
   * - ``u_grid``
     - ``rpe_grid_gen``
     - sine and cosine of the yaw, rotated offsets, 216 points per proposal
     - 6,000
   * - ``u_quant``
     - ``rpe_quantizer``
     - voxel coordinates, fractions, linear base index, index range
     - 3,000
   * - ``u_probe``
     - ``rpe_probe``
     - four lanes, lane-to-bank arbiter, hash units, four hash banks
     - 8,000
   * - ``u_refill``
     - ``rpe_refill``
     - AXI reads, window slots, hash insert and evict, hash clear
     - 5,000
   * - ``u_feat``
     - ``rpe_feature_store``
     - eight feature banks, row arbiter, crossbar
     - 3,000
   * - ``u_agg``
     - ``rpe_aggregator``
     - ``AGG_LANES`` channel lanes, tag table, eight accumulator banks, retirement
     - 20,000
   * - ``u_pack``
     - ``rpe_packer``
     - requantized row to ``pool_*`` in point order
     - 1,500

The estimates add up to 49,500 cells. ``AGG_LANES`` in ``rpe_pkg`` is planned at 32 and may be 16. We count cells at the first synthesis and keep the setting that comes nearest 50,000.

The measured size replaces the estimate. Synthesis of the frozen RTL gives 39,792 cells at 32 lanes (sign-off run B of the first full pass, repeated by ``make signoff`` at commit 06be775), and the routed block of that run holds 54,720 cells with scan, repair and hold buffers, but without fill. The shortfall against 50,000 lies in the grid generator, quantizer and feature store, which came out smaller than estimated. We neither pad the design nor cut its function to reach the estimate.

Probe pipeline
--------------

Points are numbered over all proposals, in proposal order and then grid order. Point ``p`` has the tag ``p mod 64`` and goes to lane ``p mod 4``, which walks its 27 neighbours in ascending neighbour number. A neighbour outside the grid is a miss and is never probed, because Eq. (4) would alias it onto a real voxel. A probe hashes the neighbour's index to a 10-bit bucket (``bucket[1:0]`` is the bank, ``bucket[9:2]`` the address) and follows the chain through at most four consecutive buckets. It ends as a miss at the home bucket when nothing matches and the home bucket's displaced count is zero.

A first-bucket hit takes at most six cycles from the probe's start to the aggregator input. Both SRAM reads fall within the six cycles, so the crossbar gets no extra stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bucket computed, bank granted, hash bank address registered
   * - 1
     - hash bank read
   * - 2
     - both slots compared, window slot and weight index registered
   * - 3
     - one hit of the four lanes granted, feature bank pair address registered
   * - 4
     - feature bank pair read (256 bits)
   * - 5
     - crossbar selects the pair, row registered
   * - 6
     - aggregator input

Lane result windows and the cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane starts one probe a cycle while its bank is granted, but a compare only returns two cycles later. Each lane therefore keeps an in-order result window of about four entries.

- Results leave the window in ascending neighbour number.
- A probe that continues to the next bucket of its chain squashes the younger probes of its point, and they are replayed behind it.
- The cap counts hits as they leave the window. A lane therefore keeps exactly the first 16 occupied neighbours, whatever the bank grants and the refill traffic.
- The 16th hit, or a hit on neighbour 26, carries the last-row flag. Any other point is closed by an end token after its last probe, which takes no feature read and no accumulator port.

Rows of one point reach the aggregator in ascending neighbour number. Rows of points on different lanes interleave.

Aggregator loop and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aggregator takes one row a cycle at 32 lanes and one row in two cycles at 16. A row carries its tag, weight index and operation. A channel lane multiplies the INT8 feature by the weight, or passes it on for max. The accumulator read returns a cycle later, and the sum or maximum is saturated to 16 bits, written back, and forwarded when the next row has the same tag. This accumulate, saturate and forward loop must close in one cycle, and it is the aggregator's main timing risk.

The first row of a point writes without reading, which leaves one read slot per point for retirement. Points retire in number order through the 64-entry tag window, so the lanes never run more than 64 points ahead of retirement. A point retires no earlier than two cycles after its last row, or takes the forwarded write-back, because the 1R1W accumulator returns the old data when one address is read and written in the same cycle. A point with no rows retires as zeros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Hash banks
     - ``fakeram_256x128`` (1RW)
     - 4
     - 1,024 buckets of two slots (valid, key, window slot), with the displaced count and one back reference per word
   * - Feature banks
     - ``fakeram_256x128`` (1RW)
     - 8
     - 1,024 rows of 32 INT8 channels, as four bank pairs
   * - Accumulator banks
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - 64 points of 32 channels at 16 bits, bank ``b`` holding channels ``4b`` to ``4b+3``

The bucket word and the placement of rows in bank pairs are given in the interface specification (Window and Hash table). Read data appear one cycle after the address. The kit's register file model has the wrong ports and its SRAM model ORs each write into the stored word, so the project keeps its own behavioural model of each macro for simulation. The kit gives these macros a typical view only. Their timing carries a 10% derate, and every figure that rests on them is an estimate.

Window and refill
-----------------

The voxel table in memory is sorted by linear index, and proposals arrive sorted by ``lo``. Voxel ``v`` of the table goes to window slot ``v mod 1024``, so the window fills and frees in table order.

- The refill unit reads one key beat and one feature burst per group of eight voxels. It writes each row into its slot and inserts the key into the first empty slot of its chain.
- A key stored past its home bucket raises the home bucket's displaced count. Bucket word ``i`` also keeps the back reference of window slot ``i``, which tells the eviction where the oldest voxel's key lives.
- An eviction clears the hash slot back to empty and lowers the count. Keys never move, so lanes probe while the refill unit works, and misses stay short after any number of window turnovers.
- A proposal starts once every voxel up to its ``hi`` has been inserted or dropped, or the table is exhausted. The oldest voxel is evicted only when its key lies below every range still in use.
- When the window is full and nothing can be evicted, only the oldest proposal, with nothing in flight, starts with what is present. A full chain makes its insert wait, and the voxel is dropped only when waiting cannot help.
- An update first lets the accepted proposals leave and discards the outstanding reads. If it changes the table, it then empties the window and clears the hash banks in 256 cycles.

The exact rules, with the counters that record overflows, drops, bad keys and AXI errors, are in the interface specification (Window rules and Updates).

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. Frames are addressed by hop count, so a node needs no ID strap. The frame format and the registers are in the interface specification (Register ring). Address 0x0C is reserved for the hash salt of the change order.

Configuration crosses into ``clk`` from a transfer register on the ring side. The transfer register is loaded at an update request and is not cleared by ``ring_rst_n``. A toggle request and acknowledge over ``rpe_sync`` synchronizers carries it, and the core captures the data only when the synchronized request says so. The core takes an update only when it is idle. Status comes back in a four-phase handshake that the ring side leads: the ring asks, the core loads a snapshot and holds it, and the ring captures it and asks again once the core's answer has fallen. Neither reset cuts it, and the status reaches the ring within 64 ``ring_clk`` cycles.

Clocks and resets
-----------------

The design has two clock domains, ``clk`` at 937 ps and ``ring_clk`` at 10 ns, asynchronous to each other. There are no divided or generated clocks. The crossings keep a maximum delay bound, each exception with a written reason, and there are no blanket false paths or clock groups.

Both resets are synchronized by two flip-flops in their own domain and act synchronously, because ASAP7 scan flops have no asynchronous reset. Only control state is reset, and wide data registers are not.

- After ``rst_n``, the refill unit clears the four hash banks in 256 cycles and the core requests a full configuration transfer from the ring registers, which ``rst_n`` does not reset. ``prop_ready`` stays low until both are done.
- After ``ring_rst_n`` alone, the ring registers return to their reset values and ``ring_dout_valid`` stays low during the reset. The core keeps its configuration, and traffic goes on.
- No port accepts a transfer while the logic behind it is in reset.

Clock gating
------------

Every register bank (a group of data registers loaded together, such as a pipeline stage's payload or a table row) sits behind an ``rpe_clock_gate``. The gate's enable is the bank's load enable and its test enable is ``scan_en``, so every gated clock runs during shift. Control flops may stay on ``clk``, and single bits are not gated. Synthesis maps each wrapper onto the kit's integrated clock gate, with ``scan_en`` on its scan enable pin.

Scan
----

Scan has 16 chains between ``scan_in[i]`` and ``scan_out[i]``.

- Chains 0 to 14 hold the ``clk`` registers, balanced by length.
- Chain 15 holds the ``ring_clk`` registers, so no chain changes clock.
- No chain ends on a synchronizer's first stage. That flop samples an asynchronous input, and at the end of a chain it would drive an unresolved value onto a scan output.

Flops are swapped for scan flops after the floorplan and the chains are stitched by location after the first global placement. In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1.

Floorplan
---------

The outline is fixed at RTL freeze. Until then every figure in this section is the plan's estimate, and the flow computes the outline from the synthesized netlist.

Outline
~~~~~~~

- Macro area is 12 x 16.72 x 84 + 8 x 8.36 x 28 = 16,853.8 + 1,872.6 = 18,726 um2.
- With about 6,000 um2 of cells at synthesis and a starting utilization of 54% of cells and macros, the core is 24,726 / 0.54 = 45,790 um2.
- At 1.6:1 the core is about 271 x 169 um, and the die about 274 x 171 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 13e1f2b, and the outline is fixed with it. From then on an RTL change needs a reason from a report, a review or a failing test.

- Synthesis gives 5,887 um2 of cells, which with the 18,726 um2 of macros is 54.2% of the core.
- The core is 269.622 x 168.480 um (45,426 um2) and the die 276.534 x 172.800 um (47,785 um2), both 1.6:1. The core's margins are 64 sites in x and eight rows in y.
- The keep-out's centre is at (110.6, 103.7) um on this die.

Macro tier
~~~~~~~~~~

Two 84 um macros stacked would take 168 of the 169 um of core height, with no room left for margins or logic. The twelve 256x128 macros therefore form a single tier, flush with the south edge of the core.

- They are placed as six facing pairs, MY then R0, with their pins toward a routing channel of about 6 um that holds no cells. A pair is 2 x 16.72 + 6 = 39.44 um wide, and the tier 236.6 um.
- The four hash banks form the west group (two pairs, 78.9 um) and the eight feature banks the east group (four pairs, 157.8 um). The two groups meet back to back.
- The eight accumulator banks are placed as four facing pairs in the north-east corner, each above the aggregator slice of its four channels.
- Macro orientation is R0 or MY only.

Keep-out
~~~~~~~~

The SoC's process and thermal monitor takes a 24 x 24 um keep-out, centred at 40% of the die width from the west edge and 60% of its height from the south. On the estimated die its centre is at (109.6, 102.6) um, so it spans x from 97.6 to 121.6 um and y from 90.6 to 114.6 um. A 2 um halo around it takes no cells. The keep-out has no rows and no M1 to M4 routing, and the rows and rails are cut there.

We put the junction of the two macro groups at the keep-out's x (109.6 um), so the tier starts at x = 30.7 um and ends at 267.4 um, 5 um inside the east edge of the core. The keep-out then sits over the backs of the two macros at the junction. With its halo it clears the nearest channel mouths (86.9 to 92.9 um and 126.3 to 132.3 um) by 2.7 um on each side, and it lies 3.6 um above the top of the tier.

Logic placement
~~~~~~~~~~~~~~~

Logic fills the band above the tier and flows from west to east.

- The proposal port, grid generator and quantizer are in the west, with the 29 um strip left of the hash group.
- The probe lanes and hash units are above the hash group's channels. This is also the change order's site.
- The refill unit is north-centre, below the AXI pins.
- The row arbiter and crossbar are above the feature group's channels. Their wires go around the keep-out on M1 to M4 and across it on M5 to M7.
- The aggregator is in the east below the accumulator banks, and the packer is at the east edge.
- The ring node and the reset synchronizers are in the south-west corner, beside their pins.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``prop_*``
     - 130
     - M4, M6
   * - East
     - ``pool_*``
     - 259
     - M4, M6
   * - North
     - ``axi_*``
     - 311
     - M5, M7
   * - South
     - ``ring_*``, ``scan_*``, clocks and resets
     - 55
     - M5, M7

The busiest edge is the east one, with 259 pins over 171 um, or one pin every 0.66 um. That is more than ten tracks apart on either layer.

Signals route on M1 to M7, and M8 and M9 carry power only. The power grid has M1 and M2 rails, straps on M5 and M6 that also run over the macros and reach their M4 power pins, sparse M7 straps that link them to M8, and top straps on M8 and M9. The supply pins of the block are on M9.

Clock tree
~~~~~~~~~~

The ``clk`` tree serves about 8,850 register clock pins, 129 integrated clock gates and 28 macro clock pins (12 on the 256x128 macros, a read and a write clock on each 64x64 macro). Almost every register sits in the band between the top of the south tier (y = 86 um) and the north edge, across the whole width from x = 4 to 271 um. In the frozen layout (final DEF of ``build/flow``) the mean position of all 9,526 register clock pins of both clocks is (118, 116) um, and that of the 8,836 ``clk`` register pins is (121, 114) um, near the middle of the band. The accumulator banks sit in the north-east corner of the band, at x = 182 to 273 um and y = 143 to 171 um, and the aggregator's 2,601 registers below them have their mean at (214, 121) um.

The first pass took ``clk`` in on the south edge at x = 17.6 um. The farthest register was then 424 um of Manhattan wire away, behind the macro tier, and the mean insertion delay was 394 ps (42% of the period) with 29 ps of skew.

- Entry. ``clk`` enters on the north edge at half the die width (x = 138.3 um). The farthest sinks, at the west and east ends of the band and on the top of the tier, then lie within 134 + 87 = 221 um. No interface changes edge, because the requirements fix edges for the ports only and ``clk`` belongs to none of them.
- Trunk. A 24x buffer just inside the pin drives the tree, and each gated branch starts from a 24x buffer behind its clock gate. The root nets of the tree and of the gated branches are routed with the builder's non-default rule (double spacing) on M4 to M7, and the other levels with the default rule.
- Buffers. Every level below the root is a 12x buffer in LVT, which at SS is faster than RVT for the same drive. The tree cells make up about 1% of the cells, so the leakage cost is small.
- Sink groups. The 20 macros stay on the register tree and are balanced with the flip-flops, and their arrivals are reported against the register mean after the tree. Gated branches are balanced against free ones by the builder. The port registers on each edge are reported as groups too, because the port budgets count from the mean arrival at the registers.
- ``ring_clk``. Its 658 registers sit with the ring node, and its pin stays on the south edge with the ring ports. At 10 ns it has no latency target.
- Wire estimate. The tree is sized on M5 wire (19 ohm/um), not on the platform's default of about 51 ohm/um.

The entry is placed by ``flow/pins.tcl``, the root and tree buffers are the builder's arguments in ``flow/backend_config.mk``, and ``flow/cts_pre.tcl`` sets the wire estimate. No trunk is placed by hand. The targets at SS are a mean insertion delay of at most 300 ps and at most 30 ps of skew. ``flow/clock_report.tcl`` writes the arrivals of each group and the stages of the latest register's clock path from the extracted final layout.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV on cells and 10% on the macros. The period is 937 ps, one eighth of the LPDDR5X-8533 transfer rate that refills the window.

Every input goes straight to a flop and every output comes from a flop. The block's share of a port path is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - Proposal input
     - 375 ps
     - 937 - 375 - 28 = 534 ps to the first flop
   * - Pooled output
     - 420 ps
     - 937 - 420 - 28 = 489 ps from the last flop
   * - AXI
     - 515 ps
     - 937 - 515 - 28 = 394 ps
   * - Ring
     - 4 ns
     - 10,000 - 4,000 - 28 = 5,972 ps

The incoming readies are the exception. ``pool_ready`` and ``axi_arready`` steer the load enables of their own port's registers through one mux level, because a ready that only reached a flop would repeat or lose a transfer. ``pool_ready`` fans out to 258 registers within 489 ps and ``axi_arready`` to 49 within 394 ps, which leaves room for a buffer tree of a few levels. The outgoing readies (``prop_ready``, ``axi_rready``) are registered, so those ports have a two-entry skid buffer.

An SRAM read takes 218 ps typical, or 240 ps with the derate. It is followed by at most one compare or one 4:1 select, and the wire out of the tier, before a register. Elsewhere we aim at about 20 gate levels per cycle.

Power and IR drop
-----------------

Static IR drop must stay within 3% per rail at the workload's activity. At the TT supply of 0.70 V that is 21 mV.

The SRAM power estimate is 2.0 mW per 256x128 macro and 0.8 mW per 64x64 macro at full rate, or 12 x 2.0 + 8 x 0.8 = 30.4 mW for the block. The kit's Liberty files charge 1.345 pJ per clock edge, which at 1.067 GHz gives 3.0 mW per 256x128 macro and 5.9 mW per 64x64 macro (two clock pins), or 83.2 mW in all. The sign-off power setting for macros can only add to the Liberty figure, not lower it.

The flow and sign-off therefore read run-time copies of the two macro Liberty files, in which only the clock energy is scaled, to 0.877 pJ per edge for the 256x128 macro and 0.157 pJ per edge for the 64x64 macro. A committed script writes these copies into the build folder. IR results rest on these figures and on typical-only macro views, so they are estimates.

SLVT cells may make up at most 35% of the cells.

Change order
------------

After sign-off, a programmable salt will be added. It comes from a new ring register and is XORed into the bucket index in every hash unit, the refill unit's included. A salt that changed while keys are stored would strand them under the old hash. A salt update is therefore taken like a table change, in which the window empties and the hash clear runs, and the hash units load the salt only during that clear.

We provide for it now.

- Ring address 0x0C is reserved and reads 0.
- The hash units sit beside the hash banks.
- Spare cells are placed near the hash units, the refill controller and the ring registers.

Spare cells
~~~~~~~~~~~

The spare cells follow from the logic that the change adds. We estimate it as follows.

.. list-table::
   :header-rows: 1

   * - Site
     - Change
     - Flip-flops
     - Gates
   * - Ring node
     - ``SALT`` register, write enable, read-back into the read multiplexer
     - 10
     - 1 clock gate, about 12
   * - Transfer register
     - 10 more bits, loaded with the others
     - 10
     - none
   * - Core configuration
     - 10 more bits, and a changed salt joins the table-change term
     - 10
     - 10 XOR2, about 4
   * - Hash salt
     - loaded only during the hash clear
     - 10
     - 1 clock gate or 10 AO22
   * - Probe lanes
     - salt XORed into each lane's home bucket
     - none
     - 4 x 10 XOR2
   * - Refill window
     - salt XORed into the insert and eviction homes
     - none
     - 2 x 10 XOR2

Each group of spares holds about 1.6 times the estimate, rounded up, as a margin for a different decomposition of the same change. ``flow/spare_cells.tcl`` places them after global placement.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed at
     - Cells
   * - ``probe0`` to ``probe3``
     - each probe lane
     - 16 XOR2, 2 NAND2, 2 NOR2, 2 INV each
   * - ``salt``
     - the probe unit
     - 16 scan flip-flops on ``clk``, 2 clock gates, 4 AO22, 4 NAND2, 4 INV
   * - ``window``
     - the refill window
     - 32 XOR2, 4 NAND2, 4 NOR2, 4 INV
   * - ``ring``
     - the ring node and transfer register
     - 32 scan flip-flops on ``ring_clk``, 2 clock gates, 16 AND2, 8 AO22, 6 NAND2, 6 NOR2, 6 INV
   * - ``config``
     - the core configuration register
     - 16 scan flip-flops on ``clk``, 16 XOR2, 6 NOR2, 6 NAND2, 4 INV

That is 286 cells, with a tie-low cell for every four of them. Every input is tied low except a flip-flop's clock, which is on the group's clock so that the flip-flops are sinks of the frozen tree and the change adds none. The spares are on no scan chain until the change takes them. Gates and ties are kept from repair by ``dont_touch``. Their outputs are unloaded and constant. The structure check passed with them and needed no allowance (closure run C).

The change is an ECO on the frozen routed database, at the same limits, with the outline, pins and macro placement unchanged. Its record gives the instances changed and the WNS before and after.

Speed grade 1.2 GHz
-------------------

The grade pairs the block with LPDDR5X-9600 memory, so the core clock is one eighth of 9,600 MT/s, 1.2 GHz (833 ps). It hardens the change order's function (the frozen RTL with the patches in ``eco/``, salt included) as a new layout in the change order's die, keep-out, pins and pin order. The two 1.0 levels stay as they are.

Budgets
~~~~~~~

The neighbours keep their budgets in ps, so the block's share of each port path shrinks by the 104 ps that the period loses. The uncertainty stays at 28 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside at 833 ps
     - At 937 ps
   * - Proposal input
     - 375 ps
     - 833 - 375 - 28 = 430 ps
     - 534 ps
   * - Pooled output
     - 420 ps
     - 833 - 420 - 28 = 385 ps
     - 489 ps
   * - AXI
     - 515 ps
     - 833 - 515 - 28 = 290 ps
     - 394 ps
   * - Ring
     - 4 ns
     - 5,972 ps
     - 5,972 ps
   * - Scan ports, functional mode
     - a third of the period, 278 ps
     - 527 ps
     - 599 ps

Crossings between ``clk`` and ``ring_clk`` and the two reset inputs are bounded by one core period, 833 ps. The grade's constraints (``constraints/rpe_1g2_func.sdc`` and ``rpe_1g2_shift.sdc``) set the period once and take these bounds and the scan budget from it.

``pool_ready`` still steers the load enables of 258 registers and the pooled output's clock gate, now within 385 ps, and ``axi_arready`` reaches 49 registers within 290 ps. An SRAM read (240 ps with the derate) followed by one compare or one 4:1 select leaves about 560 ps for the rest of the cycle, which is enough. The accumulate, saturate and forward loop into the 64x64 banks stays in one cycle, as the requirements ask (Known risks), and it is the path with the least slack at every stage of the grade.

Threshold voltage
~~~~~~~~~~~~~~~~~

The grade keeps the 1.0 plan. Synthesis maps to RVT and LVT, and the flip-flops, clock gates and hold buffers are RVT. The clock tree is LVT. The repairs after placement and after the tree may take SLVT on late paths, and the floorplan check holds SLVT to at most 35% of the cells. The trial at 833 ps (run record "Speed grade 1.2 GHz") showed that RVT and LVT logic with SLVT repair closes the period, so no class is moved to SLVT as a whole. In the final layout of run C, 71.4% of the 49,189 cells are RVT, 20.8% LVT and 7.8% SLVT (3,831 cells), against 5.5% SLVT at 1.0. The LVT share of the logic rose from 16% to 26%.

Clock tree
~~~~~~~~~~

The tree is built as at 1.0 (Clock tree above), from the same pin. Its targets at SS stay a mean insertion delay of at most 300 ps and a register skew of at most 30 ps, and the port registers must stay within the sign-off's bound of 5% of the period, 41.7 ps, of their mean. The sign-off of run C gave a mean arrival of 255 ps at the port registers and a port skew of 15.6 ps, which meet their targets. Its register skew of 33.2 ps misses the 30 ps target (21.4 ps for ``clk`` at 1.0, whose sign-off figure of 23.8 ps is the spread of ``ring_clk``, and 32.5 ps in run A with the 1.0 hooks), and setup and hold were met with it.

We traced the spread on the grade's final layout with ``make grade-skew-trace`` (``scripts/clock_skew_trace.tcl``), which reads the sign-off's extraction and gives its 33.2 ps to within 0.04 ps. The spread lies between clock gate branches. No leaf spreads its registers over more than 3.7 ps, the ungated registers span 10.5 ps, and the earliest and the latest register sit in the same ninth of the die. Behind four tree buffers, the builder drives 59 small gates, which reach their registers through one buffer, at about the same time as 43 larger gates that need two (170 and 164 ps at the gate input), so the registers of the small gates arrive 14 ps earlier on average. At 1.0, 54 of these gates sat one buffer deeper. The earliest registers sit behind five gates of 7 to 10 registers in ``u_feat``, ``u_probe`` and ``u_agg``, and the latest behind the two ``u_grid`` entry gates and the gates of probe lane 3. No path runs from those late branches to the early ones, and the paths the other way keep at least 289 ps of setup slack and 175 ps of hold slack at SS, so the 3.2 ps over the target costs no slack.

The miss is a real imbalance of the tree, but the target is the weaker part: it counts branches that share no path and does not measure the skew that timing sees. On the 174 endpoints within 50 ps of setup, launch-to-capture skew runs from -16 to +16 ps. It takes up to 16 ps from the writes into the accumulator banks (about 8 ps from the worst of them), so the statement above that those writes need no useful skew holds only in that they pass. The base layers stay as they are. A later layout of the grade should set the target on launch-to-capture skew of timed paths, and give the small gates the depth of the large ones.

.. list-table:: Arrivals of the grade's ``clk`` registers by branch, SS, sign-off extraction
   :header-rows: 1

   * - Branch
     - Gates
     - Registers
     - Min, mean, max
   * - Ungated, 6 buffers
     - none
     - 793
     - 241.5, 247.8, 252.0 ps
   * - 3 buffers, gate, 2 buffers
     - 10
     - 2,951
     - 238.9, 251.2, 258.6 ps
   * - 3 buffers, gate, 3 buffers
     - 1
     - 1,040
     - 255.9, 260.3, 264.9 ps
   * - 4 buffers, gate, 1 buffer
     - 59
     - 1,371
     - 237.2, 248.6, 261.7 ps
   * - 4 buffers, gate, 2 buffers
     - 43
     - 2,701
     - 251.4, 261.8, 270.5 ps
   * - All registers
     - 113
     - 8,856
     - 237.2, 254.8, 270.5 ps
   * - Macro clock pins
     - none
     - 28
     - 240.9, 249.6, 259.5 ps

We use no useful skew at the macro clock pins. The macros stay on the register tree, their arrivals lie within 20 ps of each other in run C, and neither the macro reads (at least +107 ps in the flow's final report) nor the writes of the accumulate loop need it.

Floorplan
~~~~~~~~~

The die (276.534 x 172.800 um), core rows, macro tier, keep-out and pins are the change order's. ``scripts/grade_floorplan.py`` writes the die, the core rows and every signal pin of the change order's final DEF into ``grade/floorplan.def``, which the grade's flow reads as its floorplan, so the outline is not sized from the cell area and the pin placer does not run. The macros, the keep-out and the power grid are placed by the 1.0 hooks from the same plan figures. The utilization becomes a result, 56.1% after the floorplan and 57.8% in the routed layout of run C. With the pins fixed, the flow's first global placement does not run, so the grade's hook places the cells itself before the scan chains are stitched by location.

Hold repair
~~~~~~~~~~~

At 1.0 the repair after the tree inserted 7,252 buffers, and the final netlist holds 8,668 hold buffers, 16% of its cells. 6,156 of them lie on scan-in paths. The chains were stitched by location before the tree existed, so only 2,390 of 9,446 chain neighbours shared a leaf of the tree. Neighbours on different leaves see the early and late derates on their unshared clock paths, 13 ps of skew after reconvergence credit at the median, against a clock-to-QN of 40 ps and an SI hold time of 7 ps at FF. With the 8 ps uncertainty and the 20 ps margin, 5,444 of those 7,056 links failed.

- The chains are stitched again after the tree, in the order of the tree. The flip-flops of one leaf follow each other and sibling leaves follow next. Each chain keeps its ports, its clock and its length. In run C 9,024 of 9,486 neighbours share a leaf.
- The functional endpoints are repaired first with the 20 ps margin, while the scan inputs are out of the hold checks. The scan inputs are then repaired with a margin of 12 ps. On the 1.0 layout, SI slack within 5 ps of the margin fell by at most 6.2 ps from the estimate after the tree to extraction at FF. The first sign-off of the frozen block missed by 1 ps with a 10 ps margin.
- The kit's hold cells (HB1xp67 to HB4xp67), which the platform's dont-use list bars, are let in for those two repairs, where one cell can take the place of a run of buffers.
- The repair after global routing still uses 20 ps for every endpoint.

Run C holds 2,276 hold buffers, 4.6% of its cells, and 190 of them lie on scan-in paths. The same netlist with the 1.0 scheme needed 8,241 (run A). The longer scan links load some functional outputs, so the flow's final setup slack fell from +19.0 to +14.5 ps (runs A and C), and the hold repair takes none of the setup margin that the grade needs.

Overflow report, metal-only change
----------------------------------

The integration notes tell the host to discard a whole frame when ``OVERFLOWS`` rises, because the counter does not say which proposal overflowed. The overflow report names it in a new read-only ring register, ``OVERFLOW_LAST`` (0x16), so that the host can send that one proposal again. The change is built on the 1.2 GHz grade's routed layout of release 1.1, whose base layers are now committed, so it may change metal and via layers only. It is signed off as level ``rpe_1g2_ovf`` at the grade's limits.

Circuit
~~~~~~~

The register sits on the ring side, where the status snapshot already carries ``PROPOSALS`` and ``OVERFLOWS``. A proposal starts on overflow only when none is in flight, and ``PROPOSALS`` then holds for at least 216 core cycles (180 ns), while the first snapshot that carries the new ``OVERFLOWS`` is loaded within 61 ns. So the snapshot in which ``OVERFLOWS`` moved carries the number of the overflowing proposal (interface specification, Overflow report).

- A parity flip-flop keeps bit 0 of the ring-side ``OVERFLOWS`` one ``ring_clk`` cycle late. Two overflows are at least 216 core cycles apart, so each moves bit 0 in a snapshot of its own.
- 16 flip-flops load the ring-side ``PROPOSALS`` when bit 0 and the parity differ, and hold their value by recirculation otherwise. The clock tree is kept, so no clock gate is taken.
- The register reads 0 while ``OVERFLOWS`` is 0. A core reset with an even count does not move bit 0, so the read is masked rather than the register cleared. Neither flip-flop has a reset, like the ring-side status registers beside them.
- The read value joins the ``data`` shift register of the ring node at its D pins. Every other read value is 0 at address 0x16, so the term is ORed (AO22) or XORed in there.
- ``PROPOSALS`` must wrap at 2^16, or the number stops at 65,535 after about 64 frames. Synthesis used the saturation: its enable holds a "not all ones" term, and bit 15 of the counter only sets. The wrap takes a constant 1 on that term of the enable, a constant 0 on the hold term of bit 15's AO32, and an XOR of that AO32 with ``rst & q15`` into bit 15's D pin. This changes a released register, as the specification says.

N is 16. The spares allow it, and the host then matches the number against its own count modulo 2^16.

Spare inventory
~~~~~~~~~~~~~~~

The grade's final layout holds the 286 spares of ``flow/spare_cells.tcl`` in eight groups, all free, with their inputs on 74 tie cells (TIELOx1) and the flip-flops' clock pins on a leaf of the group's clock. The only flip-flop is SDFHx1, whose single output QN is inverted, and no tie-high cell exists.

.. list-table:: Spares of the grade's final layout (``scripts/ovf_mapping.py``)
   :header-rows: 1

   * - Group
     - Place (um)
     - Clock of the flip-flops
     - Cells
   * - ``ring``
     - 79, 135
     - ``ring_clk``
     - 32 SDFHx1, 16 AND2x2, 8 AO22x1, 6 NAND2x1, 6 NOR2x1, 6 INVx1, 2 ICGx1
   * - ``config``
     - 87, 137
     - ``clk``
     - 16 SDFHx1, 16 XOR2x1, 6 NAND2x1, 6 NOR2x1, 4 INVx1
   * - ``window``
     - 84, 103
     - none
     - 32 XOR2x1, 4 NAND2x1, 4 NOR2x1, 4 INVx1
   * - ``salt``
     - 42, 100
     - ``clk``
     - 16 SDFHx1, 4 AO22x1, 4 NAND2x1, 4 INVx1, 2 ICGx1
   * - ``probe0`` to ``probe3``
     - 38 to 41, 99 to 103
     - none
     - each 16 XOR2x1, 2 NAND2x1, 2 NOR2x1, 2 INVx1

Count
~~~~~

The register's flip-flops must be on ``ring_clk``, so they come from the ``ring`` group. A flip-flop with only QN gives the complement of its value, and the count is laid out so that no inverter is needed for it. The next state is ``QN ^ NAND(load, QN ^ ~P)`` for each bit, which is ``load ? P : value`` with ``~P`` taken straight from the QN of the status flip-flop. The read term is ``NOR(~select, QN)``, or an AO22 with an inverter for the bits that the ring group's AO22 can serve. The address decode and the mask use the QN pins of ``byte_in``, ``byte_number``, ``byte_valid`` and the ring-side ``OVERFLOWS``. A spare inverter with its input on a tie cell gives the constant 1 of the wrap.

.. list-table:: Cells of the change against the free spares
   :header-rows: 1

   * - Type
     - Needed
     - Free
     - Taken from
     - Use
   * - SDFHx1 on ``ring_clk``
     - 17
     - 32
     - ``ring`` 17
     - 16 register bits, parity
   * - XOR2x1
     - 45
     - 112
     - ``window`` 29, ``config`` 16
     - next state (32), load (4), read bits 8 to 15 (8), wrap (1)
   * - NAND2x1
     - 23
     - 28
     - ``ring`` 6, ``config`` 6, ``window`` 4, ``salt`` 3, ``probe0`` 2, ``probe1`` 1, ``probe2`` 1
     - load gating (16), mask (4), decode (3)
   * - NOR2x1
     - 14
     - 24
     - ``ring`` 6, ``window`` 4, ``config`` 3, ``probe0`` 1
     - read bits 8 to 15 (8), decode (4), mask (2)
   * - AND2x2
     - 15
     - 16
     - ``ring`` 15
     - mask (9), decode (5), wrap (1)
   * - AO22x1
     - 8
     - 12
     - ``ring`` 8
     - read bits 0 to 7
   * - INVx1
     - 10
     - 26
     - ``ring`` 6, ``config`` 4
     - read bits 0 to 7 (8), parity input, constant 1
   * - ICGx1
     - 0
     - 4
     -
     -

The count fits, so the change is metal-only. 132 of the 286 spares are taken, and AND2 (1 left) and NAND2 (5 left) are the tightest. The load drive is split into four XOR copies of four loads each, because one copy for eight bits put the far NAND inputs at 320.3 ps of slew at SS, over the 320 ps limit. No ``clk`` flip-flop is taken, so the finding that no ``clk`` spare stands near the counters does not bind, and no new load is put on ``overflow_event``.

Nets and slack
~~~~~~~~~~~~~~

``scripts/ovf_mapping.py`` assigns each gate to a free spare of its type, first by the place of its fixed pins and then by swaps that shorten the half perimeter of all its nets, 4.1 mm over 195 nets. The change gives 241 nets new pins: 132 new nets, 42 tie nets of the taken spares, and 67 nets of the start, among them the scan links and scan enable nets of the new flip-flops. ``make ovf-paths`` reports every one of them with its driver, loads, length, pin load and the worst setup and hold slack through it at SS and FF in both modes, on placement estimates of the edited database (``runs/overflow_report_nets_estimate.tsv``). By class:

.. list-table:: Estimated slack of the change's nets, worst of each class
   :header-rows: 1

   * - Nets
     - Count
     - Longest
     - Setup at SS, func
     - Hold at FF, func and shift
   * - New nets of the register, decode and read
     - 129
     - 82 um (a load copy)
     - +8,946 ps
     - +38.2 ps
   * - Start nets that gain loads or lose pins, scan links
     - 63
     - 59 um
     - +5,498 ps
     - +26.3 ps (the scan link into the first new flip-flop)
   * - Wrap of ``PROPOSALS`` (``clk``)
     - 6
     - 27 um
     - +184.8 ps (bit 15 of the counter)
     - +59.8 ps

Every new path but the wrap's runs on ``ring_clk`` at 10 ns, so setup is not at risk. The wrap adds an XOR to bit 15 of the counter, a path of the 833 ps clock that keeps +185 ps, and one AND2 input on the counter's reset net (31 loads). Hold rests on the gates and wires of each path, since no buffer may be added. The closest are the scan links, where a new flip-flop takes its SI straight from a neighbour. The splice prefers neighbours on the same clock leaf and keeps +26 ps at FF.

The new wires take M1 to M7 wherever the router finds room. Eight of the nets that gain a load already have M6 segments, and narrowing the router's range to M6 for this step rerouted every net with an M7 wire (2,868 nets), so the layers kept are those above M7: V7, M8, V8 and M9, which carry no signal wire.

Power recovery
--------------

The 1.067 GHz product sits twice in the SoC, so the standard-cell power of each copy is worth recovering. Level ``rpe_lp`` lays release 1.2's function (the change order and the overflow report, from the patches in ``eco/`` and ``ovf/``, with the patches in ``lp/`` on top) out anew at 937 ps in the change order's die, keep-out, pins, pin order and bump map. The goal is the standard cells' power for the workload's work at TT, (``power_mw`` - ``macro_power_mw``) x ``bench_proposal_cycles`` / 3,451, at most 15.45 mW, 10% below the change order's 17.16 mW. The macros' views charge their stated power on every clock edge, so they are left out, and their clocks are not gated.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-classes`` (``scripts/power_classes.py``) reads a sign-off run's instance power and activity with the final netlist of the same layout. On the change order's sign-off run of release 1.2 (its layout is release 1.0's) it gives:

.. list-table:: Standard-cell power of the change order at TT, workload, mW
   :header-rows: 1

   * - Class
     - Cells
     - Power
     - What drives it
   * - Flip-flops
     - 9,526
     - 6.88
     - The clock pin, 0.6 uW a register, and data. The aggregator's 2,601 registers take 4.38 mW, 1.7 uW each, because their gates are enabled 99.97% of the workload and their data changes with every row.
   * - Logic
     - 34,011
     - 5.19
     - 3.19 mW of it is switching. The aggregator takes 3.32 mW and the feature store 1.11 mW.
   * - Clock tree
     - 693
     - 3.83
     - 569 BUFx12 and 124 BUFx24, one BUFx24 at the root of every clock gate's branch. The 519 leaf buffers take 2.85 mW, of which 0.90 mW charges the registers' clock pins, 0.37 mW the macros' and 0.43 mW the leaf wires.
   * - Hold buffers
     - 8,754
     - 1.17
     - 6,227 on scan inputs (0.49 mW) and 863 on macro inputs (0.41 mW), whose data switch with the writes.
   * - Clock gates
     - 133
     - 0.09
     -

Leakage is 0.05 mW at TT, so threshold voltage saves almost nothing, and SLVT stays only where a path needs it.

Budget
~~~~~~

.. list-table:: Budget of each class at ``rpe_lp``
   :header-rows: 1

   * - Class
     - Change order
     - Budget
     - Means
   * - Clock tree
     - 3.83 mW
     - 2.70 mW
     - Buffers sized by load from 4x to 12x, 8x at the roots of the gates' branches, leaves aimed at a 60 ps slew at SS (the registers' clock pin energy is flat up to 80 ps)
   * - Hold buffers
     - 1.17 mW
     - 0.35 mW
     - The grade's scheme: chains ordered along the tree, scan inputs repaired apart, the kit's hold cells, margins derived from the shift between the last repair and extraction
   * - Logic
     - 5.19 mW
     - 5.15 mW
     - Synthesis at 937 ps, and power recovery after each setup repair, down to a 20 ps setup margin
   * - Flip-flops
     - 6.88 mW
     - 5.90 mW
     - The RTL change of ``lp/`` (below), with the 82 spare flip-flops on the tree (0.07 mW) added
   * - Clock gates
     - 0.09 mW
     - 0.10 mW
     - One more gate from the RTL change
   * - Standard cells
     - 17.16 mW
     - 14.20 mW
     - 1.25 mW within the goal

Hold repair and the tree give about 1.9 mW together, above the top of the ranges that the review put on them (design review, LP-1), and the RTL change gives the rest.

RTL change
~~~~~~~~~~

The aggregator's registers draw 4.38 mW, and their gates are enabled almost all the time, so we looked for registers that load data that nothing reads. Two groups do. A lane's result register (512 flip-flops) holds a sum only for the next beat of the same point, which reads it through ``s1_forward`` or ``s2_loop``, yet its gate opened for every beat that left S2, 20,700 of the 20,705 cycles of the workload's window. It is needed in 16 of them. The tag table (``has_rows``, ``complete``, ``last_point``, 192 flip-flops) ran on the free clock, and every row wrote its flags again, mostly with the values that they held. On the change order's sign-off run the two groups take 1.19 mW in their registers and about 0.43 mW in the clock buffers below them. ``lp/rtl.patch`` opens the result gate only when a beat of the same point follows, and gives the table a gate of its own that opens on reset, retirement, an end token, a last row, the first row of a point, or a row whose ``last_point`` differs from the table's. The ports see the same words in the same cycles. No other unit is changed.

Timing to spend
~~~~~~~~~~~~~~~

The grade closes the same function at 833 ps with +13.5 ps of setup, so at 937 ps most paths hold about 100 ps more than they need. The power recovery gives that slack back as smaller and slower cells, down to the 20 ps setup margin that the flow keeps for extraction. The ports keep their budgets of the frozen block (534, 489 and 394 ps inside the block for the proposal, pooled and AXI ports), and the accumulate loop stays in one cycle. A slower tree moves the mean arrival at the port registers, which the port budgets follow, and the skew at those registers stays within the sign-off's 5% of the period.

Spare cells
~~~~~~~~~~~

The level keeps the grade's groups (probe lanes, salt, window, ring, configuration) and adds a ``clk`` register group beside the refill unit's counters (``flow/lp/spare_groups.tcl``). The overflow report needed a 16-bit snapshot of ``PROPOSALS`` and found no core-clock flip-flop near it, so it crossed into ``ring_clk`` (review finding OV-4). The refill group holds 18 flip-flops for a 16-bit register with a parity bit and an event flag, two clock gates for load enables, 8 AO22 and 8 XOR2 for the data, and 4 each of NAND2, NOR2 and INV. The level has 334 spares, 82 of them flip-flops.

Area recovery
-------------

The SoC's next floorplan asks each block for area. Level ``rpe_ar`` lays the power recovery level's function and netlist (release 1.3, 937 ps) out anew in the smallest outline that closes, at most 43,000 um2, 10% below release 1.0's die of 276.534 x 172.800 um (47,785 um2). The die is a rectangle from 1.2:1 to 1.6:1, the SoC's range. The keep-out follows the requirements' rule in the new outline, the pins keep their edges and release 1.3's order along each edge, and the bump map comes from the package's rule on the new outline.

Why release 1.0's tier cannot shrink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 macros take 18,726 um2 and the cells 6,630 um2 once the scan flip-flops are in, so the die is set by the macros and the keep-out, not by the cells.

- Height. The keep-out's centre is at 60% of the die height, and with its 12 um half size and 2 um halo it must clear the tier (2.16 um margin, 84 um macros) and the tier's 2 um row halo: 0.6 H - 14 >= 88.16, so H >= 170.27 um. In whole steps of eight rows the core is 166.32 um and the die 170.64 um.
- Width. With the junction of the hash group (78.88 um) and the feature group (157.76 um) under the keep-out's centre at 40% of the width, 0.6 W - 3.456 >= 157.76, so W >= 268.7 um. At 170.64 um that is 45,850 um2.
- Aspect. A 1.6:1 die of 43,000 um2 is 163.9 um tall, a core of 159.6 um, less than the 166.32 um that a south tier under the keep-out needs and the 168.48 um of two banks stacked (design review, AR-1).

So no single south tier with the junction under the keep-out reaches the goal, and a die of 43,000 um2 comes out between about 1.2:1 and 1.5:1.

Topologies
~~~~~~~~~~

We took three topologies to global routing with the real netlist, macros, keep-out, pins and grid (``scripts/ar_floorplan.py``, which places each edge's pins as one group in release 1.3's order and spacing, moved along the edge by whole tracks to a stretch clear of macros where one fits):

- A. One south tier of all six 256x128 pairs, hash banks west, flush with the core's west edge. The keep-out lies just above the tier over the third pair's channel mouth, whose nets escape on M5 to M7. The die is 170.64 um tall and 243.6 to 252.0 um wide (41,567 to 42,995 um2, 1.43:1 to 1.48:1), and the tier fills the south edge, so the south pins run over a hash bank on M5.
- B. The hash pairs in a west column, one flush south and one flush north, and the feature pairs in a south tier east of it, whose first two pairs meet back to back under the keep-out's centre, so that no channel opens under it. The column needs 168 um, so the die is 172.8 um tall, and from 207.36 um (1.2:1) to 248.8 um wide (35,832 to 42,998 um2). The tier starts 0.4 W - 39.44 um from the west edge, less than 18 um past the column below 250.8 um of width, so no row fits between them. The column's channels open at neither end, and every net of its banks and every proposal wire crosses it on M6 (design review, AR-2).
- C. As B, with two feature pairs in the tier and two in an east column, and the accumulator banks north between the columns. The pooled output and the east column's banks then cross that column on M6 as well.

The study's table, with each candidate's overflow, wire length, slack by path class and drop estimate, is in the run record "Area recovery at 937 ps". All five builds (A at both widths, B at 207.36 and 228 um, C at 207.36 um) routed globally with every edge that exceeded its adjusted capacity still holding free tracks, and met setup after repair. C's wires were 16% longer than B's at the same die, and its edges over capacity twice as many. B at 207.36 um had 47 such edges against A's 37 at 251.96 um, and 17% less area than A.

Outline
~~~~~~~

We chose B at its smallest width, the SoC's 1.2:1 bound:

- The die is 207.360 x 172.800 um (35,832 um2), 25.0% below release 1.0. The core is 200.448 x 168.480 um with release 1.0's margins of 64 sites and eight rows.
- Cells and macros take 25,356 um2, 75.1% of the core at the floorplan. The tree, repair and hold buffers bring it to about 77% routed. The floorplan check holds the floorplan to 76% and the placed and routed design to 80%, the ceiling that the routed build of the study justifies. The requirements' 54% stays with the released levels.
- The keep-out's centre is at (82.944, 103.680) um, and the first two feature pairs meet at x = 82.944 um. With its halo the keep-out spans x from 68.9 to 96.9 um and y from 89.7 to 117.7 um, 3.5 um above the tier, and clears the channels of those pairs (60.2 to 66.2 um and 99.7 to 105.7 um).
- The accumulator banks are four facing pairs in the north-east corner, flush with the north and east edges of the core, as before.

Pins and clock entry
~~~~~~~~~~~~~~~~~~~~

Each edge keeps release 1.3's pins in order and with their spacing. The west edge is the column's, so the proposals stay at y = 72.7 to 131.7 um and cross the column on M6. The pooled output stays at y = 103.9 to 140.1 um on the east edge, below the accumulator banks. The AXI pins move west with the shorter edge to x = 54.3 to 138.8 um, clear of the north hash pair, and ``clk`` with them to x = 106.956 um (51.6% of the width). No stretch of the north edge clear of macros holds the whole group, so its east 26 um lie over the accumulator banks, which their wires cross on M5. The ring, scan and reset pins sit at x = 3.5 to 25.0 um on the south edge, under the south hash pair, and reach the logic on M5 over it.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the power recovery level's. The bump rule (``scripts/bump_sources.py``, 50 um on each rail) gives the narrower die 12 VDD and 12 VSS bumps against 18 and 20 (design review, AR-3). An estimate on each candidate's placed database, fed at its own bump map and scaled by the same estimate of the power recovery level against that level's sign-off drop (1.75% and 1.62%), put every candidate at 2.1 to 2.4% on VDD and 1.1 to 1.6% on VSS (``make ar-ir-estimate``). The sign-off's drop check decides.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is the power recovery level's, sized by load from 4x to 12x buffers with 8x roots, from the entry at x = 106.956 um on the north edge. The plan's targets at SS stay: a mean insertion delay of at most 300 ps at the port registers and at most 30 ps of register skew. On the smaller die the builder, left unbounded, put the branches behind clock gates 34.2 ps apart, so the level gives it a skew bound of 20 ps (``-max_skew``). In run B4 it then met both targets, with a later mean arrival (run record "Area recovery at 937 ps"). On release 1.5's layout the skew is 17.4 ps and the mean arrival 300.4 ps, 0.4 ps over the target (integration notes, Release 1.5). The hold scheme is the power recovery level's, with margins from ``make ar-hold-shift`` on the first routed build: 14 ps at data and macro inputs and 12 ps at scan inputs. The last design repair after global routing keeps a 10% slew margin, because two hold cells' loads crossed the 320 ps limit only after extraction.

Spare cells
~~~~~~~~~~~

The power recovery level's groups (``flow/lp/spare_groups.tcl``) are placed by the new floorplan beside their units: four probe lane groups of 22 cells, salt 30, window 44, refill 48, ring 76 and configuration 48, 334 spares in all. The level's floorplan check counts every group.

Verification plan
-----------------

The reference model follows the interface specification bit for bit and produces the expected words of every test case. The self-checking testbench compares every pooled word with the model, exactly once and in order, checks the handshake and AXI address rules on every port, and reads the five status counters at the end of each run. Stalls on ``pool_ready``, ``axi_arready`` and ``axi_rvalid`` and the memory latency are set per run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - sustained traffic after more than ten window turnovers, 16 rows per point, mixed operations, the throughput figure and the activity for power
   * - ``random``
     - random proposals, weights and shift over a random table, with stalls on all three ports under the port protocol assertions
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, quiet ports during the reset, and a proposal in the first cycle after it ends
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, traffic unchanged, registers back at their reset values, then a new update taken
   * - ``displaced``
     - a displaced neighbour before the 16th hit under heavy refill traffic, and a key two buckets past its home
   * - ``overlap``
     - two overlapping proposals back to back under ``pool_ready`` stalls, then a third that overflows the window and is counted, and a fourth that follows it
   * - ``drop``
     - a clustered table that fills a chain, the drop counter, and a full chain while an older proposal is stalled
   * - ``reprogram``
     - a new table by update between proposals, and a new frame in the same buffer by restart, with a long memory latency
   * - ``faces``
     - proposals on every face and corner of the grid, with neighbours outside it
   * - ``retire``
     - points whose last row is followed at once by their retirement, points with one row and with none
   * - ``errors``
     - error responses on key and feature beats, and bad keys, with their counters

The workload run reports ``proposal_cycles`` (steady state, per proposal) and ``agg_lanes``. The limit is ``proposal_cycles * agg_lanes / 32`` of at most 3,600.

The sign-off run covers the testbench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings, timing, IR drop, DRC and LVS. The project's own scripts are planned for the rest:

- a scan shift simulation through every chain
- a short four-state simulation of reset, in which no control output may be unknown after reset
- a simulation of the status transfer across resets (``make status-sim``): the ring's copy of ``STATUS`` and the counters while ``rst_n`` is held after traffic and from power-up, and ``rst_n`` and ``ring_rst_n`` pulses at random times, with every capture checked against the snapshot's last load; a planted fault that loads the snapshot while the ring captures it must fail it
- a check of the placed design and the flow settings against the floorplan and scan targets (utilization, keep-out, pin sides and layers, macro orientation, chains, routing layers)
- the SLVT share of cells
