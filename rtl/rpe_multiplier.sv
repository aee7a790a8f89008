// Sequential shift-add multiplier of an unsigned by a signed operand, one multiplier bit a cycle.
module rpe_multiplier #(
  parameter int A_WIDTH = 21,
  parameter int B_WIDTH = 16,
  parameter int LOW_DROPPED = 0         // product bits below this are not needed
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic [A_WIDTH-1:0]                multiplicand,  // unsigned, held until done
  input  logic signed [B_WIDTH-1:0]         multiplier,
  input  logic                              negate,        // held until done
  output logic                              busy,
  output logic [A_WIDTH+B_WIDTH-1:LOW_DROPPED] product
);

  localparam int STEP_BITS = $clog2(B_WIDTH);

  logic [STEP_BITS-1:0]       step;
  logic signed [A_WIDTH:0]    accumulator;
  logic [B_WIDTH-1:0]         remaining;
  logic signed [A_WIDTH+1:0]  sum;
  logic signed [A_WIDTH+1:0]  addend;
  logic                       subtract;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != STEP_BITS'(B_WIDTH - 1));
      step <= step + 1'b1;
    end
  end

  // PARTIAL PRODUCT
  // The top multiplier bit has negative weight, so its step subtracts
  assign subtract = (step == STEP_BITS'(B_WIDTH - 1)) ^ negate;
  assign addend = remaining[0] ? signed'({2'b00, multiplicand}) : '0;
  assign sum = subtract ? (accumulator - addend) : (accumulator + addend);

  // ACCUMULATOR
  logic product_clk;

  rpe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (start) begin
      accumulator <= '0;
      remaining <= multiplier;
    end else begin
      accumulator <= sum[A_WIDTH+1:1];
      remaining <= {sum[0], remaining[B_WIDTH-1:1]};
    end
  end

  assign product = {accumulator[A_WIDTH-1:0], remaining[B_WIDTH-1:LOW_DROPPED]};

endmodule
