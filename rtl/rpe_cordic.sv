// Fourteen-step CORDIC rotation by the yaw angle within its quadrant, one step a cycle.
module rpe_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [12:0]        angle,     // yaw[12:0], held until done
  output logic               busy,
  output logic signed [14:0] x,         // cosine within the quadrant, 14 fraction bits
  output logic signed [14:0] y          // sine within the quadrant
);

  logic [3:0]         step;
  logic signed [18:0] residue;          // angle still to turn, units of 2 pi / 2^20
  logic signed [18:0] arctangent;
  logic signed [14:0] x_shifted;
  logic signed [14:0] y_shifted;
  logic               turn_up;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 4'd13);
      step <= step + 1'b1;
    end
  end

  // ARCTANGENT TABLE
  always_comb begin
    case (step)
      4'd0:    arctangent = 19'sd131072;
      4'd1:    arctangent = 19'sd77376;
      4'd2:    arctangent = 19'sd40884;
      4'd3:    arctangent = 19'sd20753;
      4'd4:    arctangent = 19'sd10417;
      4'd5:    arctangent = 19'sd5213;
      4'd6:    arctangent = 19'sd2607;
      4'd7:    arctangent = 19'sd1304;
      4'd8:    arctangent = 19'sd652;
      4'd9:    arctangent = 19'sd326;
      4'd10:   arctangent = 19'sd163;
      4'd11:   arctangent = 19'sd81;
      4'd12:   arctangent = 19'sd41;
      default: arctangent = 19'sd20;
    endcase
  end

  // ROTATION
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign turn_up = !residue[18];

  logic vector_clk;

  rpe_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // The gain of the fourteen steps brings the start value 9949 to a unit vector of 16384
  always_ff @(posedge vector_clk) begin
    if (start) begin
      x <= 15'sd9949;
      y <= '0;
      residue <= signed'({1'b0, angle, 5'b00000});
    end else if (turn_up) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      residue <= residue - arctangent;
    end else begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      residue <= residue + arctangent;
    end
  end

endmodule
