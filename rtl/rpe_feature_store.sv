// Feature store: per-lane hit queues, the row arbiter and the eight feature banks.
module rpe_feature_store
  import rpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // HITS FROM THE PROBE LANES
  input  logic [LANES-1:0]     hit_valid,
  output logic [LANES-1:0]     hit_ready,
  input  hit_t [LANES-1:0]     hit,

  // ROW WRITES FROM THE REFILL UNIT
  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [255:0]         write_data,

  // TO THE AGGREGATOR
  output logic                 row_valid,
  output row_t                 row,
  output logic                 end_valid,
  output end_token_t           end_token
);

  localparam int QUEUE_DEPTH = 2;
  localparam int PAIRS = 4;
  localparam int SLICES = 8;              // crossbar slices of four channels
  localparam int SLICE_BITS = 256 / SLICES;
  localparam int END_STAGES = 3;          // same depth as the row path

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [3:0]          weight_index;
    logic                op;
    logic                last_row;
    logic                last_point;
  } row_meta_t;

  typedef struct packed {
    logic [7:0] address;
    logic [1:0] pair;
    row_meta_t  meta;
  } read_stage_t;

  // HIT QUEUES
  logic [LANES-1:0] head_valid;
  hit_t [LANES-1:0] head;
  logic [LANES-1:0] pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rpe_hit_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (hit_valid[lane]),
      .in_ready   (hit_ready[lane]),
      .in_record  (hit[lane]),
      .head_valid (head_valid[lane]),
      .head       (head[lane]),
      .pop        (pop[lane])
    );
  end

  // WRITE GUARD
  // A refused row write keeps new reads off its pair for one cycle, so a stream of reads cannot starve it
  logic        read_valid;
  read_stage_t read_stage;
  logic        write_waiting;

  assign write_ready = !(read_valid & (read_stage.pair == write_slot[1:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= write_valid & !write_ready;
    end
  end

  // ROW ARBITER (CYCLE 3)
  logic             row_open;
  logic [LANES-1:0] row_request;
  logic [LANES-1:0] row_grant;
  hit_t             granted;

  assign row_open = (AGG_CYCLES == 1) || !read_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_request[lane] = head_valid[lane] & !head[lane].end_token & row_open
                          & !(write_waiting & (head[lane].slot[1:0] == write_slot[1:0]));
    end
  end

  rpe_round_robin #(
    .WIDTH (LANES)
  ) u_row_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (row_request),
    .grant   (row_grant)
  );

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted = granted | (head[lane] & {$bits(hit_t){row_grant[lane]}});
    end
  end

  // END TOKEN PASS (CYCLE 3)
  logic [LANES-1:0] end_request;
  logic [LANES-1:0] end_grant;
  end_token_t       passed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      end_request[lane] = head_valid[lane] & head[lane].end_token;
    end
  end

  rpe_round_robin #(
    .WIDTH (LANES)
  ) u_end_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (end_request),
    .grant   (end_grant)
  );

  always_comb begin
    passed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      passed.tag = passed.tag | (head[lane].tag & {TAG_BITS{end_grant[lane]}});
      passed.last_point = passed.last_point | (head[lane].last_point & end_grant[lane]);
    end
  end

  assign pop = row_grant | end_grant;

  // READ ADDRESS STAGE (CYCLE 3 TO 4)
  logic read_clk;

  rpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|row_grant),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage.address <= granted.slot[SLOT_BITS-1:2];
    read_stage.pair <= granted.slot[1:0];
    read_stage.meta.tag <= granted.tag;
    read_stage.meta.weight_index <= granted.weight_index;
    read_stage.meta.op <= granted.op;
    read_stage.meta.last_row <= granted.last_row;
    read_stage.meta.last_point <= granted.last_point;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |row_grant;
    end
  end

  // FEATURE BANKS (CYCLE 4)
  // A pair serves the row read when it has one and the refill write otherwise
  logic [PAIRS-1:0][255:0] pair_data;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here = read_valid & (read_stage.pair == 2'(pair));
    assign write_here = write_valid & (write_slot[1:0] == 2'(pair)) & !read_here;
    assign address = read_here ? read_stage.address : write_slot[SLOT_BITS-1:2];

    rpe_sram_256x128 u_low (
      .clk        (clk),
      .enable     (read_here | write_here),
      .write      (!read_here),
      .address    (address),
      .write_data (write_data[127:0]),
      .read_data  (pair_data[pair][127:0])
    );

    rpe_sram_256x128 u_high (
      .clk        (clk),
      .enable     (read_here | write_here),
      .write      (!read_here),
      .address    (address),
      .write_data (write_data[255:128]),
      .read_data  (pair_data[pair][255:128])
    );
  end

  // SELECT STAGE (CYCLE 4 TO 5)
  // The pair select is held one-hot in a copy per slice of the row, so each copy can sit beside
  // the 32 row bits that it steers and no select wire spans the feature tier.
  logic                         select_valid;
  row_meta_t                    select_meta;
  logic [SLICES-1:0][PAIRS-1:0] slice_select;
  logic                         select_clk;

  rpe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_meta <= read_stage.meta;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    always_ff @(posedge select_clk) begin
      slice_select[slice] <= PAIRS'(1) << read_stage.pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  // CROSSBAR AND ROW REGISTER (CYCLE 5 TO 6)
  logic [255:0] crossbar;
  logic         row_clk;

  always_comb begin
    crossbar = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        crossbar[slice*SLICE_BITS +: SLICE_BITS] = crossbar[slice*SLICE_BITS +: SLICE_BITS]
          | (pair_data[pair][slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{slice_select[slice][pair]}});
      end
    end
  end

  rpe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row.tag <= select_meta.tag;
    row.weight_index <= select_meta.weight_index;
    row.op <= select_meta.op;
    row.last_row <= select_meta.last_row;
    row.last_point <= select_meta.last_point;
    row.features <= crossbar;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= select_valid;
    end
  end

  // END TOKEN DELAY LINE
  logic [END_STAGES-1:0]       end_stage_valid;
  end_token_t [END_STAGES-1:0] end_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_stage_valid <= '0;
    end else begin
      end_stage_valid <= {end_stage_valid[END_STAGES-2:0], |end_grant};
    end
  end

  for (genvar stage = 0; stage < END_STAGES; stage++) begin : g_end_stage
    logic       stage_clk;
    logic       stage_load;
    end_token_t stage_input;
    end_token_t stored;

    if (stage == 0) begin : g_first
      assign stage_load = |end_grant;
      assign stage_input = passed;
    end else begin : g_later
      assign stage_load = end_stage_valid[stage-1];
      assign stage_input = end_stage[stage-1];
    end

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= stage_input;
    end

    assign end_stage[stage] = stored;
  end

  assign end_valid = end_stage_valid[END_STAGES-1];
  assign end_token = end_stage[END_STAGES-1];

endmodule
