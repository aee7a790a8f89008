// Aggregator: pools neighbour rows per point into accumulator banks and retires points in order.
module rpe_aggregator
  import rpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0][7:0] weights,

  // ROWS AND END TOKENS
  input  logic             row_valid,
  input  row_t             row,
  input  logic             end_valid,
  input  end_token_t       end_token,

  // RETIRED POINTS
  output logic             retired_valid,
  input  logic             retired_ready,
  output retired_t         retired,
  output logic             point_retired,
  output logic             proposal_retired
);

  localparam int BANKS = 8;
  localparam int BANK_CHANNELS = 4;
  localparam int BEAT_BANKS = AGG_LANES / BANK_CHANNELS;   // banks written by one beat, one control copy each
  localparam int POINTS = 2 ** TAG_BITS;
  localparam logic LAST_HALF = 1'(AGG_CYCLES - 1);

  // TAG TABLE
  logic [POINTS-1:0] has_rows;
  logic [POINTS-1:0] complete;
  logic [POINTS-1:0] last_point;

  // BEATS (S0)
  // Below 32 lanes a row takes two beats, low channels first, and the second beat copies the fields of the first from S1
  logic                second_half;
  logic                s0_valid;
  logic                s0_half;
  logic [TAG_BITS-1:0] s0_tag;
  logic                s0_first;
  logic                s0_op;
  logic                s0_last_row;
  logic                s0_read;

  logic                s1_valid;
  logic                s1_half;
  logic [TAG_BITS-1:0] s1_tag;
  logic                s1_first;
  logic                s1_op;
  logic                s1_last_row;
  logic                s1_forward;

  logic                s2_valid;
  logic                s2_half;
  logic [TAG_BITS-1:0] s2_tag;
  logic                s2_first;
  logic                s2_op;
  logic [BEAT_BANKS-1:0] s2_loop;            // one copy per bank of lanes

  assign s0_valid = row_valid | second_half;
  assign s0_half = second_half;
  assign s0_tag = second_half ? s1_tag : row.tag;
  assign s0_first = second_half ? s1_first : !has_rows[row.tag];
  assign s0_op = second_half ? s1_op : row.op;
  assign s0_last_row = second_half ? s1_last_row : row.last_row;

  // The first row of a point writes without reading, which leaves a read slot for retirement
  assign s0_read = s0_valid & !s0_first;

  // ROW PAYLOAD (S0 TO S1)
  // The weight and the loop forward are held once per bank of four lanes, so that each copy
  // drives only its own lanes and the multiply and the accumulate loop wait for no wide fan-out.
  logic                       row_clk;
  logic [CHANNELS*8-1:0]      feature_register;
  logic [BEAT_BANKS-1:0][7:0] weight_register;

  rpe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    feature_register <= row.features;
  end

  for (genvar copy = 0; copy < BEAT_BANKS; copy++) begin : g_weight
    always_ff @(posedge row_clk) begin
      weight_register[copy] <= row.op ? weights[row.weight_index] : 8'd1;
    end
  end

  // BEAT PAYLOAD (S0 TO S1)
  logic beat_clk;

  rpe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    s1_tag <= s0_tag;
    s1_first <= s0_first;
    s1_op <= s0_op;
    s1_last_row <= s0_last_row;
    s1_forward <= s2_valid & (s2_tag == s0_tag) & (s2_half == s0_half);
  end

  // STAGE PAYLOAD (S1 TO S2)
  logic stage_clk;

  rpe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_tag <= s1_tag;
    s2_first <= s1_first;
    s2_op <= s1_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  // HALF SEQUENCE
  if (AGG_CYCLES == 2) begin : g_two_beats
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_half <= 1'b0;
      end else begin
        second_half <= row_valid;
      end
    end

    always_ff @(posedge beat_clk) begin
      s1_half <= s0_half;
    end

    always_ff @(posedge stage_clk) begin
      s2_half <= s1_half;
    end

    // Back-to-back beats always belong to different halves, so S2 never forwards to itself
    assign s2_loop = '0;
  end else begin : g_one_beat
    assign second_half = 1'b0;
    assign s1_half = 1'b0;
    assign s2_half = 1'b0;

    always_ff @(posedge stage_clk) begin
      for (int copy = 0; copy < BEAT_BANKS; copy++) begin
        s2_loop[copy] <= s2_valid & (s2_tag == s1_tag);
      end
    end
  end

  // LANES
  logic                     result_clk;
  logic [BANKS-1:0][63:0]   bank_data;
  logic [AGG_LANES-1:0][15:0] lane_sum;

  rpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar lane = 0; lane < AGG_LANES; lane++) begin : g_lane
    localparam int BANK = lane / BANK_CHANNELS;
    localparam int WORD = lane % BANK_CHANNELS;

    logic [7:0]  feature;
    logic [15:0] read_sum;

    if (AGG_CYCLES == 2) begin : g_halves
      assign feature = s1_half ? feature_register[8*(lane+AGG_LANES) +: 8] : feature_register[8*lane +: 8];
      assign read_sum = s1_half ? bank_data[BANK+BEAT_BANKS][16*WORD +: 16] : bank_data[BANK][16*WORD +: 16];
    end else begin : g_whole
      assign feature = feature_register[8*lane +: 8];
      assign read_sum = bank_data[BANK][16*WORD +: 16];
    end

    rpe_agg_lane u_lane (
      .stage_clk    (stage_clk),
      .result_clk   (result_clk),
      .feature      (feature),
      .weight       (weight_register[BANK]),
      .read_sum     (read_sum),
      .read_forward (s1_forward),
      .loop_forward (s2_loop[BANK]),
      .first        (s2_first),
      .op           (s2_op),
      .sum          (lane_sum[lane])
    );
  end

  // RETIREMENT CANDIDATES
  // The fetch of the next point goes out while the current one loads, and is repeated if the output did not move
  logic [TAG_BITS-1:0] retire_tag;
  logic [TAG_BITS-1:0] next_tag;
  logic                fetch_valid;
  logic                fetch_zero;
  logic                fetch_last_point;
  logic                moving;
  logic                load_now;
  logic [1:0]          option_ready;
  logic [1:0]          option_rows;
  logic [1:0]          option_last;
  logic [TAG_BITS-1:0] candidate;
  logic                fetch;
  logic                retire_read;

  assign next_tag = retire_tag + 1'b1;
  assign moving = !retired_valid | retired_ready;
  assign load_now = fetch_valid & moving;

  // A point is read only when its last beat has left S2, because a read in the cycle of the S2 write returns the old
  // sums. Its end token comes at least a cycle after its last row, so that beat has then already left S1.
  for (genvar option = 0; option < 2; option++) begin : g_option
    logic [TAG_BITS-1:0] tag;

    assign tag = option == 0 ? retire_tag : next_tag;
    assign option_ready[option] = complete[tag] & !(s2_valid & (s2_tag == tag));
    assign option_rows[option] = has_rows[tag];
    assign option_last[option] = last_point[tag];
  end

  assign candidate = load_now ? next_tag : retire_tag;
  assign fetch = moving & option_ready[load_now] & !(option_rows[load_now] & s0_read);
  assign retire_read = fetch & option_rows[load_now];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      retire_tag <= '0;
    end else begin
      fetch_valid <= fetch;
      if (load_now) retire_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    fetch_zero <= !option_rows[load_now];
    fetch_last_point <= option_last[load_now];
  end

  // ACCUMULATOR BANKS
  logic [TAG_BITS-1:0] read_address;

  assign read_address = s0_read ? s0_tag : candidate;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam logic HALF = 1'(bank / BEAT_BANKS);
    localparam int FIRST_LANE = (bank % BEAT_BANKS) * BANK_CHANNELS;

    rpe_rf_64x64 u_bank (
      .clk           (clk),
      .read_enable   ((s0_read & (s0_half == HALF)) | retire_read),
      .read_address  (read_address),
      .read_data     (bank_data[bank]),
      .write_enable  (s2_valid & (s2_half == HALF)),
      .write_address (s2_tag),
      .write_data    (lane_sum[FIRST_LANE +: BANK_CHANNELS])
    );
  end

  // TAG TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_rows <= '0;
      complete <= '0;
    end else begin
      if (row_valid) has_rows[row.tag] <= 1'b1;
      if (s1_valid & s1_last_row & (s1_half == LAST_HALF)) complete[s1_tag] <= 1'b1;
      if (end_valid) complete[end_token.tag] <= 1'b1;

      if (load_now) begin
        has_rows[retire_tag] <= 1'b0;
        complete[retire_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) last_point[row.tag] <= row.last_point;
    if (end_valid) last_point[end_token.tag] <= end_token.last_point;
  end

  // OUTPUT REGISTER
  logic retire_clk;

  rpe_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (load_now),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retired.sums <= fetch_zero ? '0 : bank_data;
    retired.last_point <= fetch_last_point;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_valid <= 1'b0;
      point_retired <= 1'b0;
      proposal_retired <= 1'b0;
    end else begin
      retired_valid <= load_now | (retired_valid & !retired_ready);
      point_retired <= retired_valid & retired_ready;
      proposal_retired <= retired_valid & retired_ready & retired.last_point;
    end
  end

  // ASSERTIONS
  a_row_open : assert property (@(posedge clk) disable iff (!rst_n) row_valid |-> !complete[row.tag]);
  a_end_open : assert property (@(posedge clk) disable iff (!rst_n) end_valid |-> !complete[end_token.tag]);
  a_row_spacing : assert property (@(posedge clk) disable iff (!rst_n) row_valid |-> !second_half);
  a_fetch_settled : assert property (@(posedge clk) disable iff (!rst_n) fetch |-> !(s1_valid & (s1_tag == candidate)));

endmodule
