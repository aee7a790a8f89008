`timescale 1ns/1ps

// Four-state reset check of both resets from power-up and of each reset alone while the other side runs.
module rpe_reset_tb;

  localparam real CLK_PERIOD = 0.937;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PHASE = 3.331;
  localparam int QUIET_EDGE = 3;          // a reset has acted from this edge of its clock on
  localparam int CORE_RESET_CYCLES = 100;   // about nine ring_clk cycles
  localparam int RING_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 4000;      // clk cycles until prop_ready after a core reset
  localparam int STREAM_LIMIT = 20000;    // clk cycles for a table read and 216 points
  localparam int POINTS = 216;
  localparam int ERROR_LIMIT = 20;
  localparam logic [127:0] PROPOSAL = {1'b0, 15'd1000, 16'h0200, 16'h0200, 16'h0200,
                                       16'h0500, 24'h03C000, 24'h032000};
  localparam int TABLE_LENGTH = 300;      // reads still open when rst_n falls
  localparam logic [39:0] KEY_BASE = 40'h01_0000_0000;
  localparam logic [39:0] FEATURE_BASE = 40'h02_0000_0000;

  // PORTS
  // Data inputs are unknown whenever their valid is low.
  logic         clk = 0;
  logic         rst_n = 'x;
  logic         ring_clk = 0;
  logic         ring_rst_n = 'x;
  logic         prop_valid = 0;
  wire          prop_ready;
  logic [127:0] prop_data = 'x;
  wire          pool_valid;
  logic         pool_ready = 0;
  wire  [255:0] pool_data;
  wire          pool_last;
  wire          axi_arvalid;
  logic         axi_arready = 0;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  logic         axi_rvalid = 0;
  wire          axi_rready;
  logic [255:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 'x;
  logic [7:0]   ring_din = 'x;
  logic         ring_din_valid = 0;
  wire  [7:0]   ring_dout;
  wire          ring_dout_valid;
  wire  [15:0]  scan_out;

  rpe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .prop_valid      (prop_valid),
    .prop_ready      (prop_ready),
    .prop_data       (prop_data),
    .pool_valid      (pool_valid),
    .pool_ready      (pool_ready),
    .pool_data       (pool_data),
    .pool_last       (pool_last),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .scan_en         (1'b0),
    .scan_in         (16'hxxxx),
    .scan_out        (scan_out)
  );

  // CLOCKS
  initial forever #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
  end

  // RESULTS
  int errors = 0;
  string phase = "power-up";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t [%s]: %s", $realtime, phase, message);
    if (errors == ERROR_LIMIT) finish_run();
  endtask

  // CORE SIDE CHECKS
  // Counting starts at the first edge that sees rst_n low; from QUIET_EDGE on the core's
  // control outputs must be known for the rest of the run.
  int core_edges = 0;
  bit core_defined = 0;
  int unsigned random_state = 32'h2545_F491;
  longint pool_words = 0;
  int last_words = 0;
  int unknown_pool_data = 0;
  int unknown_address = 0;

  function automatic bit coin();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges++;
      if (core_edges >= QUIET_EDGE) core_defined = 1;
    end else begin
      core_edges = 0;
    end
    if (pool_valid === 1'b1 && pool_ready) begin
      pool_words++;
      if (pool_last === 1'b1) last_words++;
    end
  end

  // pool_last counts as a control output unless +last_as_data makes it data under pool_valid
  bit last_as_data = $test$plusargs("last_as_data");
  string core_names[5] = '{"prop_ready", "pool_valid", "pool_last", "axi_arvalid", "axi_rready"};
  int core_unknown[5];
  int ring_unknown = 0;

  always @(negedge clk) begin
    logic [4:0] controls;
    controls = {prop_ready, pool_valid, pool_last, axi_arvalid, axi_rready};
    if (core_defined) begin
      foreach (core_names[i]) begin
        if (core_names[i] == "pool_last" && last_as_data && pool_valid !== 1'b1) continue;
        if ($isunknown(controls[4 - i]) && core_unknown[i]++ == 0) fail($sformatf("%s unknown", core_names[i]));
      end
    end
    if (core_edges >= QUIET_EDGE && {prop_ready, pool_valid, axi_arvalid, axi_rready} !== 4'b0)
      fail($sformatf("core reset edge %0d: prop_ready %b pool_valid %b axi_arvalid %b axi_rready %b",
                     core_edges, prop_ready, pool_valid, axi_arvalid, axi_rready));
    if (pool_valid === 1'b1 && $isunknown({pool_data, pool_last})) fail("pool_data or pool_last unknown while pool_valid is high");
    if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arlen})) fail("read address unknown while axi_arvalid is high");
    if (pool_valid !== 1'b1 && $isunknown(pool_data)) unknown_pool_data++;
    if (axi_arvalid !== 1'b1 && $isunknown({axi_araddr, axi_arlen})) unknown_address++;
    pool_ready <= coin();
    axi_arready <= coin();
  end

  // RING SIDE CHECKS
  int ring_edges = 0;
  bit ring_defined = 0;
  longint ring_bytes = 0;
  int unknown_ring_dout = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_edges++;
      if (ring_edges >= QUIET_EDGE) ring_defined = 1;
    end else begin
      ring_edges = 0;
    end
    if (ring_dout_valid === 1'b1) ring_bytes++;
  end

  always @(negedge ring_clk) begin
    if (ring_defined && $isunknown(ring_dout_valid) && ring_unknown++ == 0) fail("ring_dout_valid unknown");
    if (ring_edges >= QUIET_EDGE && ring_dout_valid !== 1'b0)
      fail($sformatf("ring reset edge %0d: ring_dout_valid %b", ring_edges, ring_dout_valid));
    if (ring_dout_valid === 1'b1 && $isunknown(ring_dout)) fail("ring_dout unknown while ring_dout_valid is high");
    if (ring_dout_valid !== 1'b1 && $isunknown(ring_dout)) unknown_ring_dout++;
  end

  // MEMORY
  // Reads are answered in order, each beat after a random wait. The memory port is reset
  // with rst_n, as the interface requires, so reads in flight are dropped.
  logic [39:0] read_address[$];
  int read_beats[$];
  int beat = 0;
  bit beat_moved = 0;
  longint beats_taken = 0;

  function automatic logic [255:0] memory_word(input logic [39:0] address);
    logic [255:0] word;
    if (address < FEATURE_BASE) begin
      for (int i = 0; i < 8; i++) word[32*i +: 32] = 32'(4 * ((address - KEY_BASE) / 4 + i));
    end else begin
      word = {8{address[31:0]}};
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      read_address.delete();
      read_beats.delete();
      beat = 0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
        beats_taken++;
        beat_moved = 1;
        if (++beat == read_beats[0]) begin
          beat = 0;
          void'(read_address.pop_front());
          void'(read_beats.pop_front());
        end
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_address.push_back(axi_araddr);
        read_beats.push_back(int'(axi_arlen) + 1);
      end
    end
  end

  // A beat, once offered, stays until it is taken
  always @(negedge clk) begin
    if (!axi_rvalid || beat_moved) axi_rvalid = rst_n === 1'b1 && read_beats.size() > 0 && coin();
    if (read_beats.size() == 0) axi_rvalid = 0;
    beat_moved = 0;
    axi_rdata = axi_rvalid ? memory_word(read_address[0] + 40'(32 * beat)) : 'x;
    axi_rresp = axi_rvalid ? 2'b00 : 'x;
    axi_rlast = axi_rvalid ? beat == read_beats[0] - 1 : 'x;
  end

  task automatic wait_beats(input longint count);
    int cycles = 0;
    while (beats_taken < count) begin
      @(negedge clk);
      if (++cycles > STREAM_LIMIT) begin
        fail($sformatf("%0d of %0d read beats taken", beats_taken, count));
        finish_run();
      end
    end
    $display("%t [%s]: %0d read beats after %0d cycles, %0d reads open", $realtime, phase, beats_taken, cycles,
             read_beats.size());
  endtask

  // RING TRAFFIC
  // Frames pass to later nodes, and reads of STATUS and PROPOSALS come back from this node.
  // A ring reset waits for the end of a frame, and bytes offered during it are noise.
  bit ring_pause = 1;
  bit ring_idle = 1;
  int frames_sent = 0;
  logic [47:0] frame_queue[$];

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    frame_queue.push_back({8'h00, 1'b1, address, data[7:0], data[15:8], data[23:16], data[31:24]});
  endtask

  task automatic ring_byte(input logic [7:0] value);
    @(negedge ring_clk);
    ring_din = value;
    ring_din_valid = 1;
    if (coin()) begin
      @(negedge ring_clk);
      ring_din = 'x;
      ring_din_valid = 0;
    end
  endtask

  initial begin : ring_traffic
    logic [47:0] frame;
    forever begin
      @(negedge ring_clk);
      ring_din = 'x;
      ring_din_valid = 0;
      if (ring_pause || ring_rst_n !== 1'b1) continue;
      case (frames_sent % 4)
        0: frame = {8'h03, 8'h01, 32'h5A5A_0F0F};    // for the node three hops on
        1: frame = {8'h00, 8'h10, 32'h0};             // STATUS
        2: frame = {8'h85, 8'h91, 32'hFFFF_FFFF};     // already done
        default: frame = {8'h00, 8'h11, 32'h0};       // PROPOSALS
      endcase
      if (frame_queue.size()) frame = frame_queue.pop_front();
      ring_idle = 0;
      for (int i = 0; i < 6; i++) ring_byte(frame[47 - 8*i -: 8]);
      ring_idle = 1;
      frames_sent++;
    end
  end

  // RESETS
  task automatic reset_core();
    @(negedge clk);
    rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic reset_ring();
    ring_pause = 1;
    wait (ring_idle);
    @(negedge ring_clk);
    ring_rst_n = 0;
    for (int edge_number = 1; edge_number <= RING_RESET_CYCLES; edge_number++) begin
      @(negedge ring_clk);
      ring_din_valid = edge_number >= QUIET_EDGE && edge_number < RING_RESET_CYCLES - 2;
      ring_din = ring_din_valid ? 8'(random_state) : 'x;
    end
    ring_din = 'x;
    ring_din_valid = 0;
    ring_rst_n = 1;
    repeat (QUIET_EDGE) @(negedge ring_clk);
    ring_pause = 0;
  endtask

  // PROPOSALS
  task automatic wait_ready();
    int cycles = 0;
    while (prop_ready !== 1'b1) begin
      @(negedge clk);
      if (++cycles > READY_LIMIT) begin
        fail("prop_ready did not rise");
        finish_run();
      end
    end
    $display("%t [%s]: prop_ready high after %0d cycles", $realtime, phase, cycles);
  endtask

  task automatic send_proposal();
    wait_ready();
    prop_valid = 1;
    prop_data = PROPOSAL;
    do @(posedge clk); while (prop_ready !== 1'b1);
    @(negedge clk);
    prop_valid = 0;
    prop_data = 'x;
  endtask

  task automatic wait_words(input longint count);
    int cycles = 0;
    while (pool_words < count) begin
      @(negedge clk);
      if (++cycles > STREAM_LIMIT) begin
        fail($sformatf("%0d of %0d pooled words came out", pool_words, count));
        finish_run();
      end
    end
    $display("%t [%s]: %0d pooled words after %0d cycles", $realtime, phase, pool_words, cycles);
  endtask

  task automatic finish_run();
    foreach (core_names[i])
      $display("%s: unknown at %0d samples after its reset acted", core_names[i], core_unknown[i]);
    $display("ring_dout_valid: unknown at %0d samples after its reset acted", ring_unknown);
    $display("ring: %0d frames sent, %0d bytes out; read beats: %0d; pooled words: %0d", frames_sent, ring_bytes,
             beats_taken, pool_words);
    $display("data outputs unknown under a low valid (allowed): pool_data at %0d samples, axi_araddr/axi_arlen at %0d, ring_dout at %0d",
             unknown_pool_data, unknown_address, unknown_ring_dout);
    if (errors) $fatal(1, "RESET FAILED: %0d errors", errors);
    $display("RESET PASSED: both resets from X, rst_n alone, ring_rst_n alone%s",
             last_as_data ? "; pool_last checked only under pool_valid" : "");
    $finish;
  endtask

  // SEQUENCE
  longint bytes_before;
  longint words_before;
  longint words_during;
  longint beats_during;
  int reads_open;

  task automatic check_proposal(input longint first_word);
    wait_words(first_word + POINTS);
    repeat (100) @(negedge clk);
    if (pool_words != first_word + POINTS || last_words != 1)
      fail($sformatf("%0d pooled words and %0d last flags for one proposal", pool_words - first_word, last_words));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(2.0 * CLK_PERIOD + 0.21);
    phase = "both resets";
    rst_n = 0;
    #(1.7);
    ring_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    if (!core_defined || !ring_defined) fail("a reset was not seen to act");
    repeat (QUIET_EDGE) @(negedge ring_clk);
    ring_pause = 0;

    phase = "after both resets";
    send_proposal();
    last_words = 0;
    check_proposal(0);

    // A table that the core reads while rst_n falls
    phase = "configuration";
    ring_write(7'h04, 32'(KEY_BASE >> 8));
    ring_write(7'h05, 32'(FEATURE_BASE >> 8));
    ring_write(7'h06, TABLE_LENGTH);
    ring_write(7'h00, 32'h3);
    wait_beats(64);

    phase = "rst_n alone";
    bytes_before = ring_bytes;
    reads_open = read_beats.size();
    reset_core();
    repeat (QUIET_EDGE) @(negedge clk);
    if (ring_bytes == bytes_before) fail("the ring passed no byte during the core reset");
    $display("%t [%s]: %0d reads open when rst_n fell, %0d ring bytes out during the core reset", $realtime,
             phase, reads_open, ring_bytes - bytes_before);

    phase = "after rst_n";
    send_proposal();
    words_before = pool_words;
    last_words = 0;

    phase = "ring_rst_n alone";
    beats_during = beats_taken;
    words_during = pool_words;
    reset_ring();
    if (beats_taken == beats_during && pool_words == words_during)
      fail("no read beat and no pooled word moved during the ring reset");
    $display("%t [%s]: %0d read beats and %0d pooled words during the ring reset", $realtime, phase,
             beats_taken - beats_during, pool_words - words_during);

    phase = "after ring_rst_n";
    check_proposal(words_before);
    send_proposal();
    words_before = pool_words;
    last_words = 0;
    check_proposal(words_before);
    finish_run();
  end

  initial begin
    #(60_000.0);
    fail("time-out");
    finish_run();
  end

endmodule
