diff -ruN a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -17,7 +17,7 @@
   localparam longint STALL_LIMIT = 100000;
 
   typedef enum {
-    WRITE, EXPECT, UPDATE, RESTART, SEND, DRAIN, WAIT_WORDS, RESET_CORE, RESET_RING,
+    WRITE, EXPECT, UPDATE, RESTART, REQUEST, SETTLE, SEND, DRAIN, WAIT_WORDS, RESET_CORE, RESET_RING,
     ERROR_KEY, ERROR_FEATURE, MEASURE_FROM, LATENCY, SWAP_MEMORY, FINISH
   } command_t;
 
@@ -96,6 +96,8 @@
 
   // RUN SETTINGS
   string test = "";
+  string cases = "tests/cases";
+  string case_folder = "";
   int seed = 1;
   int pool_stall = 0;
   int ring_gap = 0;
@@ -138,8 +140,8 @@
   int latency_runs = 0;
 
   // RING
-  logic [31:0] ring_register[0:11];
-  logic [31:0] core_register[0:11];
+  logic [31:0] ring_register[0:12];
+  logic [31:0] core_register[0:12];
   byte unsigned ring_received[$];
   int ring_allowed = 0;
   int ring_reset_edges = 0;
@@ -176,6 +178,7 @@
       6: return 32'hFF_FFFF;
       7: return 32'hF;
       4, 5, 8, 9, 10, 11: return 32'hFFFF_FFFF;
+      12: return 32'h3FF;
       default: return 32'h0;
     endcase
   endfunction
@@ -202,6 +205,7 @@
     restart = restart_bit;
     for (int i = 1; i <= 6; i++)
       if (ring_register[i] != core_register[i]) restart = 1;
+    if (ring_register[12] != core_register[12]) restart = 1;
     core_register = ring_register;
     memory.request_update(base_address(core_register[4]), base_address(core_register[5]),
                           longint'(core_register[6]), restart);
@@ -519,7 +523,7 @@
   endfunction
 
   function automatic logic [31:0] register_value(input int address);
-    return address <= 11 ? ring_register[address] : 32'h0;
+    return address <= 12 ? ring_register[address] : 32'h0;
   endfunction
 
   task automatic ring_write(input int address, input logic [31:0] data);
@@ -529,17 +533,20 @@
     if ((old_value & known_bits(address)) !== (register_value(address) & known_bits(address)))
       fail($sformatf("write of register %h returned %h, expected the old value %h",
                      7'(address), old_value, register_value(address)));
-    if (address <= 11) ring_register[address] = data & register_mask(address);
+    if (address <= 12) ring_register[address] = data & register_mask(address);
   endtask
 
   task automatic ring_read(input int address, output logic [31:0] value);
     ring_access(0, address, 32'h0, value);
   endtask
 
-  task automatic ring_update(input bit restart);
-    logic [31:0] control;
+  task automatic ring_request(input bit restart);
     allow(40000 + PROPOSAL_BUDGET * (accepted.size() + send_queue.size()));
     ring_write(0, {30'h0, restart, 1'b1});
+  endtask
+
+  task automatic ring_settle();
+    logic [31:0] control;
     control = 1;
     while (control[0] !== 1'b0) begin
       ring_read(0, control);
@@ -549,6 +556,11 @@
     memory.finish_update();
   endtask
 
+  task automatic ring_update(input bit restart);
+    ring_request(restart);
+    ring_settle();
+  endtask
+
   // Garbage bytes are offered while the node ignores them. The read of GRID_X
   // that follows has its first byte sampled on the third ring_clk edge after
   // the release, the first edge out of reset, and must show the reset value.
@@ -617,6 +629,8 @@
         "expect":        begin kind = EXPECT;        arguments = 2; base = 16; end
         "update":        begin kind = UPDATE;        arguments = 0; end
         "restart":       begin kind = RESTART;       arguments = 0; end
+        "request":       begin kind = REQUEST;       arguments = 0; end
+        "settle":        begin kind = SETTLE;        arguments = 0; end
         "send":          begin kind = SEND;          arguments = 2; end
         "drain":         begin kind = DRAIN;         arguments = 0; end
         "wait_words":    begin kind = WAIT_WORDS;    arguments = 1; end
@@ -682,6 +696,8 @@
 
       UPDATE: ring_update(0);
       RESTART: ring_update(1);
+      REQUEST: ring_request(0);
+      SETTLE: ring_settle();
 
       SEND: queue_proposals(command_a[index], command_b[index]);
 
@@ -706,7 +722,7 @@
 
       MEASURE_FROM: measure_from = int'(command_a[index]);
       LATENCY: latency = command_a[index];
-      SWAP_MEMORY: memory.load(test, 1);
+      SWAP_MEMORY: memory.load(case_folder, 1);
       FINISH: finish_run();
       default: fail("unknown command");
     endcase
@@ -775,6 +791,8 @@
     logic [WORD_BITS-1:0] words[$];
 
     if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
+    void'($value$plusargs("cases=%s", cases));
+    case_folder = {cases, "/", test};
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("pool_stall=%d", pool_stall));
     void'($value$plusargs("ring_gap=%d", ring_gap));
@@ -786,10 +804,10 @@
     reset_ring_registers();
     core_register = ring_register;
 
-    read_hex($sformatf("tests/cases/%s/proposals.hex", test), 32, words);
+    read_hex($sformatf("%s/proposals.hex", case_folder), 32, words);
     proposals = new[words.size()];
     foreach (words[i]) proposals[i] = words[i][127:0];
-    read_hex($sformatf("tests/cases/%s/expected.hex", test), 65, words);
+    read_hex($sformatf("%s/expected.hex", case_folder), 65, words);
     if (words.size() != POINTS * proposals.size())
       fail($sformatf("expected.hex holds %0d words for %0d proposals", words.size(), proposals.size()));
     expected = new[words.size()];
@@ -799,8 +817,8 @@
       expected[i] = words[i][256:0];
     end
     words.delete();
-    memory.load(test, 0);
-    parse_script($sformatf("tests/cases/%s/script.txt", test));
+    memory.load(case_folder, 0);
+    parse_script($sformatf("%s/script.txt", case_folder));
     $display("bench: test %s, %0d proposals, %0d commands, seed %0d, clk period %0.3f ns",
              test, proposals.size(), command_kind.size(), seed, period_ns);
 
diff -ruN a/tb/rpe_tb_memory.sv b/tb/rpe_tb_memory.sv
--- a/tb/rpe_tb_memory.sv
+++ b/tb/rpe_tb_memory.sv
@@ -85,16 +85,16 @@
 
   // TABLE FILES
 
-  function automatic void load(input string test, input bit second);
+  function automatic void load(input string folder, input bit second);
     logic [WORD_BITS-1:0] words[$];
     string suffix;
     suffix = second ? "2" : "";
 
-    read_hex($sformatf("tests/cases/%s/keys%s.hex", test, suffix), 8, words);
+    read_hex($sformatf("%s/keys%s.hex", folder, suffix), 8, words);
     keys = new[words.size()];
     foreach (words[i]) keys[i] = words[i][31:0];
 
-    read_hex($sformatf("tests/cases/%s/features%s.hex", test, suffix), 64, words);
+    read_hex($sformatf("%s/features%s.hex", folder, suffix), 64, words);
     features = new[words.size()];
     foreach (words[i]) features[i] = words[i][255:0];
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -7,7 +7,7 @@
 line of every ``script.txt`` say where the files come from.
 
 The testbench runs once per case, selected with ``+test=NAME``, and reads ``tests/cases/NAME/`` from the
-repository root.
+repository root, or ``DIR/NAME/`` with ``+cases=DIR``.
 
 Files
 -----
@@ -54,6 +54,10 @@
        ``ring_clk`` cycles.
    * - ``update``, ``restart``
      - Write ``CONTROL`` = 1 or 3, then poll until bit 0 reads 0.
+   * - ``request``
+     - Write ``CONTROL`` = 1 and go on at once.
+   * - ``settle``
+     - Poll until bit 0 of ``CONTROL`` reads 0.
    * - ``send A B``
      - Queue proposals ``A`` to ``B`` - 1 for sending. Sending goes on while later commands run. A send either
        follows on the last new proposal or repeats proposals already sent, which must give the same words again.
