Interface specification
=======================

Taurage-RPE takes 3D proposals on a 128-bit stream, divides each into a 6x6x6 grid of points, looks up the occupied voxels around every point in a hash table, and returns one 256-bit pooled word per point. Voxel features come from a table in system memory, read over a 256-bit AXI4 read port into a window of 1,024 voxels. Configuration and status travel on an 8-bit register ring.

Every figure below is exact. The reference model in ``model/`` follows this document bit for bit, and the testbench compares every pooled word with it.

Ports
-----

All ports are synchronous to ``clk`` except the ring ports (``ring_clk``) and the resets. Inputs go straight to a flip-flop and outputs come from a flip-flop, except ``pool_ready`` and ``axi_arready``, which steer the load enables of their own port's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 937 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``; must run whenever ``rst_n`` is high
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``prop_valid``, ``prop_ready``
     - in, out
     - 1, 1
     - proposal handshake
   * - ``prop_data``
     - in
     - 128
     - proposal word
   * - ``pool_valid``, ``pool_ready``
     - out, in
     - 1, 1
     - pooled point handshake
   * - ``pool_data``
     - out
     - 256
     - pooled point, 32 INT8 channels
   * - ``pool_last``
     - out
     - 1
     - last point (215) of a proposal
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one (0 to 7)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rdata``
     - in
     - 256
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - read response
   * - ``axi_rlast``
     - in
     - 1
     - last beat of a burst
   * - ``ring_din``, ``ring_din_valid``
     - in
     - 8, 1
     - ring bytes from the previous node
   * - ``ring_dout``, ``ring_dout_valid``
     - out
     - 8, 1
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

A transfer takes place on a rising edge of ``clk`` where valid and ready are both 1. A valid, once raised, stays up with its data unchanged until the transfer. ARSIZE is 32 bytes, ARBURST is INCR and ARID is 0 on every read; these are not ports.

Proposal word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - ``cx``
     - signed, voxel units, 12 fraction bits
   * - 47:24
     - ``cy``
     - signed, voxel units, 12 fraction bits
   * - 63:48
     - ``cz``
     - signed, voxel units, 8 fraction bits
   * - 79:64
     - ``l`` (along x before rotation)
     - unsigned, voxel units, 8 fraction bits
   * - 95:80
     - ``w`` (along y before rotation)
     - unsigned, voxel units, 8 fraction bits
   * - 111:96
     - ``h`` (along z)
     - unsigned, voxel units, 8 fraction bits
   * - 126:112
     - ``yaw``
     - unsigned, angle = yaw x 2 pi / 32768, counter-clockwise about z
   * - 127
     - ``op``
     - 0 max, 1 distance-weighted sum

Grid points
-----------

All arithmetic is on integers. ``>>>`` is an arithmetic shift (floor), and the names below stand for the raw integer fields.

Sine and cosine of the yaw come from a 14-step CORDIC on the angle within its quadrant:

1. ``q = yaw[14:13]`` and ``z = yaw[12:0] << 5`` (angle in units of 2 pi / 2^20).
2. ``x = 9949``, ``y = 0``.
3. For ``i = 0 .. 13``: if ``z >= 0`` then ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]``, with all three updated from the old values.
4. ``T = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20``.
5. By quadrant, ``(cos, sin)`` is ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or ``(y, -x)`` for ``q`` = 0, 1, 2, 3. Both have 14 fraction bits.

Per proposal, with ``s_l = (l * 5461) >> 8``, ``s_w = (w * 5461) >> 8`` and ``s_h = (h * 5461) >> 8`` (a twelfth of the size, 16 fraction bits):

- ``A = (s_l * cos) >>> 18``, ``B = (s_l * sin) >>> 18``, ``C = (s_w * sin) >>> 18``, ``D = (s_w * cos) >>> 18``, ``E = s_h >> 4``.

Point ``p = 36 i + 6 j + k`` (``i``, ``j``, ``k`` from 0 to 5, ``i`` slowest) lies at, in units of 2^-12 voxel:

- ``x = cx + (2i - 5) A - (2j - 5) C``
- ``y = cy + (2i - 5) B + (2j - 5) D``
- ``z = (cz << 4) + (2k - 5) E``

These sums never overflow 26 signed bits. The point's voxel is ``vx = x >>> 12``, ``vy = y >>> 12``, ``vz = z >>> 12``, and its fraction is ``fx = x[11:8]`` (likewise ``fy``, ``fz``), as 4-bit unsigned values.

Neighbours and voxel index
--------------------------

The grid has ``VS_x`` x ``VS_y`` x ``VS_z`` voxels. The linear index of voxel ``(X, Y, Z)`` is ``(X * VS_y + Y) * VS_z + Z``, taken modulo 2^24 (Eq. (4) of the reference document, Sun et al., "Energy-Efficient FPGA Implementation of 3D K-Nearest Neighbor Search for LIDAR Localization and Mapping in Intelligent Vehicles", Section III). A configuration whose product exceeds 2^24 is not supported.

Each point has 27 neighbours ``(vx + dx, vy + dy, vz + dz)`` with ``dx``, ``dy``, ``dz`` in -1, 0, 1, numbered ``n = 9 (dx + 1) + 3 (dy + 1) + (dz + 1)``. A neighbour with any coordinate outside ``0 .. VS - 1`` of its axis is a miss and is never looked up, because its index would alias onto another voxel.

The weight index of a neighbour comes from its squared distance to the point, in units of 1/256 voxel^2:

- ``ex = 16 dx + 8 - fx`` (likewise ``ey``, ``ez``)
- ``d = ex^2 + ey^2 + ez^2``
- ``widx = min(15, d >> 6)``

The pooled value of a point is taken over its first 16 occupied neighbours in ascending ``n`` (the per-voxel cap of Sun et al., Section IV). Occupied means present in the window when the proposal starts (see Window).

Index range of a proposal
-------------------------

Each proposal has a conservative index range ``[lo, hi]``:

- ``X_lo = ((cx - 5|A| - 5|C|) >>> 12) - 1`` and ``X_hi = ((cx + 5|A| + 5|C|) >>> 12) + 1``, both clamped to ``0 .. VS_x - 1``.
- ``Y_lo``, ``Y_hi`` alike with ``cy``, ``B`` and ``D``; ``Z_lo``, ``Z_hi`` with ``cz << 4`` and ``E``.
- ``lo = (X_lo * VS_y + Y_lo) * VS_z + Z_lo``, ``hi = (X_hi * VS_y + Y_hi) * VS_z + Z_hi``.

Every in-grid neighbour index of the proposal lies in ``[lo, hi]``. Proposals must arrive in non-decreasing order of ``lo``, counted afresh after a reset or an update that empties the window (Updates, step 4). The result of a proposal that breaks the order is not defined, because it can miss voxels that an earlier proposal let go, or read rows that replaced them.

Pooling
-------

Features are signed INT8. Accumulators are signed 16-bit, ``sat16`` clamps to -32768 .. 32767 and ``sat8`` to -128 .. 127. For each channel ``c`` and each kept neighbour row ``f`` in ascending ``n``:

.. list-table::
   :header-rows: 1

   * - ``op``
     - First row
     - Later rows
   * - 0 (max)
     - ``acc = f``
     - ``acc = max(acc, f)``
   * - 1 (weighted sum)
     - ``acc = W[widx] * f``
     - ``acc = sat16(acc + W[widx] * f)``

``W`` holds 16 unsigned 8-bit weights. A point with no kept rows has ``acc = 0``. Because the sum saturates at every step, the order of rows matters, and it is always ascending ``n``.

Pooled word
-----------

Point ``p`` of each proposal leaves as one transfer, in proposal order and then ascending ``p``:

- ``pool_data[8c+7 : 8c] = sat8(acc_c >>> SHIFT)`` for channel ``c`` = 0 .. 31.
- ``pool_last`` = 1 for ``p`` = 215 only.

The result never depends on ``pool_ready``, ``axi_arready``, ``axi_rvalid``, bank conflicts or the arrival time of proposals.

Voxel table in memory
---------------------

The host keeps a table of ``LENGTH`` voxels sorted by strictly increasing index, as two arrays:

- Keys at ``KEY_BASE``: voxel ``v`` is the 32-bit little-endian word at ``KEY_BASE + 4v``. A key word of 2^24 or more is a bad key.
- Features at ``FEATURE_BASE``: voxel ``v`` is the 32 bytes at ``FEATURE_BASE + 32v``, channel ``c`` in byte ``c``.

Both bases are 256-byte aligned. The table is read in groups of eight voxels. Group ``g`` takes one single-beat read of its key words (``KEY_BASE + 32g``, ``axi_arlen`` 0) and one burst of its feature rows (``FEATURE_BASE + 256g``, ``axi_arlen`` = voxels in the group minus one). The last group can be short. The rest of its key beat is read and ignored, so that memory must be readable. Key reads go in group order and feature reads go in group order. A group's key read comes before its feature read, and otherwise the two kinds interleave freely, so keys can be read ahead of free window slots. No burst crosses a 4 KB boundary. After a reset or a restart, reading begins again at group 0.

Reads return in order, since all use ID 0. Several reads can be outstanding. ``axi_rready`` can fall while beats are waiting for a window slot. A beat whose ``axi_rresp`` is not OKAY drops the group's voxels (a bad key beat drops all eight, a bad feature beat its voxel) and counts in ``AXI_ERRORS``. ``axi_rlast`` is checked against the expected burst length; a mismatch also counts as an error.

Window
------

The window holds up to 1,024 voxels. Voxel ``v`` of the table goes to window slot ``v mod 1024``, so slots fill and free in table order. Feature bank pair ``k = slot[1:0]`` holds the row at address ``slot[9:2]``; bank ``2k`` takes channels 0 to 15 and bank ``2k+1`` channels 16 to 31.

Hash table
~~~~~~~~~~

The hash table has 1,024 buckets of two slots. Bucket ``b`` is word ``b[9:2]`` of hash bank ``b[1:0]``. The home bucket of key ``K`` is

    ``home(K) = K[9:0] ^ K[19:10] ^ (K[23:20] << 6)``

A bucket word has these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 34, 33:10, 9:0
     - slot 0: valid, key, window slot
   * - 98, 97:74, 73:64
     - slot 1: valid, key, window slot
   * - 37:35
     - displaced count: live keys whose home is this bucket, stored in a later bucket
   * - 46:38
     - unused, written 0
   * - 110:99
     - back reference of window slot ``b``: valid, bucket (10 bits), slot
   * - 127:111, 63:47
     - unused, written 0

The chain of key ``K`` is buckets ``home(K) + m`` (mod 1,024) for ``m`` = 0 .. 3, one in each bank.

- Insert: the key goes into the first empty slot of its chain (bucket order, slot 0 first). The slot is written first. Then, if the bucket is not the home bucket, the home bucket's displaced count rises by one, and the back reference of the voxel's window slot is set.
- Eviction of the oldest voxel: its back reference gives the hash slot, which is cleared to empty. The home bucket's count then falls by one if the slot was displaced, and the back reference is cleared.
- Probe for key ``K``: the home bucket is read. A matching valid slot is a hit. With no match, the probe stops as a miss if the home bucket's displaced count is 0, and otherwise reads the later buckets of the chain until a match or the fourth bucket. The counts of later buckets are not used, because they count other homes.

Keys never move, so probes and the refill unit can share the banks in any order.

Window rules
~~~~~~~~~~~~

A proposal is waiting from acceptance until it starts, and in flight from its start until its point 215 leaves the aggregator. ``L`` is the ``lo`` of the oldest proposal in flight, or of the oldest waiting one if none is in flight; with neither there is no ``L``.

- The refill unit reads the table in order while window slots are free. When the window is full, the oldest voxel is evicted if its key is below ``L``. A slot whose voxel was dropped holds nothing and is freed as soon as it is the oldest.
- A waiting proposal starts, when the one before it has started, as soon as every table voxel with a key up to its ``hi`` has been inserted or dropped, or the table is exhausted. The refill unit reads keys ahead of the free window slots, and the decision waits for the key of the next voxel, so a window that fills exactly at ``hi`` is not an overflow. A bad next key is dropped before the decision.
- If the window is full, its oldest voxel cannot be evicted and no proposal is in flight, the oldest waiting proposal starts with what is present, and ``OVERFLOWS`` counts it. A younger proposal never does this. It waits for the older ones to retire. When the window holds 1,024 voxels, the decision waits for the next voxel's feature beat, and a next voxel with a bad key or a failed key or feature beat is dropped before it, without a slot.
- An insert whose chain is full evicts the oldest voxel while that is allowed. If nothing can be evicted, it waits while a proposal is in flight, while none is waiting, or while its key is above ``hi`` of the oldest waiting proposal. Otherwise it is dropped and ``DROPS`` counts it.
- A bad key is dropped and counted in ``BAD_KEYS``. A voxel dropped for a bad key or an error response takes its window slot without waiting for it to be free, holds nothing, and counts towards the 1,024 slots until it is the oldest.
- ``AXI_ERRORS`` counts every beat whose response is not OKAY and every ``axi_rlast`` that disagrees with the burst length; beats are framed by ``axi_arlen``. A bad key in a key beat that failed counts only as an error. Beats discarded during a restart are not counted. A failed beat is counted when the refill takes it in table order, which can be long after it arrived.

With sorted proposals, no overflow and no drop, a proposal sees exactly the table voxels whose keys lie in ``[lo, hi]``. In general the window is always a run of consecutive table voxels, less the dropped ones, and the outcome of every case above is fixed by the inputs alone.

Register ring
-------------

The ring is a daisy chain of nodes, each passing bytes from ``ring_din`` to ``ring_dout`` two ``ring_clk`` edges later (an input register and an output register). A frame is six bytes, counted on ``ring_din_valid``, and bytes of a frame may have gaps between them:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - bit 7 done, bits 6:0 hop count
   * - 1
     - bit 7 write, bits 6:0 register address
   * - 2 to 5
     - data, bits 7:0 first

A node forwards a frame whose done bit is 1 unchanged. It forwards a frame whose hop count is not 0 with the count less one. A frame with done 0 and hop count 0 is for this node. The node sets the done bit, writes the data into the register at the last byte if the write bit is 1, and replaces the four data bytes with the register's value as it was when byte 1 arrived. An address that names no register reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x00
     - ``CONTROL``
     - 0 ``UPDATE`` (write 1 to request an update; reads 1 until the core has taken it), 1 ``RESTART`` (reads the value last written)
     - 0
   * - 0x01
     - ``GRID_X``
     - 10:0 ``VS_x``
     - 176
   * - 0x02
     - ``GRID_Y``
     - 10:0 ``VS_y``
     - 200
   * - 0x03
     - ``GRID_Z``
     - 6:0 ``VS_z``
     - 10
   * - 0x04
     - ``KEY_BASE``
     - 31:0, address bits 39:8
     - 0
   * - 0x05
     - ``FEATURE_BASE``
     - 31:0, address bits 39:8
     - 0
   * - 0x06
     - ``LENGTH``
     - 23:0, voxels in the table
     - 0
   * - 0x07
     - ``SHIFT``
     - 3:0, output shift
     - 0
   * - 0x08 to 0x0B
     - ``WEIGHTS0`` to ``WEIGHTS3``
     - byte ``b`` of register ``m`` is ``W[4m + b]``
     - 0
   * - 0x0C
     - reserved for the hash salt
     - reads 0
     - 0
   * - 0x10
     - ``STATUS``
     - 0 core ready: 1 while the core is out of reset, configured and not in an update (``prop_ready`` can still be 0 while points back up); 1 update pending
     - 0
   * - 0x11
     - ``PROPOSALS``
     - 15:0, proposals retired: a proposal counts once its point 215 has entered the output stage, which holds up to two words, so ``PROPOSALS`` can rise before ``pool_last`` has transferred
     - 0
   * - 0x12
     - ``OVERFLOWS``
     - 15:0
     - 0
   * - 0x13
     - ``DROPS``
     - 15:0
     - 0
   * - 0x14
     - ``AXI_ERRORS``
     - 15:0
     - 0
   * - 0x15
     - ``BAD_KEYS``
     - 15:0
     - 0

Registers 0x01 to 0x0B take effect in the core only through an update or ``rst_n``: after ``rst_n`` the core takes the registers as they then hold, values written since the last ``UPDATE`` included. A second ``UPDATE`` written while one is in progress is queued, with the ``RESTART`` bits of both combined, and copies the registers as they are when it is loaded. It runs after the update in progress as an update of its own, and whether the table is then read from group 0 once or twice is free. Bits outside a register's named fields are not stored and read 0. ``UPDATE`` also reads 1 while the core's own request after ``rst_n`` is pending. The counters saturate at 65,535, are cleared by ``rst_n`` only, and reach the ring within 64 ``ring_clk`` cycles of a change.

Updates
~~~~~~~

Writing ``CONTROL`` with ``UPDATE`` = 1 copies registers 0x01 to 0x0B and ``RESTART`` into a transfer register and requests an update. The core then:

1. holds ``prop_ready`` low, and lets every accepted proposal finish and leave;
2. issues no new reads, and takes and discards every beat still outstanding;
3. loads the new configuration;
4. if ``RESTART`` was 1, or ``VS_x``, ``VS_y``, ``VS_z``, ``KEY_BASE``, ``FEATURE_BASE`` or ``LENGTH`` changed, empties the window, clears the hash banks (256 cycles) and starts reading again from voxel 0;
5. clears ``UPDATE`` and raises ``prop_ready``.

Proposals accepted before ``prop_ready`` falls use the old configuration, and proposals accepted after the update use the new one. The host must not send a proposal it wants under the new configuration before ``UPDATE`` reads 0. A new frame in the same buffer needs ``RESTART``.

Resets
------

Both resets are asserted and released asynchronously, synchronized in their own domain by two flip-flops, and act synchronously. Hold each for at least four cycles of its clock. The logic leaves a reset on the third edge of its clock after the pin rises, and a port can transfer from that edge on. At power-up both resets are asserted, and the first frame after the ring reset reads ``STATUS`` bit 0 and the counters as 0 while ``rst_n`` is held.

``rst_n`` alone:

- drops every proposal, point and read in progress. ``prop_ready``, ``pool_valid``, ``axi_arvalid`` and ``axi_rready`` are 0 from the third ``clk`` edge after ``rst_n`` falls until after it rises, so no port accepts a transfer while the logic behind it is in reset.
- clears the counters, and ``STATUS`` bit 0 is 0. The core's status keeps reaching the ring while ``rst_n`` is held, so the ring reads the counters and ``STATUS`` bit 0 as 0 within 64 ``ring_clk`` cycles of the clear, as after any change. The other ring registers keep their values.
- afterwards, the core clears the hash banks, requests the whole configuration from the ring (its own copy was reset) and takes the ring registers as they then hold, empties the window, and raises ``prop_ready`` when both are done. Reading starts again from voxel 0.
- ``rst_n`` must be asserted together with the reset of the memory port, because read data already in flight cannot be matched after it.

``ring_rst_n`` alone:

- returns the ring registers that the host writes to their reset values and drops any frame in progress. ``ring_dout_valid`` is 0, and bytes on ``ring_din`` are ignored, from the third ``ring_clk`` edge after ``ring_rst_n`` falls until after it rises.
- leaves the core's configuration, the transfer register and all traffic alone. An update already requested completes with the values copied at the request, and ``UPDATE`` reads 1 until the core has taken it. An ``UPDATE`` still queued behind it is dropped. A configuration request from the core during the ring reset is served after it, with the reset values.
- leaves the ring's copy of ``STATUS`` and the counters as it is, unless the core is in reset or left it less than 64 ``clk`` cycles and three ``ring_clk`` cycles before; the copy then takes their reset values, which are also the core's. The status transfer starts again after the ring reset.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes, or a lane and the refill unit, want one hash bank
     - one is granted a cycle, order free; results unchanged
   * - Probe against insert of another key
     - order free; a proposal's voxels are all inserted before it starts
   * - Probe against eviction
     - order free; evicted keys are below ``L``, outside every range in flight
   * - Feature read against a refill row write on one bank pair
     - order free; the row written is never one that a started proposal reads
   * - Several lanes with a hit in one cycle
     - one row a cycle goes to the aggregator, order free between points, rows of one point in ascending ``n``
   * - Retirement read against the last row's write of the same point
     - retirement sees the last row
   * - Update request against traffic
     - as in Updates
   * - ``pool_ready`` held low
     - points wait in order; lanes stop 64 points ahead of retirement

Throughput
----------

The aggregator takes one neighbour row a cycle at ``AGG_LANES`` = 32, and one every two cycles at 16. With short chains, no refill stalls and 16 rows for every point, a proposal takes about 216 x 16 = 3,456 cycles, and at most 3,600 in steady state.
