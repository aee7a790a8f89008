// Aggregator lane: weights one channel of a row, then sums it or keeps the maximum.
module rpe_agg_lane (
  input  logic               stage_clk,   // gated, loads with a beat entering S2
  input  logic               result_clk,  // gated, loads with a beat leaving S2
  input  logic signed [7:0]  feature,
  input  logic        [7:0]  weight,      // 1 for max
  input  logic signed [15:0] read_sum,
  input  logic               read_forward,
  input  logic               loop_forward,
  input  logic               first,
  input  logic               op,
  output logic signed [15:0] sum
);

  logic signed [15:0] scaled;
  logic signed [15:0] product;
  logic signed [15:0] stored;
  logic signed [15:0] result;
  logic signed [15:0] previous;
  logic signed [16:0] total;
  logic signed [15:0] clamped;
  logic signed [15:0] larger;

  // MULTIPLY (S1)
  assign scaled = feature * $signed({1'b0, weight});

  // A read in the cycle of an S2 write to the same point misses that write, so the result register is taken instead
  always_ff @(posedge stage_clk) begin
    product <= scaled;
    stored <= read_forward ? result : read_sum;
  end

  // ACCUMULATE (S2)
  assign previous = loop_forward ? result : stored;
  assign total = {previous[15], previous} + {product[15], product};
  assign clamped = (total[16] == total[15]) ? total[15:0] : {total[16], {15{!total[16]}}};
  assign larger = (previous > product) ? previous : product;
  assign sum = first ? product : (op ? clamped : larger);

  always_ff @(posedge result_clk) begin
    result <= sum;
  end

endmodule
