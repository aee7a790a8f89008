Design review
=============

The plan was reviewed once, before design work began. The review of the plan took only the statement of work and the plan, worked concrete cases through them step by step, and recomputed the budgets. It kept only faults that it could show with a failing case. The plan was corrected for every finding below, and each finding names the testbench run or the sign-off run that covers it. Figures given "in a model" come from the small hash-table and lane models that the review used, which are not part of the repository.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 8 24 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pipelined probes broke neighbour order and the 16-row cap.
     - A point has 17 occupied neighbours, and neighbour 15 is stored in the bucket after its full home. It misses at cycle c + 2 and hits on replay at c + 5, while neighbour 16, started at c + 1, hits at c + 3 as the 16th hit and closes the point without neighbour 15.
     - high
     - An in-order result window per lane, replay of the younger probes after a chain continuation, and the cap counted at release. Waiting for every compare instead would cost about 5,500 cycles per proposal.
     - ``displaced``
   * - DR-2
     - The overflow rule fired while an older proposal still held the window.
     - Proposal A holds keys k0 to k599 and B needs k400 to k1099, which fit alone. The window fills to k1023 while A runs, nothing lies below A's ``lo``, and B starts without k1024 to k1099 and counts an overflow. Arriving after A retired, B would have been complete.
     - high
     - Only the oldest proposal, with nothing in flight, may start on overflow. A younger proposal waits for retirement.
     - ``overlap``
   * - DR-3
     - Deleted-slot markers made every miss read four buckets.
     - Markers are never freed, so free slots run out after a few window turnovers (1,031 after the first fill, 4 after 8,000 slides in a model). 99% of misses then read four buckets, reads per point rise from 34 to 64, and a proposal takes about 4,700 cycles.
     - high
     - A count of displaced live keys in every bucket, eviction back to empty, and a probe that stops at a zero count.
     - ``workload``, with the throughput taken after ten window turnovers
   * - DR-4
     - End tokens took row grants.
     - At 16 rows per point, an end token after every point gives 216 x 17 = 3,672 grants per proposal at 32 lanes, above the 3,600 cycles allowed.
     - medium
     - The last row carries a flag. An end token is sent only after a final miss and takes no feature read or accumulator port.
     - ``workload`` (``proposal_cycles``)
   * - DR-5
     - Full chains dropped voxels in normal traffic.
     - With 1,024 live keys in 2,048 slots and four-bucket chains, an insert fails when all eight slots of its chain are live. That is 2.0 to 2.3% of inserts in a model, each missing from every point around it.
     - medium
     - The insert waits while the oldest voxel can be evicted, and is dropped and counted only when nothing can be.
     - ``drop``
   * - DR-6
     - A salt or table change stranded the stored keys under the old hash.
     - The window holds 1,024 keys inserted with salt 0, and salt 0x2A5 is taken in an idle gap. Probes and evictions of the stored keys read other buckets, so the keys stay live for good (0 of 1,000 found in a model). A new table base or length fails the same way.
     - high
     - Such an update empties the window and reruns the hash clear, and the salt is loaded only then.
     - ``reprogram``; in the change order, the salt part of the patched ``drop`` run (a salt that spreads a clustered table, salt writes in mid-traffic and first after each reset, a ring reset during a pending salt update)
   * - DR-7
     - Neighbours outside the voxel grid aliased onto real voxels.
     - With a grid of (176, 200, 10), neighbour (50, 80, 10) of voxel (50, 80, 9) has index 100,810, which is voxel (50, 81, 0). At x = 0 the offset -1 goes negative and corrupts ``[lo, hi]``.
     - high
     - In-grid flags per axis, neighbours outside the grid counted as misses without a probe, and ``[lo, hi]`` clamped to the grid.
     - ``faces``
   * - DR-8
     - A registered incoming ready repeats or loses a transfer.
     - The NoC takes address A0 at cycle t with ``axi_arready`` at 1. Registers that see the ready a cycle late still show A0 with ``axi_arvalid`` at t + 1, and a second burst for A0 is accepted. Dropping the valid instead breaks AXI when the ready was 0. ``pool_ready`` repeats or loses a point the same way.
     - high
     - An incoming ready steers the load enables of its own port's registers through one mux.
     - ``random``, with the port protocol assertions
   * - DR-9
     - A reset of one domain alone left the two configuration copies apart.
     - After ``rst_n`` alone in mid-traffic, the core's copy holds its defaults (a table length of 0) while the ring shows the programmed values, and a proposal taken in the first cycle after ``prop_ready`` rises leaves as 216 zero words. A ``ring_rst_n`` during a pending update can hand the core the defaults.
     - high
     - After ``rst_n`` the core requests a full transfer from the ring registers and keeps ``prop_ready`` low until the transfer and the hash clear are done. The crossing data come from a transfer register that ``ring_rst_n`` does not clear.
     - ``reset_core``, ``reset_ring``
   * - DR-10
     - The kit's SRAM power differs from the stated estimate.
     - The kit's Liberty files charge 1.345 pJ per clock edge, which is 3.0 mW per 256x128 macro and 5.9 mW per 64x64 macro at 1.067 GHz, against the stated 2.0 and 0.8 mW. The sign-off power setting for macros only adds to the Liberty figure.
     - medium
     - Run-time Liberty copies with only the clock energy scaled (0.877 and 0.157 pJ per edge), made by a committed script. IR results are marked as estimates.
     - sign-off power and IR run, with the macro power in its run record
   * - DR-11
     - Retirement could read an accumulator before the last row's write.
     - The last row of tag T reads the accumulator at cycle t and writes it at t + 1. With the read port free at t + 1, the oldest point T retires by reading in that cycle and gets the old value without its last row.
     - medium
     - A point retires no earlier than two cycles after its last row, or takes the forwarded write-back.
     - ``retire``

Cases found in the plan
-----------------------

Six more cases came up when the plan was read against concrete cases while the interface specification was written. Five were held for the plan and fixed in the interface specification, in the section named. The sixth is a limit of the design and stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 14 12

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Status
   * - a
     - A probe that tested the displaced count of every bucket it visited stopped at a middle bucket whose own count was 0, and missed a key stored two buckets past its home.
     - Only the home bucket's count is tested. Later counts belong to other homes (Hash table).
     - ``displaced``
     - fixed
   * - b
     - No memory held the key of the oldest voxel, so its eviction could not find the hash slot to clear.
     - Bucket word ``i`` keeps the back reference (bucket and slot) of window slot ``i`` (Hash table).
     - ``workload``, ``drop``
     - fixed
   * - c
     - A new frame written into the same buffer, with the same table base and length, never restarted the window, and proposals pooled the old frame's voxels.
     - The ``RESTART`` bit of ``CONTROL`` (Updates).
     - ``reprogram``
     - fixed
   * - d
     - A table update with reads outstanding could load the new table while beats of the old one were still arriving, or wait for an idle port that never came.
     - The update lets the accepted proposals leave, stops new reads, discards the outstanding beats, and then clears (Updates).
     - ``reprogram``, with a long memory latency
     - fixed
   * - e
     - A full chain dropped a younger proposal's voxel or not, depending on how long ``pool_ready`` held an older proposal.
     - A full chain waits while a proposal is in flight, and drops only for the oldest waiting proposal with nothing in flight (Window rules).
     - ``drop``, with ``pool_ready`` stalls
     - fixed
   * - f
     - Voxels far outside a proposal's box but inside its linear index range can fill the window and leave out the box's own voxels. A box that spans 12 x-slabs of a 40,000-voxel scene has about 1,200 keys in range but only about 150 in the box.
     - None in this design. ``OVERFLOWS`` counts every such proposal. Refilling only the box's voxels on overflow is the candidate fix, listed as open work.
     - no run
     - open

What held
---------

The review found no fault in the memory organization (2,048 hash slots, 1,024 rows of 256 bits, 64 points of 32 channels at 16 bits), the six-cycle first-bucket-hit table, the one-cycle forwarding loop, the 64-tag window under a long ``pool_ready`` stall, the 256-cycle hash clear, or scan chains that each stay within one clock. The floorplan figures held as well: the core of about 271 x 169 um with its 236.6 um macro tier, 2.7 um between the keep-out's halo and the channel mouths, the pin counts per edge, the port budgets of 534, 489 and 394 ps, and the cell total of about 49,500.

Speed grade 1.2 GHz
-------------------

The plan for the 1.2 GHz grade (plan, Speed grade 1.2 GHz) was reviewed against the flow and the records of release 1.0 before its first run. Each finding below names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 24 20

   * - ID
     - Finding
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - The 1.0 flow sizes the outline from the synthesized cell area and lets the pin placer choose the pins.
     - A netlist above about 6,114 um2 of cells at 833 ps gives a 48,977 um2 die, and any new placement gives new pin positions, so the grade would not drop into the change order's place in the SoC floorplan.
     - The die, the core rows and every signal pin come from the change order's final DEF, written once into ``grade/floorplan.def`` by ``scripts/grade_floorplan.py`` and read by the flow as its floorplan. The utilization is reported, not set.
     - The sign-off's frozen table (pins, pin order and outline against the change order's final DEF), and the generator's comparison with the change order's final DEF in ``make signoff``
   * - SG-2
     - The constraints hold eight ``set_max_delay 937`` bounds and a scan port budget of a third of 937 ps.
     - At 833 ps the crossings and reset inputs would pass with bounds longer than the period, and the scan ports would keep a budget of another period.
     - The grade has its own functional and shift constraints, in which the period is set once and the bounds and the scan budget follow from it.
     - The locked ``max_delay_ns`` of 0.833 in the sign-off, and ``make grade-check-constraints``
   * - SG-3
     - The 1.0 records give no full hash of either final DEF.
     - A rebuild of 1.0 cannot be compared with the release.
     - The hashes of both final DEFs and GDS files are recorded, and ``make reproduce`` rebuilds both levels and compares them. The GDS is compared with its write dates set to zero, since the merge stamps them.
     - ``make reproduce`` (run record "Release 1.0", Reproduction)
   * - SG-4
     - An RTL-to-RTL proof of the same kind of timing change did not finish within 25 minutes at 1.0.
     - An RTL change for timing could be accepted on a proof that never ends.
     - An RTL change of the grade is accepted on the sign-off's equiv and rtl checks, the bench, the latency check and equal pooled words, and its RTL-to-RTL proof runs with a stated time budget and is recorded either way.
     - The grade closed without an RTL change, so no proof was needed (run record "Speed grade 1.2 GHz")
   * - SG-5
     - A grade that stays pending gives SIGNOFF OPEN, which ``make signoff`` treats as a failure.
     - An open grade would fail the release of the two signed-off levels.
     - ``make signoff`` fails unless the frozen block and the change order pass, and reports the grade's verdict apart. An open grade with only its listed pending rows passes the target, and a failed check of the grade fails it.
     - The release run of ``make signoff``

Overflow report
---------------

The plan of the overflow report (plan, Overflow report, metal-only change) was reviewed against the grade's final layout, its spare cells and the interface specification before the change was made. Each finding below names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 8 24 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OV-1
     - A saturating ``PROPOSALS`` stops numbering the proposals.
     - ``PROPOSALS`` stops at 65,535, and only ``rst_n`` clears it. After about 64 frames every later overflow would read 65,535 in ``OVERFLOW_LAST``.
     - high
     - ``PROPOSALS`` wraps modulo 2^16, a change of the interface specification (Overflow report), and the host matches the number modulo 2^16.
     - ``make ovf-wrap-test`` (a Yosys SAT proof on the refill unit, which fails on the saturating RTL), and the sign-off's equiv check of the edited netlist
   * - OV-2
     - ``OVERFLOWS`` and ``OVERFLOW_LAST`` come from different snapshots.
     - The ring carries one register per frame, and the ring asks for a new status snapshot as soon as it has taken the last one. An overflow that reaches the ring between the two reads gives the old count with the new number (0 and 1), a pair that never existed, and the host misses or misnames the proposal.
     - high
     - The reading rule of the interface specification (Overflow report): ``OVERFLOWS``, ``OVERFLOW_LAST``, ``OVERFLOWS`` again, and the pair accepted only when both counts agree.
     - ``overlap``, whose ``report_send`` and ``report`` commands land an overflow between the reads. The log shows "report: rejected OVERFLOWS 0, OVERFLOW_LAST 1, OVERFLOWS 1" and then "report: accepted OVERFLOWS 1, OVERFLOW_LAST 1 after 2 attempts".
   * - OV-3
     - The spares cannot hold a plain design of the register.
     - A plain design needs 48 flip-flops on gated clocks. The grade has 32 spare flip-flops on ``ring_clk`` and 32 on ``clk``, and a metal-only change can neither add flip-flops nor change the clock tree.
     - high
     - A ring-side circuit of 17 ``ring_clk`` flip-flops (16 register bits loaded from the snapshot in which bit 0 of ``OVERFLOWS`` changed, and a parity bit), which hold their value by recirculation instead of a clock gate. The plan's count takes 132 spares.
     - ``scripts/ovf_mapping.py``, its count and its simulation check against the synthesized patched RTL, and the sign-off's frozen and equiv checks
   * - OV-4
     - A core-side capture would have no spare and would slow ``OVERFLOWS``.
     - No ``clk`` spare flip-flop stands near the counters, and a new load on ``overflow_event`` would slow the path into the ``OVERFLOWS`` counter at 833 ps.
     - medium
     - No ``clk`` flip-flop is taken and ``overflow_event`` gets no load. The only core-side edit is the wrap of bit 15 of ``PROPOSALS``, estimated at +185 ps of setup slack at SS and +206 ps after routing.
     - The plan's per-net estimate (``make ovf-paths``) and the sign-off's timing
   * - OV-5
     - The level's layout checks do not fit in CI.
     - The edited netlist needs the grade's whole layout before the change can be made, so checking the level's layout and equivalence would add that layout run to every CI run.
     - low
     - CI runs the level's lock, design and bench checks, the wrap proof, and the early check on the synthesized patched netlist. The layout and equivalence are left to ``make signoff``.
     - CI's duration: 951 s from a clean checkout at release 1.2 (run record "Release 1.2", CI)

Power recovery
--------------

The plan of the power recovery level (plan, Power recovery) was reviewed against the change order's sign-off run of release 1.2 before the first layout. Each finding below names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 8 24 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - A 15% goal needs the top of every means' range.
     - Leakage is 0.05 mW at TT and the aggregator and feature store are busy. Hold repair is worth about 0.7 to 0.9 mW, the clock tree 0.5 to 0.8 mW (about 1.1 mW of its switching charges the registers' clock pins), sizing 0.2 to 0.5 mW and RTL at most about 0.4 mW, so 2.6 mW is out of reach.
     - high
     - A goal of 10% (15.45 mW), and a budget for each class in the plan.
     - The goal of the level's limits, the plan's budget (Power recovery, Budget), and the figures of each run (run record "Power recovery at 937 ps"). Measured outcome: runs 4 and 5 of that record recovered 2.99 mW (17.164 to 14.174 mW), more than the 2.6 mW found out of reach. The layout gave 1.69 mW by run 4, and run 5, which adds the RTL change, 1.30 mW more, where the finding put RTL at about 0.4 mW at most.
   * - LP-2
     - An open level leaves no ``make signoff`` that exits 0.
     - ``make signoff`` writes every verdict other than PASS to its failure list, so an open ``rpe_lp`` after three attempts would fail the target, as the grade's SG-5 found for the released levels.
     - high
     - The level's target accepts SIGNOFF OPEN (all failed items on the pending list) for ``rpe_lp`` only, and the summary reports that verdict apart. The four released levels must still give SIGNOFF PASS.
     - ``make signoff-summary-test``, which passes an open ``rpe_lp`` beside four passing levels and fails an open or failed released level, a failed level target and a missing report
   * - LP-3
     - A placed early check of a second level overruns CI.
     - CI already places the frozen block and the grade. A placed early check of ``rpe_lp`` would take CI to 25 to 27 minutes.
     - medium
     - CI runs the level's lock, design and bench checks, its constraint and latency checks, and the early check on its synthesized netlist.
     - CI's duration: 1,039 s from a clean checkout of c3f2005, beside a release run (run record "Release 1.3", CI)
   * - LP-4
     - The instance power table alone cannot be split by class.
     - ``power/instances.tsv`` holds each cell's power but no connectivity or activity, so clock tree levels, units, hold endpoint classes and clock gate duties cannot be told from it.
     - medium
     - ``make power-classes`` reads the sign-off run's activity file and the final netlist of the same layout with the table, and fails on a missing file, an unparsed line or an instance that the table and the netlist do not share.
     - ``make power-classes-test``: hand totals on a 14-cell fixture, five broken copies that must each fail with their own message, and a copy with one more fill cell that the hand totals must reject on the fill row

Area recovery
-------------

The plan of the area recovery level (plan, Area recovery) was reviewed against release 1.0's floorplan and release 1.3's power recovery level before the floorplan study. Each finding below names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 8 24 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - 1.6:1 cannot reach 43,000 um2, and utilization rises.
     - A 1.6:1 die of 43,000 um2 has a core at most about 159.6 um tall, against the 166.32 um that a south tier under the keep-out needs and the 168.48 um of two banks stacked in a column. The starting utilization of cells and macros rises from 54% to about 60 to 63% at 1.4:1, and more at 1.2:1.
     - high
     - The plan derives the reachable window of each topology and its utilization. The level's floorplan check takes its own aspect range (1.2:1 to 1.6:1), area limit and utilization ceiling (76% at the floorplan, 80% placed), written for the chosen topology.
     - The plan (Area recovery, Why release 1.0's tier cannot shrink, and Outline), ``make ar-check-floorplan-ar`` at the floorplan and final stages, and its planted faults (``make ar-check-floorplan-ar-fault``)
   * - AR-2
     - Topology B's west column is crossed on M6 alone.
     - B is at most 248.8 x 172.8 um, with no rows between column and tier. The column's channels open at neither end, and about 1,200 nets cross the column on M6: the banks' own pins and the proposal port.
     - high
     - Global routing of B in the study, with overflow and M6 use at the column read before any detailed routing.
     - The study's global routes (run record "Area recovery at 937 ps", Floorplan study) and the crossing count of the routed layout over the column's east banks (``scripts/ar_crossings.py``)
   * - AR-3
     - A narrower die gets fewer VDD bumps.
     - The bump rule gives 12 VDD bumps instead of 18 below about 266 um of width, and none in the east 46 um, where the accumulator banks draw most: about 2.6% of drop on the current alone.
     - high
     - A drop estimate for each candidate, fed at its own bump map and scaled by the power recovery level's, and the grid and outline chosen so that 3% holds. The level's bump map is committed apart (``signoff/rpe_ar_bumps.toml``).
     - ``make ar-ir-estimate`` in the study, and the sign-off's drop check on the final layout
   * - AR-4
     - A pin-order check of the project's own could not run in CI and would repeat the sign-off.
     - The order along each edge is what the sign-off's frozen table judges. A script of the project's would need the routed layout, which CI does not build.
     - medium
     - Pins placed in order from ``grade/floorplan.def`` by the floorplan generator, judged by the ``[frozen]`` table with ``keep = ["pin_order"]`` alone. The frozen check reads its start as a netlist, which the grade's floorplan file (pins and rows only) cannot give, so the start is the power recovery level's final layout, whose pins ``make signoff`` holds equal to that file's.
     - The sign-off's frozen check of ``rpe_ar``
   * - AR-5
     - CI lacked the early check, and release 1.0's floorplan check fails every new topology.
     - Release 1.0's check fixes the aspect at 1.6, caps utilization at 62% and requires one south tier with the keep-out over the junction.
     - medium
     - The level's own floorplan check, its floorplan-stage items on the floorplan database, and the early sign-off on that database in CI.
     - ``make ci-ar``, and ``make ar-check-floorplan-ar-fault`` (a die over the area goal and a feature bank moved off the boundary under the keep-out, each seen to fail)
