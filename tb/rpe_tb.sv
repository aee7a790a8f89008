`timescale 1ns/1ps

module rpe_tb;
  import rpe_tb_pkg::*;

  localparam int POINTS = 216;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int QUIET_EDGE = 3;          // outputs are quiet from this edge of a reset on
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PHASE = 3.331;
  localparam int COUNTER_SETTLE = 200;    // ring_clk cycles before a status read
  localparam int RING_TIMEOUT = 400;      // ring_clk cycles for a frame to come back
  localparam int FRAME_BUDGET = 600;      // ring_clk cycles for one frame, gaps included
  localparam longint PROPOSAL_BUDGET = 20000;
  localparam longint STEADY_CYCLES = 3600;  // per proposal, scaled to 32 aggregator lanes
  localparam longint STALL_LIMIT = 100000;

  typedef enum {
    WRITE, EXPECT, UPDATE, RESTART, SEND, DRAIN, WAIT_WORDS, RESET_CORE, RESET_RING,
    ERROR_KEY, ERROR_FEATURE, MEASURE_FROM, LATENCY, SWAP_MEMORY, FINISH
  } command_t;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         prop_valid = 0;
  wire          prop_ready;
  logic [127:0] prop_data = '0;
  wire          pool_valid;
  logic         pool_ready = 0;
  wire  [255:0] pool_data;
  wire          pool_last;
  wire          axi_arvalid;
  wire          axi_arready;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire          axi_rvalid;
  wire          axi_rready;
  wire  [255:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;
  logic [7:0]   ring_din = '0;
  logic         ring_din_valid = 0;
  wire  [7:0]   ring_dout;
  wire          ring_dout_valid;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  rpe_tb_memory memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // RUN SETTINGS
  string test = "";
  int seed = 1;
  int pool_stall = 0;
  int ring_gap = 0;
  real period_ns = 0.937;
  int unsigned pool_random = 3;
  int unsigned ring_random = 4;
  int unsigned data_random = 5;

  // TEST DATA
  logic [127:0] proposals[];
  logic [256:0] expected[];
  command_t command_kind[$];
  longint command_a[$];
  longint command_b[$];
  int command_line[$];
  bit command_done[$];
  bit finished = 0;
  int current_line = 0;

  // PROPOSAL TRAFFIC
  int send_queue[$];                      // proposals not yet taken by the core
  int accepted[$];                        // taken, words still due
  longint accepted_cycle[$];
  bit accepted_idle[$];                   // taken by an idle core while a latency is set
  int point = 0;
  longint words_received = 0;
  longint cycle = 0;
  longint deadline = 50000;
  longint last_progress = 0;
  int core_reset_edges = 0;
  bit core_outputs_defined = 0;
  bit pool_waiting = 0;
  logic [255:0] held_data = '0;
  logic held_last = 0;
  int finished_index[$];
  longint finished_cycle[$];
  realtime finished_ns[$];
  int measure_from = -1;
  longint latency = 0;
  int latency_runs = 0;

  // RING
  logic [31:0] ring_register[0:11];
  logic [31:0] core_register[0:11];
  byte unsigned ring_received[$];
  int ring_allowed = 0;
  int ring_reset_edges = 0;
  bit ring_outputs_defined = 0;

  // CLOCKS
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0) fail($sformatf("bad +period_ns %f", period_ns));
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) clk = 1;
      #(period_ns - high) clk = 0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1;
      #(RING_HALF_PERIOD) ring_clk = 0;
      #(RING_HALF_PERIOD);
    end
  end

  // REGISTER SHADOW

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      0: return 32'h3;
      1, 2: return 32'h7FF;
      3: return 32'h7F;
      6: return 32'hFF_FFFF;
      7: return 32'hF;
      4, 5, 8, 9, 10, 11: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_ring_registers();
    foreach (ring_register[i]) ring_register[i] = 0;
    ring_register[1] = 176;
    ring_register[2] = 200;
    ring_register[3] = 10;
  endfunction

  function automatic logic [39:0] base_address(input logic [31:0] register);
    return {register, 8'h00};
  endfunction

  function automatic void core_takes_registers();
    core_register = ring_register;
    memory.restart_table(base_address(core_register[4]), base_address(core_register[5]),
                         longint'(core_register[6]));
  endfunction

  function automatic void request_update(input bit restart_bit);
    bit restart;
    restart = restart_bit;
    for (int i = 1; i <= 6; i++)
      if (ring_register[i] != core_register[i]) restart = 1;
    core_register = ring_register;
    memory.request_update(base_address(core_register[4]), base_address(core_register[5]),
                          longint'(core_register[6]), restart);
  endfunction

  function automatic void allow(input longint cycles);
    if (deadline < cycle) deadline = cycle;
    deadline += cycles;
  endfunction

  // CORE SIDE

  function automatic void abandon();
    send_queue.delete();
    accepted.delete();
    accepted_cycle.delete();
    accepted_idle.delete();
    point = 0;
    pool_waiting = 0;
    core_takes_registers();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > deadline)
      fail($sformatf("watchdog: script line %0d not done by cycle %0d", current_line, deadline));
    if (accepted.size() == 0 && send_queue.size() == 0) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no pooled word for %0d cycles at script line %0d", STALL_LIMIT, current_line));

    if (!rst_n) begin
      if (core_reset_edges == 0) abandon();
      core_reset_edges++;
      if (core_reset_edges >= QUIET_EDGE) core_outputs_defined = 1;
      pool_ready <= 0;
    end else begin
      core_reset_edges = 0;
      if (core_outputs_defined && $isunknown({prop_ready, pool_valid}))
        fail("prop_ready or pool_valid is unknown after reset");

      // proposal taken
      if (prop_valid && prop_ready === 1'b1) begin
        accepted_idle.push_back(latency > 0 && accepted.size() == 0);
        accepted_cycle.push_back(cycle);
        accepted.push_back(send_queue.pop_front());
        last_progress = cycle;
      end

      // pooled word stability
      if (pool_waiting && (pool_valid !== 1'b1 || pool_data !== held_data || pool_last !== held_last))
        fail($sformatf("pool_valid fell or the pooled word changed before acceptance (proposal %0d point %0d)",
                       accepted.size() ? accepted[0] : -1, point));
      pool_waiting = pool_valid === 1'b1 && !pool_ready;
      held_data = pool_data;
      held_last = pool_last;

      // pooled word taken
      if (pool_valid === 1'b1 && pool_ready) begin
        if (accepted.size() == 0)
          fail($sformatf("unexpected pooled word %h last %b with no proposal outstanding", pool_data, pool_last));
        if ({pool_last, pool_data} !== expected[POINTS * accepted[0] + point])
          fail($sformatf("proposal %0d point %0d: got last %b data %h, expected last %b data %h",
                         accepted[0], point, pool_last, pool_data,
                         expected[POINTS * accepted[0] + point][256], expected[POINTS * accepted[0] + point][255:0]));
        words_received++;
        last_progress = cycle;
        point++;
        if (point == POINTS) begin
          // A proposal is timed only when it had the core to itself from start to end
          if (accepted_idle[0] && accepted.size() == 1) begin
            if (cycle - accepted_cycle[0] != latency)
              fail($sformatf("proposal %0d alone on an idle core gave its last word after %0d cycles, expected %0d",
                             accepted[0], cycle - accepted_cycle[0], latency));
            latency_runs++;
          end
          void'(accepted_idle.pop_front());
          void'(accepted_cycle.pop_front());
          finished_index.push_back(accepted.pop_front());
          finished_cycle.push_back(cycle);
          finished_ns.push_back($realtime);
          point = 0;
        end
      end

      pool_random = step_stream(pool_random);
      pool_ready <= !below_percent(pool_random, pool_stall);
    end

    // The driver keeps prop_valid high through a core reset once a proposal is
    // queued, so the first cycle after the reset already offers it.
    if (send_queue.size() != 0) begin
      prop_valid <= 1;
      prop_data <= proposals[send_queue[0]];
    end else begin
      prop_valid <= 0;
      data_random = step_stream(data_random);
      prop_data <= {4{data_random}};
    end
  end

  always @(negedge clk)
    if (!rst_n && core_reset_edges >= QUIET_EDGE && {prop_ready, pool_valid, axi_arvalid, axi_rready} !== 4'b0)
      fail($sformatf("core reset: prop_ready %b pool_valid %b axi_arvalid %b axi_rready %b after edge %0d",
                     prop_ready, pool_valid, axi_arvalid, axi_rready, core_reset_edges));

`ifdef PROBE_LATENCY
  // FIRST-BUCKET HIT LATENCY
  // Built only with PROBE_LATENCY, because it reads signals inside dut, which the netlists lack and the
  // sign-off's rules for the bench forbid. A row is timed from its probe's bank grant to the aggregator
  // input, less the cycles it waited behind older records of its lane or for a row arbiter that served
  // another lane or was closed.
  localparam int FIRST_HIT_CYCLES = 6;
  localparam int LANES = rpe_pkg::LANES;

  typedef struct {
    longint issued;
    logic [5:0] tag;
    logic [23:0] key;
    logic [9:0] bucket;
    logic [1:0] step;
  } probe_record_t;

  typedef struct {
    bit row;
    bit first;
    longint issued;
    longint waited;
    logic [5:0] tag;
  } lane_record_t;

  int first_hits[LANES];
  int first_hits_free[LANES];             // with no cycle behind other rows
  longint first_hit_min[LANES];
  longint first_hit_max[LANES];
  longint first_hit_wait[LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency
    probe_record_t probes[$];
    lane_record_t released[$];              // in the window or the hit queue
    lane_record_t granted[$];               // granted, on the way to the aggregator
    probe_record_t probe;
    lane_record_t entry;
    bit held;
    bit matched;
    longint cycles;

    initial begin
      first_hits[lane] = 0;
      first_hits_free[lane] = 0;
      first_hit_min[lane] = 0;
      first_hit_max[lane] = 0;
      first_hit_wait[lane] = 0;
    end

    always @(negedge clk) begin
      if (!rst_n) begin
        probes.delete();
        released.delete();
        granted.delete();
      end else begin
        // arrival at the aggregator
        if (dut.u_agg.row_valid && dut.u_agg.row.tag[1:0] == 2'(lane)) begin
          if (granted.size() == 0 || granted[0].tag != dut.u_agg.row.tag)
            fail($sformatf("latency: row of tag %0d at the aggregator is not the next granted row of lane %0d",
                           dut.u_agg.row.tag, lane));
          entry = granted.pop_front();
          if (entry.first) begin
            cycles = cycle - entry.issued - entry.waited;
            if (cycles > FIRST_HIT_CYCLES)
              fail($sformatf("latency: first-bucket hit of tag %0d on lane %0d took %0d cycles (%0d more waiting), more than %0d",
                             entry.tag, lane, cycles, entry.waited, FIRST_HIT_CYCLES));
            if (first_hits[lane] == 0 || cycles < first_hit_min[lane]) first_hit_min[lane] = cycles;
            if (cycles > first_hit_max[lane]) first_hit_max[lane] = cycles;
            if (entry.waited > first_hit_wait[lane]) first_hit_wait[lane] = entry.waited;
            first_hits[lane]++;
            if (entry.waited == 0) first_hits_free[lane]++;
          end
        end

        // records that wait this cycle
        held = (dut.u_feat.row_grant != 0 && !dut.u_feat.row_grant[lane]) || !dut.u_feat.row_open
               || (dut.u_feat.write_waiting && dut.u_feat.head[lane].slot[1:0] == dut.u_feat.write_slot[1:0]);
        foreach (released[i])
          if (i > 0 || (!dut.u_feat.row_grant[lane] && !dut.u_feat.end_grant[lane] && held)) released[i].waited++;

        // pops at the feature store
        if (dut.u_feat.row_grant[lane] || dut.u_feat.end_grant[lane]) begin
          if (released.size() == 0 || released[0].row != dut.u_feat.row_grant[lane])
            fail($sformatf("latency: lane %0d pops a record that it has not released", lane));
          entry = released.pop_front();
          if (entry.row) granted.push_back(entry);
        end

        // resolution at the compare stage, where probes ahead of the resolved one were squashed
        if (dut.u_probe.g_lane[lane].u_lane.compare_valid && !dut.u_probe.g_lane[lane].u_lane.compare.closing) begin
          matched = 0;
          while (!matched && probes.size() != 0) begin
            probe = probes.pop_front();
            matched = probe.tag == dut.u_probe.g_lane[lane].u_lane.current.tag
                      && probe.key == dut.u_probe.g_lane[lane].u_lane.compare.key
                      && probe.bucket == dut.u_probe.g_lane[lane].u_lane.compare.bucket
                      && probe.step == dut.u_probe.g_lane[lane].u_lane.compare.step;
          end
          if (!matched) fail($sformatf("latency: lane %0d resolves a probe that was never granted", lane));
          if (dut.u_probe.g_lane[lane].u_lane.hit_release)
            released.push_back('{1, probe.step == 0, probe.issued, 0, probe.tag});
        end
        if (dut.u_probe.g_lane[lane].u_lane.close_release)
          released.push_back('{0, 0, cycle, 0, dut.u_probe.g_lane[lane].u_lane.current.tag});

        // bank grant
        if (dut.u_probe.g_lane[lane].u_lane.request_valid && dut.u_probe.g_lane[lane].u_lane.request_grant)
          probes.push_back('{cycle, dut.u_probe.g_lane[lane].u_lane.current.tag,
                             dut.u_probe.g_lane[lane].u_lane.issue.key, dut.u_probe.g_lane[lane].u_lane.issue.bucket,
                             dut.u_probe.g_lane[lane].u_lane.issue.step});
      end
    end
  end

  function automatic void report_first_hits();
    int count;
    int free;
    longint low;
    longint high;
    longint waited;
    count = 0;
    free = 0;
    low = 0;
    high = 0;
    waited = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_hits[lane] != 0 && (count == 0 || first_hit_min[lane] < low)) low = first_hit_min[lane];
      if (first_hit_max[lane] > high) high = first_hit_max[lane];
      if (first_hit_wait[lane] > waited) waited = first_hit_wait[lane];
      count += first_hits[lane];
      free += first_hits_free[lane];
    end
    if (count == 0) fail("latency: no first-bucket hit reached the aggregator");
    $display("FIGURE first_hit_min_cycles %0d", low);
    $display("FIGURE first_hit_max_cycles %0d", high);
    $display("latency: %0d first-bucket hits, %0d to %0d cycles from bank grant to aggregator input besides up to %0d cycles behind other rows, %0d with no such wait",
             count, low, high, waited, free);
  endfunction
`endif

  // RING SIDE

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= QUIET_EDGE) ring_outputs_defined = 1;
      ring_received.delete();
      ring_allowed = 0;
    end else begin
      ring_reset_edges = 0;
      if (ring_outputs_defined && $isunknown(ring_dout_valid)) fail("ring_dout_valid is unknown after reset");
      if (ring_dout_valid === 1'b1) begin
        if (ring_allowed == 0) fail($sformatf("unexpected ring byte %h", ring_dout));
        if ($isunknown(ring_dout)) fail("ring_dout is unknown while ring_dout_valid is high");
        ring_received.push_back(ring_dout);
        ring_allowed--;
      end
    end
  end

  always @(negedge ring_clk)
    if (!ring_rst_n && ring_reset_edges >= QUIET_EDGE && ring_dout_valid !== 1'b0)
      fail($sformatf("ring reset: ring_dout_valid %b after edge %0d", ring_dout_valid, ring_reset_edges));

  function automatic longint ring_budget(input int ring_cycles);
    return longint'($rtoi(ring_cycles * 2.0 * RING_HALF_PERIOD / period_ns)) + 1000;
  endfunction

  task automatic ring_frame(input logic [47:0] frame, output logic [47:0] reply);
    ring_allowed += 6;

    for (int i = 0; i < 6; i++) begin
      ring_random = step_stream(ring_random);
      while (i != 0 && below_percent(ring_random, ring_gap)) begin
        @(negedge ring_clk);
        ring_din = ring_random[7:0];
        ring_din_valid = 0;
        ring_random = step_stream(ring_random);
      end
      @(negedge ring_clk);
      ring_din = frame[47 - 8*i -: 8];
      ring_din_valid = 1;
    end
    @(negedge ring_clk);
    ring_din_valid = 0;
    ring_din = ring_random[15:8];

    for (int wait_cycles = 0; ring_received.size() < 6; wait_cycles++) begin
      if (wait_cycles == RING_TIMEOUT)
        fail($sformatf("ring frame %h came back with %0d of 6 bytes", frame, ring_received.size()));
      @(negedge ring_clk);
    end
    for (int i = 0; i < 6; i++) reply[47 - 8*i -: 8] = ring_received.pop_front();
  endtask

  task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [47:0] reply;
    ring_frame({8'h00, write, 7'(address), data[7:0], data[15:8], data[23:16], data[31:24]}, reply);
    if (reply[47:32] != {8'h80, write, 7'(address)})
      fail($sformatf("ring frame for register %h came back with header %h", 7'(address), reply[47:32]));
    value = {reply[7:0], reply[15:8], reply[23:16], reply[31:24]};
  endtask

  // UPDATE and the status registers change on their own, so a write checks
  // the old value of every other bit and address.
  function automatic logic [31:0] known_bits(input int address);
    if (address == 'h00) return 32'hFFFF_FFFE;
    if (address >= 'h10 && address <= 'h15) return 32'h0;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_value(input int address);
    return address <= 11 ? ring_register[address] : 32'h0;
  endfunction

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [31:0] old_value;
    if (address == 0 && data[0]) request_update(data[1]);
    ring_access(1, address, data, old_value);
    if ((old_value & known_bits(address)) !== (register_value(address) & known_bits(address)))
      fail($sformatf("write of register %h returned %h, expected the old value %h",
                     7'(address), old_value, register_value(address)));
    if (address <= 11) ring_register[address] = data & register_mask(address);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    ring_access(0, address, 32'h0, value);
  endtask

  task automatic ring_update(input bit restart);
    logic [31:0] control;
    allow(40000 + PROPOSAL_BUDGET * (accepted.size() + send_queue.size()));
    ring_write(0, {30'h0, restart, 1'b1});
    control = 1;
    while (control[0] !== 1'b0) begin
      ring_read(0, control);
      if (control[31:1] !== ring_register[0][31:1])
        fail($sformatf("CONTROL reads %h after a write of %h", control, ring_register[0]));
    end
    memory.finish_update();
  endtask

  // Garbage bytes are offered while the node ignores them. The read of GRID_X
  // that follows has its first byte sampled on the third ring_clk edge after
  // the release, the first edge out of reset, and must show the reset value.
  task automatic reset_ring();
    logic [31:0] value;
    allow(ring_budget(RING_RESET_CYCLES + FRAME_BUDGET));
    @(negedge ring_clk);
    ring_rst_n = 0;
    for (int edge_number = 1; edge_number <= RING_RESET_CYCLES; edge_number++) begin
      @(negedge ring_clk);
      ring_random = step_stream(ring_random);
      ring_din = ring_random[7:0];
      ring_din_valid = edge_number >= QUIET_EDGE && edge_number < RING_RESET_CYCLES - 2;
    end
    ring_din_valid = 0;
    ring_rst_n = 1;
    reset_ring_registers();
    repeat (2) @(negedge ring_clk);
    ring_read(1, value);
    if (value !== 32'd176) fail($sformatf("GRID_X reads %h right after the ring reset, expected 000000b0", value));
  endtask

  function automatic void queue_proposals(input longint first, input longint last);
    for (longint q = first; q < last; q++) send_queue.push_back(int'(q));
    allow(PROPOSAL_BUDGET * (last - first));
  endfunction

  task automatic reset_core(input int index);
    allow(4000);
    @(negedge clk);
    rst_n = 0;
    repeat (CORE_RESET_CYCLES - 2) @(negedge clk);
    if (index + 1 < command_kind.size() && command_kind[index + 1] == SEND) begin
      queue_proposals(command_a[index + 1], command_b[index + 1]);
      command_done[index + 1] = 1;
    end
    repeat (2) @(negedge clk);
    rst_n = 1;
  endtask

  // SCRIPT

  function automatic void parse_script(input string path);
    int file;
    int line_number;
    string line;
    string words[$];
    command_t kind;
    int arguments;
    int base;
    longint value;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      split_words(line, words);
      if (words.size() == 0) continue;

      base = 10;
      case (words[0])
        "write":         begin kind = WRITE;         arguments = 2; base = 16; end
        "expect":        begin kind = EXPECT;        arguments = 2; base = 16; end
        "update":        begin kind = UPDATE;        arguments = 0; end
        "restart":       begin kind = RESTART;       arguments = 0; end
        "send":          begin kind = SEND;          arguments = 2; end
        "drain":         begin kind = DRAIN;         arguments = 0; end
        "wait_words":    begin kind = WAIT_WORDS;    arguments = 1; end
        "reset_core":    begin kind = RESET_CORE;    arguments = 0; end
        "reset_ring":    begin kind = RESET_RING;    arguments = 0; end
        "error_key":     begin kind = ERROR_KEY;     arguments = 1; end
        "error_feature": begin kind = ERROR_FEATURE; arguments = 1; end
        "measure_from":  begin kind = MEASURE_FROM;  arguments = 1; end
        "latency":       begin kind = LATENCY;       arguments = 1; end
        "swap_memory":   begin kind = SWAP_MEMORY;   arguments = 0; end
        "end":           begin kind = FINISH;        arguments = 0; end
        default: fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, words[0]));
      endcase
      if (words.size() != arguments + 1)
        fail($sformatf("%s line %0d: '%s' takes %0d arguments", path, line_number, words[0], arguments));

      command_kind.push_back(kind);
      command_line.push_back(line_number);
      command_a.push_back(0);
      command_b.push_back(0);
      command_done.push_back(0);
      for (int i = 1; i <= arguments; i++) begin
        if (!parse_number(words[i], base, value))
          fail($sformatf("%s line %0d: cannot read number '%s'", path, line_number, words[i]));
        if (i == 1) command_a[$] = value;
        else command_b[$] = value;
      end

      if ((kind == WRITE || kind == EXPECT) && (command_a[$] > 127 || command_b[$] > 32'hFFFF_FFFF))
        fail($sformatf("%s line %0d: register address or data out of range", path, line_number));
      if (kind == SEND && (command_a[$] >= command_b[$] || command_b[$] > proposals.size()))
        fail($sformatf("%s line %0d: send %0d %0d outside the %0d proposals", path, line_number,
                       command_a[$], command_b[$], proposals.size()));
      if (kind == MEASURE_FROM && command_a[$] >= proposals.size())
        fail($sformatf("%s line %0d: measure_from beyond the proposals", path, line_number));
    end
    $fclose(file);
  endfunction

  task automatic run_command(input int index);
    logic [31:0] value;
    longint target;

    current_line = command_line[index];
    command_done[index] = 1;
    case (command_kind[index])
      WRITE: begin
        allow(ring_budget(FRAME_BUDGET));
        ring_write(int'(command_a[index]), command_b[index][31:0]);
      end

      EXPECT: begin
        allow(ring_budget(FRAME_BUDGET));
        if (command_a[index] >= 'h10 && command_a[index] <= 'h15) begin
          allow(ring_budget(COUNTER_SETTLE));
          repeat (COUNTER_SETTLE) @(posedge ring_clk);
        end
        ring_read(int'(command_a[index]), value);
        if (value !== command_b[index][31:0])
          fail($sformatf("script line %0d: register %h reads %h, expected %h",
                         current_line, command_a[index][6:0], value, command_b[index][31:0]));
      end

      UPDATE: ring_update(0);
      RESTART: ring_update(1);

      SEND: queue_proposals(command_a[index], command_b[index]);

      DRAIN: begin
        allow(20000);
        while (send_queue.size() != 0 || accepted.size() != 0) @(negedge clk);
      end

      WAIT_WORDS: begin
        allow(20000);
        target = words_received + command_a[index];
        while (words_received < target) @(negedge clk);
      end

      RESET_CORE: reset_core(index);
      RESET_RING: reset_ring();

      ERROR_KEY:
        memory.add_error(base_address(ring_register[4]) + 40'(32 * command_a[index]));
      ERROR_FEATURE:
        memory.add_error(base_address(ring_register[5]) + 40'(32 * command_a[index]));

      MEASURE_FROM: measure_from = int'(command_a[index]);
      LATENCY: latency = command_a[index];
      SWAP_MEMORY: memory.load(test, 1);
      FINISH: finish_run();
      default: fail("unknown command");
    endcase
  endtask

  // FINAL CHECKS

  task automatic finish_run();
    logic [47:0] reply;
    logic [31:0] value;
    longint first;
    longint intervals;
    longint proposal_cycles;

    if (send_queue.size() != 0 || accepted.size() != 0)
      fail($sformatf("end: %0d proposals unsent and %0d words missing", send_queue.size(),
                     POINTS * accepted.size() - point));

    // Frames for another node and frames already done pass unchanged and
    // must not write GRID_X.
    allow(ring_budget(3 * FRAME_BUDGET) + 1000);
    ring_frame(48'h01_81_96_0F_C3_A5, reply);
    if (reply !== 48'h00_81_96_0F_C3_A5) fail($sformatf("frame with hop count 1 came back as %h", reply));
    ring_frame(48'h80_81_69_F0_3C_5A, reply);
    if (reply !== 48'h80_81_69_F0_3C_5A) fail($sformatf("frame with the done bit came back as %h", reply));
    ring_read(1, value);
    if (value !== ring_register[1])
      fail($sformatf("GRID_X reads %h after frames for other nodes, expected %h", value, ring_register[1]));

    repeat (300) @(negedge clk);

    if (measure_from >= 0) begin
      first = -1;
      foreach (finished_index[i])
        if (first < 0 && finished_index[i] == measure_from) first = i;
      intervals = finished_index.size() - first - 1;
      if (first < 0 || intervals < 1)
        fail($sformatf("fewer than two proposals finished from proposal %0d on", measure_from));
      proposal_cycles = (finished_cycle[finished_index.size() - 1] - finished_cycle[first] + intervals / 2)
                        / intervals;
      $display("FIGURE proposal_cycles %0d", proposal_cycles);
      $display("FIGURE agg_lanes %0d", rpe_pkg::AGG_LANES);
      $display("FIGURE steady_from_ns %0d", longint'(finished_ns[first]));
      $display("FIGURE steady_to_ns %0d", longint'(finished_ns[finished_index.size() - 1]));
      if (proposal_cycles * rpe_pkg::AGG_LANES > STEADY_CYCLES * 32)
        fail($sformatf("%0d cycles a proposal at %0d aggregator lanes, more than %0d at 32 lanes",
                       proposal_cycles, rpe_pkg::AGG_LANES, STEADY_CYCLES));
    end

    if (latency > 0) begin
      if (latency_runs == 0) fail("a latency is set, but no proposal ran alone on an idle core after it");
      $display("FIGURE idle_latency_cycles %0d", latency);
    end

`ifdef PROBE_LATENCY
    report_first_hits();
`endif
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN

  initial begin
    logic [WORD_BITS-1:0] words[$];

    if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pool_stall=%d", pool_stall));
    void'($value$plusargs("ring_gap=%d", ring_gap));
    if (pool_stall < 0 || pool_stall > 95 || ring_gap < 0 || ring_gap > 95)
      fail("stall percentages must lie in 0 .. 95");
    pool_random = seed_stream(seed, 21);
    ring_random = seed_stream(seed, 22);
    data_random = seed_stream(seed, 23);
    reset_ring_registers();
    core_register = ring_register;

    read_hex($sformatf("tests/cases/%s/proposals.hex", test), 32, words);
    proposals = new[words.size()];
    foreach (words[i]) proposals[i] = words[i][127:0];
    read_hex($sformatf("tests/cases/%s/expected.hex", test), 65, words);
    if (words.size() != POINTS * proposals.size())
      fail($sformatf("expected.hex holds %0d words for %0d proposals", words.size(), proposals.size()));
    expected = new[words.size()];
    foreach (words[i]) begin
      if (words[i][259:257] != 0 || words[i][256] != (i % POINTS == POINTS - 1))
        fail($sformatf("expected.hex entry %0d has a bad flag field %h", i, words[i][259:256]));
      expected[i] = words[i][256:0];
    end
    words.delete();
    memory.load(test, 0);
    parse_script($sformatf("tests/cases/%s/script.txt", test));
    $display("bench: test %s, %0d proposals, %0d commands, seed %0d, clk period %0.3f ns",
             test, proposals.size(), command_kind.size(), seed, period_ns);

    // power-on resets, ring first
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    rst_n = 1;

    for (int i = 0; i < command_kind.size() && !finished; i++)
      if (!command_done[i]) run_command(i);
    if (!finished) fail("script ends without 'end'");
  end

endmodule
