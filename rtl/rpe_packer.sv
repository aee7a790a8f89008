// Packer: scales retired sums to INT8 and holds the pooled word at the output port.
module rpe_packer
  import rpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            shift,

  // RETIRED POINTS
  input  logic                  retired_valid,
  output logic                  retired_ready,
  input  retired_t              retired,

  // POOLED POINTS
  output logic                  pool_valid,
  input  logic                  pool_ready,
  output logic [CHANNELS*8-1:0] pool_data,
  output logic                  pool_last
);

  // SCALE AND CLAMP
  // A sum fits after the shift when its bits 15 down to 7 + shift all equal its sign
  logic [CHANNELS*8-1:0] scaled;
  logic [8:0]            checked;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_checked
    assign checked[bit_index] = 4'(bit_index) >= shift;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic signed [15:0] sum;
    logic        [7:0]  shifted;
    logic               overflow;

    assign sum = retired.sums[channel];
    assign shifted = 8'(sum >>> shift);
    assign overflow = |((sum[15:7] ^ {9{sum[15]}}) & checked);
    assign scaled[8*channel +: 8] = overflow ? {sum[15], {7{!sum[15]}}} : shifted;
  end

  // SKID ENTRY
  // Retired points are taken whenever the skid entry is free, so the aggregator never sees the port's ready
  logic                  skid_valid;
  logic [CHANNELS*8-1:0] skid_data;
  logic                  skid_last;
  logic                  skid_clk;

  assign retired_ready = !skid_valid;

  rpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (retired_valid & !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= scaled;
    skid_last <= retired.last_point;
  end

  // OUTPUT REGISTERS
  logic incoming;
  logic output_load;
  logic output_clk;

  assign incoming = skid_valid | retired_valid;
  assign output_load = pool_valid ? pool_ready : incoming;

  rpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pool_data <= skid_valid ? skid_data : scaled;
  end

  // pool_last is a control output, so it is reset and falls with pool_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= 1'b0;
      pool_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) pool_valid <= incoming;
      if (output_load) pool_last <= incoming & (skid_valid ? skid_last : retired.last_point);
      skid_valid <= output_load ? 1'b0 : (skid_valid | retired_valid);
    end
  end

endmodule
