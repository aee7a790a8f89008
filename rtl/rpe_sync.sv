// Two-flop synchronizer for level signals from another clock domain.
module rpe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_one;

  always_ff @(posedge clk) begin
    stage_one <= d;
    q <= stage_one;
  end

endmodule
