diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -237,7 +237,9 @@
 
 The hash table has 1,024 buckets of two slots. Bucket ``b`` is word ``b[9:2]`` of hash bank ``b[1:0]``. The home bucket of key ``K`` is
 
-    ``home(K) = K[9:0] ^ K[19:10] ^ (K[23:20] << 6)``
+    ``home(K) = K[9:0] ^ K[19:10] ^ (K[23:20] << 6) ^ H``
+
+where ``H`` is the hash salt, a 10-bit copy of ``SALT`` kept beside the hash banks. Every insert, eviction and probe uses it. ``H`` is loaded from the core's configuration in the cycle that starts a hash clear and at no other time, so every stored key was inserted under the salt that probes it. The core loads a new configuration before each clear, which makes ``H`` equal to the configuration's ``SALT`` whenever ``prop_ready`` is 1. With ``SALT`` = 0 every home bucket, and so every result, is the same as in a block without a salt.
 
 A bucket word has these fields:
 
@@ -344,8 +346,8 @@
      - byte ``b`` of register ``m`` is ``W[4m + b]``
      - 0
    * - 0x0C
-     - reserved for the hash salt
-     - reads 0
+     - ``SALT``
+     - 9:0, hash salt
      - 0
    * - 0x10
      - ``STATUS``
@@ -372,17 +374,17 @@
      - 15:0
      - 0
 
-Registers 0x01 to 0x0B take effect in the core only through an update or ``rst_n``: after ``rst_n`` the core takes the registers as they then hold, values written since the last ``UPDATE`` included. A second ``UPDATE`` written while one is in progress is queued, with the ``RESTART`` bits of both combined, and copies the registers as they are when it is loaded. It runs after the update in progress as an update of its own, and whether the table is then read from group 0 once or twice is free. Bits outside a register's named fields are not stored and read 0. ``UPDATE`` also reads 1 while the core's own request after ``rst_n`` is pending. The counters saturate at 65,535, are cleared by ``rst_n`` only, and reach the ring within 64 ``ring_clk`` cycles of a change.
+Registers 0x01 to 0x0C take effect in the core only through an update or ``rst_n``: after ``rst_n`` the core takes the registers as they then hold, values written since the last ``UPDATE`` included. A second ``UPDATE`` written while one is in progress is queued, with the ``RESTART`` bits of both combined, and copies the registers as they are when it is loaded. It runs after the update in progress as an update of its own, and whether the table is then read from group 0 once or twice is free. Bits outside a register's named fields are not stored and read 0. ``UPDATE`` also reads 1 while the core's own request after ``rst_n`` is pending. The counters saturate at 65,535, are cleared by ``rst_n`` only, and reach the ring within 64 ``ring_clk`` cycles of a change.
 
 Updates
 ~~~~~~~
 
-Writing ``CONTROL`` with ``UPDATE`` = 1 copies registers 0x01 to 0x0B and ``RESTART`` into a transfer register and requests an update. The core then:
+Writing ``CONTROL`` with ``UPDATE`` = 1 copies registers 0x01 to 0x0C and ``RESTART`` into a transfer register and requests an update. The core then:
 
 1. holds ``prop_ready`` low, and lets every accepted proposal finish and leave;
 2. issues no new reads, and takes and discards every beat still outstanding;
 3. loads the new configuration;
-4. if ``RESTART`` was 1, or ``VS_x``, ``VS_y``, ``VS_z``, ``KEY_BASE``, ``FEATURE_BASE`` or ``LENGTH`` changed, empties the window, clears the hash banks (256 cycles) and starts reading again from voxel 0;
+4. if ``RESTART`` was 1, or ``VS_x``, ``VS_y``, ``VS_z``, ``KEY_BASE``, ``FEATURE_BASE``, ``LENGTH`` or ``SALT`` changed, empties the window, clears the hash banks (256 cycles) with the new hash salt loaded as the clear starts, and starts reading again from voxel 0;
 5. clears ``UPDATE`` and raises ``prop_ready``.
 
 Proposals accepted before ``prop_ready`` falls use the old configuration, and proposals accepted after the update use the new one. The host must not send a proposal it wants under the new configuration before ``UPDATE`` reads 0. A new frame in the same buffer needs ``RESTART``.
@@ -396,13 +398,13 @@
 
 - drops every proposal, point and read in progress. ``prop_ready``, ``pool_valid``, ``axi_arvalid`` and ``axi_rready`` are 0 from the third ``clk`` edge after ``rst_n`` falls until after it rises, so no port accepts a transfer while the logic behind it is in reset.
 - clears the counters, and ``STATUS`` bit 0 is 0. The core's status keeps reaching the ring while ``rst_n`` is held, so the ring reads the counters and ``STATUS`` bit 0 as 0 within 64 ``ring_clk`` cycles of the clear, as after any change. The other ring registers keep their values.
-- afterwards, the core clears the hash banks, requests the whole configuration from the ring (its own copy was reset) and takes the ring registers as they then hold, empties the window, and raises ``prop_ready`` when both are done. Reading starts again from voxel 0.
+- afterwards, the core requests the whole configuration from the ring (its own copy was reset) and takes the ring registers as they then hold. Once it is loaded, the core empties the window, clears the hash banks with the hash salt taken from it, and raises ``prop_ready`` when the clear is done. Reading starts again from voxel 0.
 - ``rst_n`` must be asserted together with the reset of the memory port, because read data already in flight cannot be matched after it.
 
 ``ring_rst_n`` alone:
 
 - returns the ring registers that the host writes to their reset values and drops any frame in progress. ``ring_dout_valid`` is 0, and bytes on ``ring_din`` are ignored, from the third ``ring_clk`` edge after ``ring_rst_n`` falls until after it rises.
-- leaves the core's configuration, the transfer register and all traffic alone. An update already requested completes with the values copied at the request, and ``UPDATE`` reads 1 until the core has taken it. An ``UPDATE`` still queued behind it is dropped. A configuration request from the core during the ring reset is served after it, with the reset values.
+- leaves the core's configuration, the hash salt, the transfer register and all traffic alone. An update already requested completes with the values copied at the request, its ``SALT`` included, and ``UPDATE`` reads 1 until the core has taken it. An ``UPDATE`` still queued behind it is dropped. A configuration request from the core during the ring reset is served after it, with the reset values.
 - leaves the ring's copy of ``STATUS`` and the counters as it is, unless the core is in reset or left it less than 64 ``clk`` cycles and three ``ring_clk`` cycles before; the copy then takes their reset values, which are also the core's. The status transfer starts again after the ring reset.
 
 Shared resources
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -152,14 +152,14 @@
 - An eviction clears the hash slot back to empty and lowers the count. Keys never move, so lanes probe while the refill unit works, and misses stay short after any number of window turnovers.
 - A proposal starts once every voxel up to its ``hi`` has been inserted or dropped, or the table is exhausted. The oldest voxel is evicted only when its key lies below every range still in use.
 - When the window is full and nothing can be evicted, only the oldest proposal, with nothing in flight, starts with what is present. A full chain makes its insert wait, and the voxel is dropped only when waiting cannot help.
-- An update first lets the accepted proposals leave and discards the outstanding reads. If it changes the table, it then empties the window and clears the hash banks in 256 cycles.
+- An update first lets the accepted proposals leave and discards the outstanding reads. If it changes the table or the salt, it then empties the window and clears the hash banks in 256 cycles.
 
 The exact rules, with the counters that record overflows, drops, bad keys and AXI errors, are in the interface specification (Window rules and Updates).
 
 Register ring
 -------------
 
-The ring is an 8-bit daisy chain on ``ring_clk``. Frames are addressed by hop count, so a node needs no ID strap. The frame format and the registers are in the interface specification (Register ring). Address 0x0C is reserved for the hash salt of the change order.
+The ring is an 8-bit daisy chain on ``ring_clk``. Frames are addressed by hop count, so a node needs no ID strap. The frame format and the registers are in the interface specification (Register ring). Address 0x0C holds the hash salt of the change order.
 
 Configuration crosses into ``clk`` from a transfer register on the ring side. The transfer register is loaded at an update request and is not cleared by ``ring_rst_n``. A toggle request and acknowledge over ``rpe_sync`` synchronizers carries it, and the core captures the data only when the synchronized request says so. The core takes an update only when it is idle. Status comes back in a four-phase handshake that the ring side leads: the ring asks, the core loads a snapshot and holds it, and the ring captures it and asks again once the core's answer has fallen. Neither reset cuts it, and the status reaches the ring within 64 ``ring_clk`` cycles.
 
@@ -170,7 +170,7 @@
 
 Both resets are synchronized by two flip-flops in their own domain and act synchronously, because ASAP7 scan flops have no asynchronous reset. Only control state is reset, and wide data registers are not.
 
-- After ``rst_n``, the refill unit clears the four hash banks in 256 cycles and the core requests a full configuration transfer from the ring registers, which ``rst_n`` does not reset. ``prop_ready`` stays low until both are done.
+- After ``rst_n``, the core requests a full configuration transfer from the ring registers, which ``rst_n`` does not reset. The refill unit then clears the four hash banks in 256 cycles, and the hash salt is loaded from the new configuration as the clear starts. ``prop_ready`` stays low until the clear is done.
 - After ``ring_rst_n`` alone, the ring registers return to their reset values and ``ring_dout_valid`` stays low during the reset. The core keeps its configuration, and traffic goes on.
 - No port accepts a transfer while the logic behind it is in reset.
 
@@ -827,7 +827,7 @@
    * - ``overlap``
      - two overlapping proposals back to back under ``pool_ready`` stalls, then a third that overflows the window and is counted, and a fourth that follows it
    * - ``drop``
-     - a clustered table that fills a chain, the drop counter, and a full chain while an older proposal is stalled
+     - a clustered table that fills a chain, the drop counter, and a full chain while an older proposal is stalled. Then a cluster whose chains drop keys under salt 0 and not under a salt that parts it, with salt updates in mid-traffic, right after each reset and across a ring reset
    * - ``reprogram``
      - a new table by update between proposals, and a new frame in the same buffer by restart, with a long memory latency
    * - ``faces``
