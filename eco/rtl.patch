diff -ruN a/rtl/rpe.sv b/rtl/rpe.sv
--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -183,6 +183,7 @@
   logic [127:0]          hash_response_data;
   logic                  clear_start;
   logic                  clear_busy;
+  logic [BUCKET_BITS-1:0] hash_salt;
   logic [LANES-1:0]      hit_valid;
   logic [LANES-1:0]      hit_ready;
   hit_t [LANES-1:0]      hit;
@@ -205,6 +206,8 @@
     .hash_response_data  (hash_response_data),
     .clear_start         (clear_start),
     .clear_busy          (clear_busy),
+    .config_salt         (core_config.salt),
+    .hash_salt           (hash_salt),
     .hit_valid           (hit_valid),
     .hit_ready           (hit_ready),
     .hit                 (hit)
@@ -239,6 +242,7 @@
     .hash_response_data  (hash_response_data),
     .clear_start         (clear_start),
     .clear_busy          (clear_busy),
+    .hash_salt           (hash_salt),
     .row_write_valid     (row_write_valid),
     .row_write_ready     (row_write_ready),
     .row_write_slot      (row_write_slot),
diff -ruN a/rtl/rpe_cfg_sync.sv b/rtl/rpe_cfg_sync.sv
--- a/rtl/rpe_cfg_sync.sv
+++ b/rtl/rpe_cfg_sync.sv
@@ -94,7 +94,8 @@
                  | (ring_config.grid_z != transfer_config.grid_z)
                  | (ring_config.key_base != transfer_config.key_base)
                  | (ring_config.feature_base != transfer_config.feature_base)
-                 | (ring_config.length != transfer_config.length);
+                 | (ring_config.length != transfer_config.length)
+                 | (ring_config.salt != transfer_config.salt);
 
   rpe_clock_gate u_transfer_gate (
     .clk         (ring_clk),
diff -ruN a/rtl/rpe_pkg.sv b/rtl/rpe_pkg.sv
--- a/rtl/rpe_pkg.sv
+++ b/rtl/rpe_pkg.sv
@@ -18,6 +18,7 @@
 
   // CONFIGURATION
   typedef struct packed {
+    logic [9:0]  salt;                    // hash salt
     logic [10:0] grid_x;
     logic [10:0] grid_y;
     logic [6:0]  grid_z;
diff -ruN a/rtl/rpe_probe.sv b/rtl/rpe_probe.sv
--- a/rtl/rpe_probe.sv
+++ b/rtl/rpe_probe.sv
@@ -24,6 +24,10 @@
   input  logic                   clear_start,
   output logic                   clear_busy,
 
+  // HASH SALT
+  input  logic [BUCKET_BITS-1:0] config_salt,
+  output logic [BUCKET_BITS-1:0] hash_salt,
+
   // HITS
   output logic [LANES-1:0]       hit_valid,
   input  logic [LANES-1:0]       hit_ready,
@@ -53,6 +57,19 @@
     end
   end
 
+  // HASH SALT
+  // Taken only as a clear starts. A salt that changed while keys are stored would strand them.
+  logic salt_clk;
+
+  rpe_clock_gate u_salt_gate (
+    .clk         (clk),
+    .enable      (clear_start),
+    .test_enable (scan_en),
+    .gated_clk   (salt_clk)
+  );
+
+  always_ff @(posedge salt_clk) hash_salt <= config_salt;
+
   // REFILL REQUESTS
   logic                refill_take;
   logic [BANKS-1:0]    refill_request;
@@ -85,6 +102,7 @@
       .scan_en        (scan_en),
       .stride_x       (stride_x),
       .stride_y       (stride_y),
+      .salt           (hash_salt),
       .point_valid    (quant_valid && quant_point.tag[1:0] == 2'(lane)),
       .point_ready    (point_ready[lane]),
       .point          (quant_point),
diff -ruN a/rtl/rpe_probe_lane.sv b/rtl/rpe_probe_lane.sv
--- a/rtl/rpe_probe_lane.sv
+++ b/rtl/rpe_probe_lane.sv
@@ -7,6 +7,7 @@
   input  logic                   scan_en,
   input  logic [17:0]            stride_x,
   input  logic [6:0]             stride_y,
+  input  logic [BUCKET_BITS-1:0] salt,
 
   // POINTS
   input  logic                   point_valid,
@@ -254,7 +255,7 @@
   logic [BUCKET_BITS-1:0] walk_home;
 
   assign walk_key = current.base_key + walk_x_term + {{15{walk_yz_term[8]}}, walk_yz_term};
-  assign walk_home = walk_key[9:0] ^ walk_key[19:10] ^ {walk_key[23:20], 6'd0};
+  assign walk_home = walk_key[9:0] ^ walk_key[19:10] ^ {walk_key[23:20], 6'd0} ^ salt;
 
   // ISSUE STAGE
   logic   issue_load;
diff -ruN a/rtl/rpe_refill.sv b/rtl/rpe_refill.sv
--- a/rtl/rpe_refill.sv
+++ b/rtl/rpe_refill.sv
@@ -31,6 +31,7 @@
   input  logic [127:0]            hash_response_data,
   output logic                    clear_start,
   input  logic                    clear_busy,
+  input  logic [BUCKET_BITS-1:0]  hash_salt,
 
   // FEATURE ROWS
   output logic                    row_write_valid,
@@ -210,6 +211,7 @@
     .hash_request_data   (hash_request_data),
     .hash_response_valid (hash_response_valid),
     .hash_response_data  (hash_response_data),
+    .hash_salt           (hash_salt),
     .row_write_valid     (row_write_valid),
     .row_write_ready     (row_write_ready),
     .row_write_slot      (row_write_slot),
diff -ruN a/rtl/rpe_ring.sv b/rtl/rpe_ring.sv
--- a/rtl/rpe_ring.sv
+++ b/rtl/rpe_ring.sv
@@ -131,10 +131,10 @@
   end
 
   // REGISTER WRITES
-  // Registers 0x01 to 0x0B have a clock gate each, and the reset loads through the gate
-  localparam int REGISTERS = 11;
-  localparam int WIDTH [REGISTERS] = '{11, 11, 7, 32, 32, 24, 4, 32, 32, 32, 32};
-  localparam logic [31:0] RESET [REGISTERS] = '{32'd176, 32'd200, 32'd10, 0, 0, 0, 0, 0, 0, 0, 0};
+  // Registers 0x01 to 0x0C have a clock gate each, and the reset loads through the gate
+  localparam int REGISTERS = 12;
+  localparam int WIDTH [REGISTERS] = '{11, 11, 7, 32, 32, 24, 4, 32, 32, 32, 32, 10};
+  localparam logic [31:0] RESET [REGISTERS] = '{32'd176, 32'd200, 32'd10, 0, 0, 0, 0, 0, 0, 0, 0, 0};
 
   logic [REGISTERS-1:0][31:0] register_value;
   logic                       write_strobe;
@@ -160,6 +160,7 @@
   end
 
   assign ring_config = '{
+    salt:         register_value[11][9:0],
     grid_x:       register_value[0][10:0],
     grid_y:       register_value[1][10:0],
     grid_z:       register_value[2][6:0],
@@ -203,6 +204,7 @@
       7'h09:   read_value = register_value[8];
       7'h0A:   read_value = register_value[9];
       7'h0B:   read_value = register_value[10];
+      7'h0C:   read_value = register_value[11];
       7'h10:   read_value = {30'b0, update_pending, ring_status.core_ready};
       7'h11:   read_value = {16'b0, ring_status.proposals};
       7'h12:   read_value = {16'b0, ring_status.overflows};
diff -ruN a/rtl/rpe_window.sv b/rtl/rpe_window.sv
--- a/rtl/rpe_window.sv
+++ b/rtl/rpe_window.sv
@@ -35,6 +35,7 @@
   output logic [127:0]               hash_request_data,
   input  logic                       hash_response_valid,
   input  logic [127:0]               hash_response_data,
+  input  logic [BUCKET_BITS-1:0]     hash_salt,
 
   // FEATURE ROWS
   output logic                       row_write_valid,
@@ -85,7 +86,7 @@
   endfunction
 
   function automatic logic [BUCKET_BITS-1:0] home_of(logic [KEY_BITS-1:0] key);
-    home_of = key[9:0] ^ key[19:10] ^ {key[23:20], 6'b000000};
+    home_of = key[9:0] ^ key[19:10] ^ {key[23:20], 6'b000000} ^ hash_salt;
   endfunction
 
   // In the count phase tag 1 reads the old home and tag 2 the new one
