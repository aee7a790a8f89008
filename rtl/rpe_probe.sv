// Four probe lanes that look up the neighbours of every point in four hash banks.
module rpe_probe
  import rpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [17:0]            stride_x,
  input  logic [6:0]             stride_y,

  // POINTS
  input  logic                   quant_valid,
  output logic                   quant_ready,
  input  point_t                 quant_point,

  // REFILL PORT
  input  logic                   hash_request_valid,
  output logic                   hash_request_ready,
  input  logic                   hash_request_write,
  input  logic [BUCKET_BITS-1:0] hash_request_bucket,
  input  logic [127:0]           hash_request_data,
  output logic                   hash_response_valid,
  output logic [127:0]           hash_response_data,
  input  logic                   clear_start,
  output logic                   clear_busy,

  // HITS
  output logic [LANES-1:0]       hit_valid,
  input  logic [LANES-1:0]       hit_ready,
  output hit_t [LANES-1:0]       hit
);

  localparam int BANKS = 4;

  // POINT DISTRIBUTION
  logic [LANES-1:0] point_ready;

  assign quant_ready = point_ready[quant_point.tag[1:0]];

  // HASH CLEAR
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // REFILL REQUESTS
  logic                refill_take;
  logic [BANKS-1:0]    refill_request;
  logic [127:0]        write_data;

  assign hash_request_ready = !clear_busy;
  assign refill_take = hash_request_valid && !clear_busy;
  assign write_data = clear_busy ? '0 : hash_request_data;

  always_comb begin
    refill_request = '0;
    refill_request[hash_request_bucket[1:0]] = refill_take;
  end

  // LANES
  logic [LANES-1:0]                        lane_request;
  logic [LANES-1:0][BUCKET_BITS-1:0]       lane_bucket;
  logic [LANES-1:0]                        lane_grant;
  logic [LANES-1:0][KEY_BITS-1:0]          lane_key;
  logic [BANKS-1:0][LANES-1:0]             bank_grant;
  logic [BANKS-1:0][1:0]                   bank_match;
  logic [BANKS-1:0]                        bank_chained;
  logic [BANKS-1:0][1:0][SLOT_BITS-1:0]    bank_slot;
  logic [BANKS-1:0][127:0]                 bank_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rpe_probe_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .stride_x       (stride_x),
      .stride_y       (stride_y),
      .point_valid    (quant_valid && quant_point.tag[1:0] == 2'(lane)),
      .point_ready    (point_ready[lane]),
      .point          (quant_point),
      .request_valid  (lane_request[lane]),
      .request_bucket (lane_bucket[lane]),
      .request_grant  (lane_grant[lane]),
      .read_key       (lane_key[lane]),
      .bank_match     (bank_match),
      .bank_chained   (bank_chained),
      .bank_slot      (bank_slot),
      .hit_valid      (hit_valid[lane]),
      .hit_ready      (hit_ready[lane]),
      .hit            (hit[lane])
    );

    always_comb begin
      lane_grant[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_grant[lane] = lane_grant[lane] | bank_grant[bank][lane];
      end
    end
  end

  // HASH BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]      request;
    logic [LANES-1:0][7:0] address;

    // Lanes stay off the banks while the clear writes them
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = lane_request[lane] && lane_bucket[lane][1:0] == 2'(bank) && !clear_busy;
        address[lane] = lane_bucket[lane][9:2];
      end
    end

    rpe_hash_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear_busy     (clear_busy),
      .clear_address  (clear_address),
      .refill_request (refill_request[bank]),
      .refill_write   (hash_request_write),
      .refill_address (hash_request_bucket[9:2]),
      .write_data     (write_data),
      .read_data      (bank_read_data[bank]),
      .lane_request   (request),
      .lane_address   (address),
      .lane_key       (lane_key),
      .lane_grant     (bank_grant[bank]),
      .match          (bank_match[bank]),
      .chained        (bank_chained[bank]),
      .slot           (bank_slot[bank])
    );
  end

  // REFILL RESPONSE
  // A read granted in cycle t returns its word with hash_response_valid in cycle t + 2
  logic [BANKS-1:0] refill_read;
  logic             response_clk;
  logic [127:0]     response_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_read <= '0;
      hash_response_valid <= 1'b0;
    end else begin
      refill_read <= refill_request & {BANKS{!hash_request_write}};
      hash_response_valid <= |refill_read;
    end
  end

  always_comb begin
    response_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      response_word = response_word | (bank_read_data[bank] & {128{refill_read[bank]}});
    end
  end

  rpe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (|refill_read),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) hash_response_data <= response_word;

endmodule
