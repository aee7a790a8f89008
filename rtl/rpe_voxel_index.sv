// Iterative voxel index x * x_stride + y * y_stride + z modulo 2^24, two multiplier bits a cycle.
module rpe_voxel_index (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [13:0] x,         // taken at start, like all operands
  input  logic signed [13:0] y,
  input  logic signed [13:0] z,
  input  logic [17:0]        x_stride,
  input  logic [6:0]         y_stride,
  output logic               busy,
  output logic [23:0]        index
);

  logic [2:0]  step;
  logic [13:0] x_digits;
  logic [13:0] y_digits;
  logic [23:0] x_multiple;              // x_stride << 2 * step, modulo 2^24
  logic [18:0] y_multiple;
  logic        top;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !top;
      step <= step + 1'b1;
    end
  end

  assign top = (step == 3'd6);

  // PARTIAL PRODUCTS
  // Bit 13 of a multiplier has negative weight. Negating its term as ~t + 1 is right
  // modulo 2^24 even when the term is zero, so the top step always adds the two ones.
  logic [23:0] x_low_term;
  logic [23:0] x_high_term;
  logic [23:0] y_low_term;
  logic [23:0] y_high_term;
  logic [23:0] sum;

  assign x_low_term = x_digits[0] ? x_multiple : '0;
  assign x_high_term = (x_digits[1] ? {x_multiple[22:0], 1'b0} : '0) ^ {24{top}};
  assign y_low_term = y_digits[0] ? 24'(y_multiple) : '0;
  assign y_high_term = (y_digits[1] ? {4'b0, y_multiple, 1'b0} : '0) ^ {24{top}};
  assign sum = index + x_low_term + x_high_term + y_low_term + y_high_term + {22'b0, top, 1'b0};

  // ACCUMULATOR
  logic index_clk;

  rpe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (start) begin
      index <= {{10{z[13]}}, z};
      x_digits <= x;
      y_digits <= y;
      x_multiple <= 24'(x_stride);
      y_multiple <= 19'(y_stride);
    end else begin
      index <= sum;
      x_digits <= x_digits >> 2;
      y_digits <= y_digits >> 2;
      x_multiple <= x_multiple << 2;
      y_multiple <= y_multiple << 2;
    end
  end

endmodule
