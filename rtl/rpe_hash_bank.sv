// One hash bank with its port arbiter and slot compare.
module rpe_hash_bank
  import rpe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // CLEAR AND REFILL
  input  logic                          clear_busy,
  input  logic [7:0]                    clear_address,
  input  logic                          refill_request,
  input  logic                          refill_write,
  input  logic [7:0]                    refill_address,
  input  logic [127:0]                  write_data,
  output logic [127:0]                  read_data,

  // LANES
  input  logic [LANES-1:0]              lane_request,
  input  logic [LANES-1:0][7:0]         lane_address,
  input  logic [LANES-1:0][KEY_BITS-1:0] lane_key,    // key of each lane's read stage
  output logic [LANES-1:0]              lane_grant,

  // COMPARE RESULT
  output logic [1:0]                    match,
  output logic                          chained,      // displaced count is not zero
  output logic [1:0][SLOT_BITS-1:0]     slot
);

  // ARBITRATION
  // The refill always wins its bank and never waits. Lanes take turns behind it.
  logic lane_read;

  rpe_round_robin #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_request & {LANES{!refill_request}}),
    .grant   (lane_grant)
  );

  assign lane_read = |lane_grant;

  // MACRO
  logic       enable;
  logic       write;
  logic [7:0] address;

  assign enable = clear_busy || refill_request || lane_read;
  assign write = clear_busy || (refill_request && refill_write);

  always_comb begin
    address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      address = address | (lane_address[lane] & {8{lane_grant[lane]}});
    end

    if (clear_busy) address = clear_address;
    else if (refill_request) address = refill_address;
  end

  rpe_sram_256x128 u_bank (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // SLOT COMPARE
  logic [LANES-1:0]    reader;
  logic [KEY_BITS-1:0] key;
  logic                compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) reader <= '0;
    else reader <= lane_grant;
  end

  // The reader's key is selected during the macro access, which leaves only the compare after the read
  always_comb begin
    key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      key = key | (lane_key[lane] & {KEY_BITS{reader[lane]}});
    end
  end

  rpe_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (|reader),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    match[0] <= read_data[34] && read_data[33:10] == key;
    match[1] <= read_data[98] && read_data[97:74] == key;
    chained <= |read_data[37:35];
    slot[0] <= read_data[9:0];
    slot[1] <= read_data[73:64];
  end

endmodule
