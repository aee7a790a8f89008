`timescale 1ns/1ps

// Status transfer across resets, on the RTL.
//
// +case=traffic   Three proposals on a small table, then rst_n held: PROPOSALS and STATUS bit 0
//                 must read 0 over the ring (case A of the status transfer).
// +case=power     Both resets low from the start, ring_rst_n released and rst_n held: STATUS bit
//                 0, the five counters and OVERFLOW_LAST must read 0, from the first frame that
//                 the ring can take on. Run it from a random start state (case B).
// +case=pulses    rst_n pulses of 4 to 30 clk cycles at random times, with the clocks' phase
//                 drawn from the seed, then ring_rst_n pulses of 4 to 12 ring_clk cycles.
//
// Every case checks, at every ring_clk edge on which the ring side captures the core's status
// snapshot, that the snapshot was not loaded since the ring_clk edge before, so that it holds
// still for the whole cycle in which the ring may capture it; and that, once the core's status
// has held one value for 64 ring_clk cycles, the ring's copy equals it.
module rpe_status_tb;

  localparam real RING_HALF_PERIOD = 5.0;
  localparam int QUIET_EDGE = 3;          // a reset has acted from this edge of its clock on
  localparam int SETTLE = 64;             // ring_clk cycles for the counters to reach the ring
  localparam int READ_WAIT = 100;         // ring_clk cycles of rst_n before the reads
  localparam int POINTS = 216;
  localparam int STREAM_LIMIT = 200000;   // clk cycles
  localparam int ERROR_LIMIT = 20;
  localparam logic [127:0] PROPOSAL = {1'b0, 15'd1000, 16'h0200, 16'h0200, 16'h0200,
                                       16'h0500, 24'h03C000, 24'h032000};
  localparam int TABLE_LENGTH = 300;
  localparam logic [39:0] KEY_BASE = 40'h01_0000_0000;
  localparam logic [39:0] FEATURE_BASE = 40'h02_0000_0000;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         prop_valid = 0;
  wire          prop_ready;
  logic [127:0] prop_data = '0;
  wire          pool_valid;
  logic         pool_ready = 1;
  wire  [255:0] pool_data;
  wire          pool_last;
  wire          axi_arvalid;
  logic         axi_arready = 0;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  logic         axi_rvalid = 0;
  wire          axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 0;
  logic [7:0]   ring_din = '0;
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
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // RESULTS
  int errors = 0;
  string test_case = "traffic";
  string phase = "start";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %t [%s]: %s", $realtime, phase, message);
    if (errors == ERROR_LIMIT) finish_run();
  endtask

  // CLOCKS
  // clk runs at the design's period, +clk_ps overrides it; ring_clk starts at a phase drawn
  // from the seed, so that the two never keep one alignment.
  real clk_period = 0.937;
  real ring_phase;
  int seed = 1;

  initial begin
    int clk_ps;
    if ($value$plusargs("clk_ps=%d", clk_ps)) clk_period = clk_ps / 1000.0;
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase = 0.1 + ($urandom % 9800) / 1000.0;
  end

  initial begin
    #0.01;
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    #0.01;
    #(ring_phase);
    forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
  end

  // SNAPSHOT AND CAPTURE
  // The snapshot's load is its gated clock. The ring captures on an edge whose capture
  // enable was high before it. From the edge on which the ring reset has acted, the enable
  // must be known.
  realtime last_load = -1.0;
  realtime load_before = -1.0;
  realtime last_ring_edge = 0.0;
  realtime latest = 0.0;
  bit load_counted = 0;
  int captures = 0;
  int loads = 0;
  realtime closest = 1.0e9;
  int ring_reset_edges = 0;
  bit ring_started = 0;
  bit capture_unknown = 0;

  always @(posedge dut.u_cfg.snapshot_clk) begin
    load_before = load_counted ? last_load : -1.0;
    load_counted = ring_rst_n === 1'b1;
    last_load = $realtime;
    loads++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      if (++ring_reset_edges > QUIET_EDGE) ring_started = 1;
      load_counted = 0;               // the ring reset pauses the transfers, so delays restart
      load_before = -1.0;
    end else begin
      ring_reset_edges = 0;
    end
    if (dut.u_cfg.capture === 1'b1) begin
      captures++;
      if (last_load >= last_ring_edge)
        fail($sformatf("snapshot loaded %.3f ns before a ring capture edge, after the edge before it",
                       $realtime - last_load));
      if ($realtime - last_load < closest) closest = $realtime - last_load;
      // A change of the core's status after the load before reaches the ring on this edge
      if (load_before >= 0.0 && $realtime - load_before > latest) latest = $realtime - load_before;
    end else if (dut.u_cfg.capture !== 1'b0 && ring_started && !capture_unknown) begin
      capture_unknown = 1;
      fail("capture enable unknown after the ring reset acted");
    end
    last_ring_edge = $realtime;
  end

  // THE RING'S COPY FOLLOWS THE CORE
  // Once the core's status has held one value for SETTLE ring_clk cycles, the ring's copy must
  // equal it for as long as the value holds. A difference is reported once a value.
  logic [$bits(dut.u_cfg.core_status)-1:0] core_value;
  int core_steady = 0;
  int copy_checks = 0;
  bit copy_reported = 0;

  always @(posedge ring_clk) begin
    if (dut.u_cfg.core_status !== core_value) begin
      core_value = dut.u_cfg.core_status;
      core_steady = 0;
      copy_reported = 0;
    end else begin
      core_steady++;
    end
    if (core_steady >= SETTLE && !$isunknown(core_value) && ring_rst_n === 1'b1) begin
      copy_checks++;
      if (dut.u_cfg.ring_status !== core_value && !copy_reported) begin
        copy_reported = 1;
        fail($sformatf("the ring's status copy %h differs from the core's %h, held for %0d ring_clk cycles",
                       dut.u_cfg.ring_status, core_value, core_steady));
      end
    end
  end

  // MEMORY
  // Reads are answered in order, a beat a cycle, and dropped by rst_n.
  logic [39:0] read_address[$];
  int read_beats[$];
  int beat = 0;
  longint pool_words = 0;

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
    if (rst_n !== 1'b1) begin
      read_address.delete();
      read_beats.delete();
      beat = 0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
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
      if (pool_valid === 1'b1 && pool_ready) pool_words++;
    end
  end

  always @(negedge clk) begin
    axi_arready <= $urandom % 2;
    axi_rvalid = rst_n === 1'b1 && read_beats.size() > 0;
    axi_rdata = axi_rvalid ? memory_word(read_address[0] + 40'(32 * beat)) : '0;
    axi_rresp = 2'b00;
    axi_rlast = axi_rvalid && beat == read_beats[0] - 1;
  end

  // RING
  // One node: a frame for hop 0 comes back on ring_dout with the read value in bytes 2 to 5.
  logic [7:0] returned[$];

  always @(posedge ring_clk) begin
    if (ring_dout_valid === 1'b1) returned.push_back(ring_dout);
  end

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    logic [47:0] frame;
    int waited = 0;
    frame = {header, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    returned.delete();
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_din = frame[47 - 8*i -: 8];
      ring_din_valid = 1;
    end
    @(negedge ring_clk);
    ring_din_valid = 0;
    ring_din = '0;
    while (returned.size() < 6) begin
      @(negedge ring_clk);
      if (++waited > 20) begin
        fail($sformatf("frame for register %02h: %0d of 6 bytes came back", address, returned.size()));
        value = 'x;
        return;
      end
    end
    if (returned[0] !== 8'h80) fail($sformatf("frame for register %02h came back with header %02h", address, returned[0]));
    value = {returned[5], returned[4], returned[3], returned[2]};
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_frame(8'h00, {1'b1, address}, data, value);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    ring_frame(8'h00, {1'b0, address}, 32'h0, value);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s (register %02h) reads %h under mask %h, expected %h", name, address, value, mask, expected));
    else
      $display("%t [%s]: %s reads %h", $realtime, phase, name, value);
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    #($urandom % 400 / 1000.0);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic release_both();
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (QUIET_EDGE) @(negedge ring_clk);
  endtask

  // PROPOSALS
  task automatic wait_ready();
    int cycles = 0;
    while (prop_ready !== 1'b1) begin
      @(negedge clk);
      if (++cycles > STREAM_LIMIT) begin
        fail("prop_ready did not rise");
        finish_run();
      end
    end
  endtask

  task automatic send_proposal();
    wait_ready();
    prop_valid = 1;
    prop_data = PROPOSAL;
    do @(posedge clk); while (prop_ready !== 1'b1);
    @(negedge clk);
    prop_valid = 0;
    prop_data = '0;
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
  endtask

  task automatic wait_update();
    logic [31:0] value;
    int reads = 0;
    do begin
      ring_read(7'h00, value);
      if (++reads > 200) begin
        fail("UPDATE did not return to 0");
        finish_run();
      end
    end while (value[0] !== 1'b0);
  endtask

  // CASES
  task automatic case_traffic();
    phase = "configuration";
    release_both();
    ring_write(7'h04, 32'(KEY_BASE >> 8));
    ring_write(7'h05, 32'(FEATURE_BASE >> 8));
    ring_write(7'h06, TABLE_LENGTH);
    ring_write(7'h00, 32'h3);
    wait_update();
    phase = "three proposals";
    repeat (3) send_proposal();
    wait_words(3 * POINTS);
    repeat (SETTLE + 10) @(negedge ring_clk);
    expect_read(7'h11, 32'hFFFF_FFFF, 32'd3, "PROPOSALS");
    expect_read(7'h10, 32'h3, 32'h1, "STATUS");
    phase = "rst_n held";
    @(negedge clk);
    #($urandom % 400 / 1000.0);
    rst_n = 0;
    repeat (READ_WAIT) @(negedge ring_clk);
    expect_read(7'h11, 32'hFFFF_FFFF, 32'd0, "PROPOSALS");
    expect_read(7'h10, 32'h1, 32'h0, "STATUS bit 0");
    repeat (140) @(negedge ring_clk);
    expect_read(7'h11, 32'hFFFF_FFFF, 32'd0, "PROPOSALS");
    expect_read(7'h10, 32'h1, 32'h0, "STATUS bit 0");
    phase = "after rst_n";
    rst_n = 1;
    wait_ready();
    repeat (SETTLE + 10) @(negedge ring_clk);
    expect_read(7'h10, 32'h1, 32'h1, "STATUS bit 0");
  endtask

  task automatic case_power();
    phase = "power-up";
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    // The first frame that the ring takes after its reset, with no gap between its bytes:
    // byte 0 arrives on the third edge after ring_rst_n rises
    repeat (QUIET_EDGE - 2) @(negedge ring_clk);
    phase = "first frame";
    expect_read(7'h11, 32'hFFFF_FFFF, 32'd0, "PROPOSALS");
    expect_read(7'h10, 32'h1, 32'h0, "STATUS bit 0");
    phase = "rst_n held";
    repeat (READ_WAIT) @(negedge ring_clk);
    expect_read(7'h10, 32'h1, 32'h0, "STATUS bit 0");
    expect_read(7'h11, 32'hFFFF_FFFF, 32'd0, "PROPOSALS");
    expect_read(7'h12, 32'hFFFF_FFFF, 32'd0, "OVERFLOWS");
    expect_read(7'h13, 32'hFFFF_FFFF, 32'd0, "DROPS");
    expect_read(7'h14, 32'hFFFF_FFFF, 32'd0, "AXI_ERRORS");
    expect_read(7'h15, 32'hFFFF_FFFF, 32'd0, "BAD_KEYS");
    expect_read(7'h16, 32'hFFFF_FFFF, 32'd0, "OVERFLOW_LAST");
  endtask

  task automatic case_pulses();
    int pulses;
    int ring_pulses;
    if (!$value$plusargs("pulses=%d", pulses)) pulses = 400;
    if (!$value$plusargs("ring_pulses=%d", ring_pulses)) ring_pulses = 100;
    phase = "rst_n pulses";
    release_both();
    for (int i = 0; i < pulses; i++) begin
      #(($urandom % 200000) / 1000.0);
      core_reset_pulse(4 + $urandom % 27);
    end
    repeat (SETTLE + 10) @(negedge ring_clk);
    phase = "ring_rst_n pulses";
    for (int i = 0; i < ring_pulses; i++) begin
      #(($urandom % 200000) / 1000.0);
      @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (4 + $urandom % 9) @(negedge ring_clk);
      ring_rst_n = 1;
    end
    repeat (SETTLE + 10) @(negedge ring_clk);
    phase = "end";
    expect_read(7'h11, 32'hFFFF_FFFF, 32'd0, "PROPOSALS");
  endtask

  task automatic finish_run();
    $display("status: %0d snapshot loads, %0d ring captures, closest load %.3f ns before a capture edge, %0d copy checks",
             loads, captures, closest, copy_checks);
    $display("status: every capture %.3f ns or more after its snapshot's load; a change of the core's status reaches the ring's copy at most %.3f ns later",
             closest, latest);
    if (errors) $fatal(1, "STATUS FAILED: case %s, seed %0d, clk %.3f ns, %0d errors", test_case, seed, clk_period, errors);
    $display("STATUS PASSED: case %s, seed %0d, clk %.3f ns", test_case, seed, clk_period);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1;
    case (test_case)
      "traffic": case_traffic();
      "power":   case_power();
      "pulses":  case_pulses();
      default: begin
        fail($sformatf("no case '%s'", test_case));
      end
    endcase
    if (captures == 0) fail("the ring captured no snapshot");
    if (copy_checks == 0) fail("the ring's copy was never compared");
    finish_run();
  end

endmodule
