// Round-robin arbiter granting one requester a cycle.
module rpe_round_robin #(
  parameter int WIDTH = 4                 // a power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [INDEX_BITS-1:0] first_choice;
  logic [INDEX_BITS-1:0] candidate;
  logic [INDEX_BITS-1:0] winner;

  // GRANT
  always_comb begin
    winner = first_choice;
    for (int offset = WIDTH - 1; offset >= 0; offset--) begin
      candidate = first_choice + INDEX_BITS'(offset);
      if (request[candidate]) winner = candidate;
    end

    grant = '0;
    grant[winner] = |request;
  end

  // ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_choice <= '0;
    end else if (|request) begin
      first_choice <= winner + 1'b1;
    end
  end

endmodule
