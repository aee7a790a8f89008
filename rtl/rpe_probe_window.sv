// In-order result window of a probe lane, oldest record in the output register.
module rpe_probe_window
  import rpe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       push,
  input  hit_t       record,

  output logic       out_valid,
  input  logic       out_ready,
  output hit_t       out_record,

  output logic [2:0] count                // records held, 0 to 4
);

  localparam int QUEUE_DEPTH = 3;

  // QUEUE BEHIND THE OUTPUT REGISTER
  hit_t       queue [QUEUE_DEPTH];
  logic [1:0] stored;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;

  logic head_free;
  logic head_from_queue;
  logic head_from_push;
  logic queue_push;

  // out_ready comes late from the feature store's grant and steers only the load enable
  assign head_free = !out_valid || out_ready;
  assign head_from_queue = head_free && stored != 2'd0;
  assign head_from_push = head_free && stored == 2'd0 && push;
  assign queue_push = push && !head_from_push;

  assign count = {1'b0, stored} + {2'b00, out_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (head_free) out_valid <= stored != 2'd0 || push;
      stored <= stored + {1'b0, queue_push} - {1'b0, head_from_queue};
      if (head_from_queue) read_pointer <= read_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      if (queue_push) write_pointer <= write_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
    end
  end

  // QUEUE ENTRIES
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    hit_t data;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) data <= record;

    assign queue[entry] = data;
  end

  // OUTPUT REGISTER
  logic out_clk;
  hit_t oldest;

  always_comb begin
    case (read_pointer)
      2'd0:    oldest = queue[0];
      2'd1:    oldest = queue[1];
      default: oldest = queue[2];
    endcase
  end

  rpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (head_from_queue || head_from_push),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) out_record <= stored != 2'd0 ? oldest : record;

  // The lane reserves room before it issues a probe, so a record never meets a full window
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 3'd4);

endmodule
