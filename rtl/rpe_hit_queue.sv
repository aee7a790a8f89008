// Fall-through queue of hit records for one probe lane.
module rpe_hit_queue
  import rpe_pkg::*;
#(
  parameter int DEPTH = 2                 // a power of two
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  hit_t in_record,
  output logic head_valid,
  output hit_t head,
  input  logic pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    push;
  logic                    drain;
  hit_t [DEPTH-1:0]        entries;

  // HEAD
  // An empty queue presents the incoming record, so a hit can be granted in the cycle it arrives
  assign empty = count == '0;
  assign in_ready = count != (POINTER_BITS + 1)'(DEPTH);
  assign head_valid = !empty | in_valid;
  assign head = empty ? in_record : entries[read_pointer];

  assign push = in_valid & in_ready & !(empty & pop);
  assign drain = pop & !empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (drain) read_pointer <= read_pointer + 1'b1;
      if (push & !drain) count <= count + 1'b1;
      if (drain & !push) count <= count - 1'b1;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    hit_t stored;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_record;
    end

    assign entries[index] = stored;
  end

endmodule
