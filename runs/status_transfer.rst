Status transfer across resets
=============================

This record covers the mend of the status half of the configuration synchronizer
(``rtl/rpe_cfg_sync.sv``, section STATUS SNAPSHOT), the timing of ``scan_en`` in the shift
mode, and the new layout of every level that both changes required. The release run that
signed the six levels off is in "Release 1.5" below.

The defects
-----------

The module was the same at every level.

1. ``snapshot_load`` was gated by ``rst_n``, and ``rst_n`` held the core's ``status_request`` at
   0. While ``rst_n`` was held, no snapshot crossed, and ``ring_status``, which has no reset,
   kept the last snapshot or its power-up value. After three proposals the ring read
   ``PROPOSALS`` 3 and ``STATUS`` 3 for as long as ``rst_n`` was held; from power-up with
   ``rst_n`` held it read whatever its flip-flops held.
2. A short ``rst_n`` during a transfer cleared ``status_request`` on the core side only. On the
   first edge after the reset the core loaded a new snapshot and raised a new request while the
   ring's synchronizer still held the old one, so the ring could capture a snapshot that was
   changing. The handshake could also fall into a pattern in which every snapshot is loaded
   while the capture enable is up.
3. Every shift constraint file held ``scan_en`` at 1 by case analysis, so no sign-off run timed
   it, although the functional files' comment said that the shift mode did.

The mend
--------

The ring side now leads a four-phase handshake. It raises ``status_take``; the core loads a
snapshot on the ``clk`` cycle in which take reaches it while ``status_held`` is low and raises
held on the same edge; the ring captures once held has come back through its synchronizer and
lowers take on the same edge; the core then lowers held, and the ring asks again once the low
level has come back. The snapshot holds still from its load until take falls, which happens
only with the capture. The core side keeps no handshake state but held and its synchronizer,
which ``rst_n`` does not touch, so a core reset cannot cut a transfer, and while ``rst_n`` is
held every snapshot carries the reset values. The ring reset lowers take. While the ring reset
meets a core that is in reset or has not settled after it, the ring's copy takes the reset
values; a ring reset alone leaves the copy as it is, so the overflow report's parity register
sees no change.

``scan_en`` could not be timed in the shift mode within the limits. Timed on both clocks within
the scan ports' budget (0 to 2.5 ns from the mean clock arrival), each clock's input delay
reaches the other clock's registers as a crossing, and every crossing keeps a bound of one core
period (the limit ``max_delay_ns`` of the grade, the overflow report, the power recovery level and
the area recovery level). Two attempts failed on the layouts below:

- A bound of one shift period (10 ns) on those paths passed the frozen block's slack, but CI's
  early sign-off of the grade failed ``sdc``: ``set_max_delay: 10 (at most 0.833)``.
- False paths in their place failed ``constrained`` at the power recovery level:
  ``clk to ring_clk: no bound on the paths to u_cfg.queued$_DFFE_PP_/SE, ... and 711 more;
  ring_clk to clk: no bound on the paths to u_agg.complete[0]$_DFFE_PP_/SE ... and 8936 more``.

The shift constraints therefore hold ``scan_en`` at 1 again, and their comments and the
functional files' say that the sign-off does not time it. ``make scan-en-window`` times it on
each level's final layout as the tester drives it, with the window on each clock and the
crossing counts left out, from the database and extraction of the level's sign-off run, and
every level's sign-off target runs it. On the area recovery level's layout of these runs it gave
setup of 6,833 ps or more and hold of 110.8 ps at SS and 60.0 ps at FF; with the window widened
to 9.99 ns it failed, as it must, at -508.7 ps of setup. This is a miss of the specification's
intent, listed in the README: the sign-off does not time ``scan_en``.

Test before and after
---------------------

``tb/rpe_status_tb.sv`` runs three cases on the RTL: three proposals and then ``rst_n`` held
(``traffic``), both resets low from the start with reads from the first frame after the ring
reset (``power``), and 400 ``rst_n`` pulses of 4 to 30 ``clk`` cycles at random times followed by
100 ``ring_rst_n`` pulses of 4 to 12 cycles (``pulses``). The run starts from X in four states,
and each seed draws the phase of ``ring_clk``. At every ring capture it checks that the snapshot
was not loaded since the ``ring_clk`` edge before, and once the core's status has held one value
for 64 ``ring_clk`` cycles it checks the ring's copy against it. ``make status-sim`` runs the
traffic and power cases at four seeds and the pulse case at eight.

On the RTL before the mend (``rtl/rpe_cfg_sync.sv`` of b5e1214, with the other files
unchanged), every one of the 16 runs failed:

.. code-block:: text

   traffic_1: FAIL 10327.629 ns [rst_n held]: the ring's status copy 100030000000000000000 differs from
              the core's 000000000000000000000, held for 64 ring_clk cycles
   traffic_1: FAIL 10772.629 ns [rst_n held]: PROPOSALS (register 11) reads 00000003 ..., expected 00000000
   traffic_1: FAIL 10862.629 ns [rst_n held]: STATUS bit 0 (register 10) reads 00000003 ..., expected 00000000
   power_1:   FAIL 162.629 ns [first frame]: PROPOSALS (register 11) reads 0000xxxx ..., expected 00000000
   pulses_1:  FAIL 267.629 ns [rst_n pulses]: snapshot loaded 4.510 ns before a ring capture edge, after the edge before it
   pulses_3:  closest load 0.156 ns before a capture edge (stopped at 20 errors)

On the mended RTL all 16 runs pass at 937 ps on the frozen block's RTL and on the power recovery
level's, and at 833 ps on the overflow report's, whose power-up case also reads
``OVERFLOW_LAST`` as 0:

.. code-block:: text

   status-sim: PASS: rtl at 937 ps: 16 runs, 8952 captures, each with the snapshot still since the
     ring_clk edge before and 27.186 ns or more after its load; a status change on the ring at most
     88.123 ns later
   status-sim: PASS: build/ovf/src/rtl at 833 ps: 16 runs, 8791 captures, ... 27.498 ns or more
     after its load; ... at most 88.331 ns later
   status-sim-fault: PASS: the planted fault was caught: FAIL 117.629 ns [rst_n pulses]: snapshot
     loaded 0.838 ns before a ring capture edge, after the edge before it

The two figures are ``3 T_r - 3 T_c`` (load to capture) and ``9 T_r - 2 T_c`` (from the load
before), as the interface specification gives them (Overflow report). The simulation does not
model a synchronizer that resolves late, which adds a cycle of its clock.

The signed-off bench, coverage and mutants of the frozen block passed on the mended RTL
(``signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants``: 5 passed, the
survivor again mutant 90).

Layout runs
-----------

The mend changes the netlist of every level, so every level was laid out anew with its
committed flow, the change order again as an ECO on the frozen block's new layout and the
overflow report again as a metal-only change on the grade's new layout. Three scripts had to
follow the new netlists:

- The change order's chain trace stopped at a ``CKINVDCx16`` that the frozen block's repair had
  put on chain 10; it took only cells named BUF, INV or HB. Clock inverters now pass as
  inverters.
- The overflow report's mapping looked for the saturation enable of ``PROPOSALS`` bit 15 as an
  OA21 right at the AO32. The grade's new synthesis gave an AO21 whose all-ones term is one of
  its A inputs, and the layout put a pair of inverters in front of the AO32. The mapping now
  follows buffers and inverter pairs and takes the input whose cone reads bit 15; its check
  against the synthesized patched RTL passed (132 gates, 404 pins rewired).
- The change order's repair left -1.0 ps of setup once its buffers were routed, on the bad key
  counter's ripple into bit 15 through the change's AO32, and the sign-off read -1.01 ps. A last
  round of the stage swaps thresholds only, with a 5 ps margin, which moves no pin; the flow
  then read +11.1 ps, and the sign-off's slack check passed.

Two faults showed only in whole sign-off runs of these layouts (``signoff run --record`` of
each level in turn, to renew ``runs/signoff.csv``):

- The change order failed clocks: the hash salt's ten flip-flops behind their new 3x clock gate
  saw a 62.62 ps edge at TT (limit 60). New clock gates are now 5x; clocks then passed (16 of 16).
- The grade failed frozen: its pins and pin order differed from the change order's final DEF in
  717 and 690 places. The frozen block's flow had placed its pins with the pin placer, which put
  them elsewhere for the changed netlist, and the change order inherits them, while the grade and
  the power recovery level take release 1.0's pins from ``grade/floorplan.def``. The frozen
  block's pins are the SoC's, so its flow now reads the die, rows and pins from
  ``grade/floorplan.def`` too; ``flow/outline.tcl`` and ``flow/pins.tcl`` no longer run and stay
  for release 1.0's commit. ``scripts/grade_floorplan.py`` then found ``grade/floorplan.def`` to
  follow from both new final DEFs (755 signal pins). The same grade run's gate-level bench failed
  one run that could not open ``build/eco/src/tests/cases/reset_core/script.txt``, because the
  change order's sources were being copied again beside it; that is no fault of the layout.

These runs were stopped there, and the release run wrote the figures instead (below). On the
frozen block with release 1.0's pins, the flow reads setup +22.7 ps and hold +12.5 ps, and the
change order +5.3 ps and +12.7 ps; placement, electrical, slack and clocks of the one and
frozen, placement, slack and clocks of the other passed before the release run. The frozen table
of the change order lists the 115 gates that the patch leaves unloaded on this start.

Flow figures of the final layouts (worst setup and hold of the flow's own report):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, hold (flow)
     - Router markers
   * - ``rpe``
     - +22.7 ps, +12.5 ps
     - 0
   * - ``rpe_eco``
     - +5.3 ps, +12.7 ps
     - 0
   * - ``rpe_1g2``
     - +9.4 ps, +14.4 ps
     - 0
   * - ``rpe_1g2_ovf``
     - +9.4 ps, +13.1 ps
     - 0
   * - ``rpe_lp``
     - +16.5 ps, +10.7 ps
     - 0
   * - ``rpe_ar``
     - +17.2 ps, +3.6 ps
     - 0

.. image:: status_transfer.png
   :width: 720

The final layouts of the six levels, left to right: frozen block, change order, grade, overflow
report, power recovery, area recovery, drawn by ``make readme-picture`` (and its level forms) and
put side by side by ``scripts/png_row.py``.

Sign-off checks on these layouts
--------------------------------

Before the whole runs, parts of the sign-off ran on these layouts:

- ``rpe``, with the shift constraints that timed ``scan_en`` against a 10 ns bound: crossings
  failed on the two reset inputs in the shift mode, which then had no entry; electrical, slack
  (both modes, three corners; shift hold +10.8 ps at FF, as in func), constrained, clocks,
  exceptions and sdc passed. Entries for the shift mode made crossings pass (10 of 10); they were
  dropped again with the case analysis.
- ``rpe_eco``: slack failed at -1.01 ps as above; after the threshold round, frozen, placement
  and slack passed.
- ``rpe_1g2_ovf``: frozen (9 of 9, base layers and clock tree kept), slack and routing passed.
- ``rpe_ar``: frozen, slack and clocks passed.
- ``rpe_lp``: slack passed; with false paths for the crossing counts of ``scan_en``, constrained
  failed as above.

Release 1.5
-----------

Release 1.5 is commit 3281353. ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout in a new build folder, with an empty HOME and with the lock beside the checkout, so the lock check is part of every level's verdict. It rebuilt the six levels from the sources, signed each off and ran the project's own scripts on each. A first run of the same command had given SIGNOFF PASS for the first five levels when the machine was restarted during the area recovery level, and its results were lost. The run below was started again from the beginning.

The run ended with exit 0 after 10,529 s (175 min):

.. code-block:: text

   SIGNOFF PASS rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_1g2_ovf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_ar: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: frozen (frozen block): sign-off PASS, level target passed
   make signoff: eco (change order): sign-off PASS, level target passed
   make signoff: 1g2 (speed grade): sign-off PASS, level target passed
   make signoff: ovf (overflow report): sign-off PASS, level target passed
   make signoff: lp (power recovery): sign-off PASS, level target passed
   make signoff: ar (area recovery): sign-off PASS, level target passed
   make signoff: SIGNOFF PASS for frozen eco 1g2 ovf lp ar
   rc=0 10529 s

   status-sim: PASS: rtl at 937 ps: 16 runs, 8952 captures, each with the snapshot still since the ring_clk edge before and 27.186 ns or more after its load;
     a status change on the ring at most 88.123 ns later
   scan-en-window: PASS: build/signoff/rpe, window 0 to 2500 ps on each clock, setup at SS and hold at FF met

Every level target passed, with the scan shift, reset and status transfer simulations, the ``scan_en`` window and its planted fault, the floorplan checks and each level's own checks. ``python3 scripts/layout_hash.py --check runs/release_1.5.sha256`` in the run's checkout found all 12 final DEF and GDS hashes equal (``layout_hash: PASS: 12 of 12 equal``), so the run rebuilt the layouts of the runs above byte for byte in their DEF and in their GDS as the hash reads it.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Level
     - Setup at SS, hold at FF
     - Standard-cell power for the workload's work
     - IR drop (worse rail)
     - Register skew, port skew
     - Release 1.4 setup, hold
   * - ``rpe``
     - +33.2 ps, +11.9 ps
     - 16.86 mW
     - 1.80%
     - 30.7 ps, 15.0 ps
     - +21.2, +14.2 ps
   * - ``rpe_eco``
     - +12.7 ps, +12.2 ps
     - 16.84 mW
     - 1.80%
     - 30.6 ps, 15.1 ps
     - +16.0, +13.5 ps
   * - ``rpe_1g2``
     - +15.8 ps, +15.0 ps
     - 18.74 mW
     - 1.98%
     - 31.5 ps, 12.6 ps
     - +13.5, +9.1 ps
   * - ``rpe_1g2_ovf``
     - +15.8 ps, +10.0 ps
     - 18.75 mW
     - 1.98%
     - 31.6 ps, 12.6 ps
     - +13.6, +7.8 ps
   * - ``rpe_lp``
     - +23.5 ps, +9.4 ps
     - 14.05 mW
     - 1.73%
     - 36.1 ps, 16.2 ps
     - +64.7, +5.1 ps
   * - ``rpe_ar``
     - +24.5 ps, +5.0 ps
     - 14.08 mW
     - 2.27%
     - 17.4 ps, 5.6 ps
     - +34.5, +8.2 ps

``--record`` wrote the run's figures into ``runs/signoff.csv``, which is committed with this record, so the record check of each verdict was not applicable. The register skew is over the plan's 30 ps target at every level but the area recovery level, with setup and hold met at each (README, Open).

Reproduction and CI
-------------------

``make reproduce`` stopped at once in a clean checkout of 3281353, because it wrote its log into ``build`` before anything had made it (fixed in commit 37dcaf7). With ``build`` made by hand, it rebuilt the six levels in 1,015 s beside the release run, and all 12 final DEF and GDS hashes equalled ``runs/release_1.5.sha256``. ``.ci/run`` from a clean checkout of 3281353 with an empty HOME passed in 823 s. At 37dcaf7 it passed again in 1,334 s, beside the release run.

Confirmation at b8a2bcb
-----------------------

After the record above and ``runs/signoff.csv`` were committed, ``make signoff`` without ``--record`` ran from a clean checkout of b8a2bcb in the same way, with the record check now judging every figure against that file. It ended with exit 0 after 8,707 s, and all 12 layout hashes were equal again:

.. code-block:: text

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_1g2_ovf: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_ar: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: SIGNOFF PASS for frozen eco 1g2 ovf lp ar
   layout_hash: PASS: 12 of 12 equal

``.ci/run`` from a clean checkout of b8a2bcb with an empty HOME passed in 979 s.
