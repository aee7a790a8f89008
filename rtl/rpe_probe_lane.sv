// Probe lane that walks the neighbours of its points and releases hits in neighbour order.
module rpe_probe_lane
  import rpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [17:0]            stride_x,
  input  logic [6:0]             stride_y,

  // POINTS
  input  logic                   point_valid,
  output logic                   point_ready,
  input  point_t                 point,

  // HASH BANKS
  output logic                   request_valid,
  output logic [BUCKET_BITS-1:0] request_bucket,
  input  logic                   request_grant,
  output logic [KEY_BITS-1:0]    read_key,
  input  logic [3:0][1:0]        bank_match,
  input  logic [3:0]             bank_chained,
  input  logic [3:0][1:0][SLOT_BITS-1:0] bank_slot,

  // HITS
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output hit_t                   hit
);

  localparam int WINDOW_DEPTH = 4;

  // Offsets are dx + 1, dy + 1 and dz + 1, and n = 9 x + 3 y + z
  typedef struct packed {
    logic [1:0] x;
    logic [1:0] y;
    logic [1:0] z;
  } offset_t;

  typedef struct packed {
    logic                   closing;      // no probe, releases the end token
    offset_t                offset;
    logic [1:0]             step;         // buckets past the home bucket
    logic [KEY_BITS-1:0]    key;
    logic [BUCKET_BITS-1:0] bucket;
  } probe_t;

  // NEIGHBOUR ORDER
  // Index of the lowest set bit, given that one is set
  function automatic logic [1:0] lowest(input logic [1:0] mask);
    if (mask[0]) return 2'd0;
    if (mask[1]) return 2'd1;
    return 2'd2;
  endfunction

  // Found bit and index of the next set bit above index
  function automatic logic [2:0] above(input logic [2:1] mask, input logic [1:0] index);
    if (index == 2'd0 && mask[1]) return {1'b1, 2'd1};
    if (index != 2'd2 && mask[2]) return {1'b1, 2'd2};
    return 3'b000;
  endfunction

  // Closing bit and offset of the first in-grid neighbour
  function automatic logic [6:0] first_neighbour(input logic [2:0] x_mask, input logic [2:0] y_mask,
                                                 input logic [2:0] z_mask);
    return {!(|x_mask && |y_mask && |z_mask), lowest(x_mask[1:0]), lowest(y_mask[1:0]), lowest(z_mask[1:0])};
  endfunction

  // Closing bit and offset of the in-grid neighbour after offset
  function automatic logic [6:0] next_neighbour(input logic [2:1] x_mask, input logic [2:0] y_mask,
                                                input logic [2:0] z_mask, input offset_t offset);
    logic [2:0] x_step;
    logic [2:0] y_step;
    logic [2:0] z_step;

    x_step = above(x_mask, offset.x);
    y_step = above(y_mask[2:1], offset.y);
    z_step = above(z_mask[2:1], offset.z);

    if (z_step[2]) return {1'b0, offset.x, offset.y, z_step[1:0]};
    if (y_step[2]) return {1'b0, offset.x, y_step[1:0], lowest(z_mask[1:0])};
    if (x_step[2]) return {1'b0, x_step[1:0], lowest(y_mask[1:0]), lowest(z_mask[1:0])};
    return {1'b1, offset};
  endfunction

  // WEIGHT INDEX
  function automatic logic [9:0] axis_square(input logic [1:0] offset, input logic [3:0] fraction);
    logic [4:0] distance;

    case (offset)
      2'd0:    distance = 5'd8 + {1'b0, fraction};
      2'd1:    distance = fraction > 4'd8 ? {1'b0, fraction} - 5'd8 : 5'd8 - {1'b0, fraction};
      default: distance = 5'd24 - {1'b0, fraction};
    endcase

    return {5'd0, distance} * {5'd0, distance};
  endfunction

  function automatic logic [3:0] weight_index(input offset_t offset, input logic [3:0] frac_x,
                                              input logic [3:0] frac_y, input logic [3:0] frac_z);
    logic [10:0] distance;

    distance = {1'b0, axis_square(offset.x, frac_x)}
             + {1'b0, axis_square(offset.y, frac_y)}
             + {1'b0, axis_square(offset.z, frac_z)};

    return distance >= 11'd960 ? 4'd15 : distance[9:6];
  endfunction

  // STAGE STATE
  logic       point_done;                 // the point's final record is released
  logic       replay;                     // chain goes on, younger probes squashed
  logic       walk_valid;
  logic       walk_closing;
  offset_t    walk_offset;
  probe_t     issue;
  logic       issue_valid;
  logic       issue_go;
  logic       issue_free;
  probe_t     read;
  logic       read_valid;
  probe_t     compare;
  logic       compare_valid;
  logic [2:0] window_count;

  // POINT QUEUE
  // The point being walked and one waiting behind it
  point_t     current;
  point_t     waiting;
  logic [1:0] point_count;
  logic       point_push;
  logic       current_load;
  logic       waiting_load;
  logic       current_clk;
  logic       waiting_clk;

  assign point_ready = point_count != 2'd2;
  assign point_push = point_valid && point_ready;
  assign current_load = (point_done && point_count == 2'd2) || (point_push && point_count == {1'b0, point_done});
  assign waiting_load = point_push && point_count == 2'd1 && !point_done;

  always_ff @(posedge clk) begin
    if (!rst_n) point_count <= '0;
    else point_count <= point_count + {1'b0, point_push} - {1'b0, point_done};
  end

  rpe_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  rpe_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge current_clk) current <= point_count == 2'd2 ? waiting : point;

  always_ff @(posedge waiting_clk) waiting <= point;

  // WALKER
  logic       started;                    // the walk of the current point has been seeded
  logic       seed_next;
  logic       seed_current;
  logic       walk_load;
  logic [6:0] walk_next;

  assign seed_next = point_done && point_count == 2'd2;
  assign seed_current = !started && point_count != 2'd0;

  always_comb begin
    walk_load = 1'b1;
    walk_next = next_neighbour(current.x_inside[2:1], current.y_inside, current.z_inside, walk_offset);

    if (point_done) begin
      walk_next = first_neighbour(waiting.x_inside, waiting.y_inside, waiting.z_inside);
    end else if (replay) begin
      walk_next = next_neighbour(current.x_inside[2:1], current.y_inside, current.z_inside, compare.offset);
    end else if (seed_current) begin
      walk_next = first_neighbour(current.x_inside, current.y_inside, current.z_inside);
    end else if (!(walk_valid && issue_free)) begin
      walk_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      walk_valid <= 1'b0;
    end else if (point_done) begin
      started <= seed_next;
      walk_valid <= seed_next;
    end else if (replay || seed_current) begin
      started <= 1'b1;
      walk_valid <= 1'b1;
    end else if (walk_load) begin
      walk_valid <= !walk_closing;
    end
  end

  // KEY TERMS
  // The walker registers the x term and the joint y and z term of its neighbour. The key
  // then needs a single three-input add ahead of the hash in the next cycle.
  offset_t             next_offset;
  logic [KEY_BITS-1:0] x_term;
  logic [8:0]          y_term;
  logic [8:0]          z_term;
  logic [KEY_BITS-1:0] walk_x_term;
  logic [8:0]          walk_yz_term;      // dy * stride_y + dz

  assign next_offset = walk_next[5:0];

  always_comb begin
    case (next_offset.x)
      2'd0:    x_term = -{6'd0, stride_x};
      2'd2:    x_term = {6'd0, stride_x};
      default: x_term = '0;
    endcase

    case (next_offset.y)
      2'd0:    y_term = -{2'd0, stride_y};
      2'd2:    y_term = {2'd0, stride_y};
      default: y_term = '0;
    endcase

    case (next_offset.z)
      2'd0:    z_term = '1;
      2'd2:    z_term = 9'd1;
      default: z_term = '0;
    endcase
  end

  logic walk_clk;

  rpe_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    {walk_closing, walk_offset} <= walk_next;
    walk_x_term <= x_term;
    walk_yz_term <= y_term + z_term;
  end

  // KEY AND HOME BUCKET
  logic [KEY_BITS-1:0]    walk_key;
  logic [BUCKET_BITS-1:0] walk_home;

  assign walk_key = current.base_key + walk_x_term + {{15{walk_yz_term[8]}}, walk_yz_term};
  assign walk_home = walk_key[9:0] ^ walk_key[19:10] ^ {walk_key[23:20], 6'd0};

  // ISSUE STAGE
  logic   issue_load;
  probe_t issue_next;
  logic   issue_clk;
  logic   credit;

  // Room in the window for every probe in flight and one more
  assign credit = window_count + {2'b00, read_valid} + {2'b00, compare_valid} < 3'(WINDOW_DEPTH);

  assign request_valid = issue_valid && !issue.closing && credit;
  assign request_bucket = issue.bucket;
  assign issue_go = issue_valid && credit && (issue.closing || request_grant);
  assign issue_free = !issue_valid || issue_go;

  always_comb begin
    issue_load = replay || (issue_free && walk_valid && !point_done);

    if (replay) begin
      issue_next.closing = 1'b0;
      issue_next.offset = compare.offset;
      issue_next.step = compare.step + 2'd1;
      issue_next.key = compare.key;
      issue_next.bucket = compare.bucket + 10'd1;
    end else begin
      issue_next.closing = walk_closing;
      issue_next.offset = walk_offset;
      issue_next.step = 2'd0;
      issue_next.key = walk_key;
      issue_next.bucket = walk_home;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) issue_valid <= 1'b0;
    else if (point_done) issue_valid <= 1'b0;
    else if (replay) issue_valid <= 1'b1;
    else if (issue_free) issue_valid <= walk_valid;
  end

  rpe_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) issue <= issue_next;

  // READ STAGE
  logic       read_clk;

  assign read_key = read.key;

  always_ff @(posedge clk) begin
    if (!rst_n) read_valid <= 1'b0;
    else read_valid <= issue_go && !point_done && !replay;
  end

  rpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_go),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) read <= issue;

  // COMPARE STAGE
  logic [3:0] compare_weight;
  logic       compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) compare_valid <= 1'b0;
    else compare_valid <= read_valid && !point_done && !replay;
  end

  rpe_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare <= read;
    compare_weight <= weight_index(read.offset, current.frac_x, current.frac_y, current.frac_z);
  end

  // RESOLUTION
  logic [1:0]           bank;
  logic [1:0]           match;
  logic                 found;
  logic                 give_up;
  logic                 hit_release;
  logic                 close_release;
  logic                 final_row;
  logic [3:0]           hit_count;
  hit_t                 record;

  assign bank = compare.bucket[1:0];
  assign match = bank_match[bank];
  assign found = |match;

  // Only the home bucket's displaced count tells whether the chain goes on
  assign give_up = compare.step == 2'd3 || (compare.step == 2'd0 && !bank_chained[bank]);

  assign hit_release = compare_valid && !compare.closing && found;
  assign close_release = compare_valid && compare.closing;
  assign replay = compare_valid && !compare.closing && !found && !give_up;
  assign final_row = hit_count == 4'(ROW_CAP - 1) || compare.offset == 6'b10_10_10;
  assign point_done = close_release || (hit_release && final_row);

  always_ff @(posedge clk) begin
    if (!rst_n) hit_count <= '0;
    else if (point_done) hit_count <= '0;
    else if (hit_release) hit_count <= hit_count + 4'd1;
  end

  always_comb begin
    record.tag = current.tag;
    record.slot = match[0] ? bank_slot[bank][0] : bank_slot[bank][1];
    record.weight_index = compare_weight;
    record.op = current.op;
    record.last_row = final_row && !compare.closing;
    record.end_token = compare.closing;
    record.last_point = current.last_point;
  end

  // RESULT WINDOW
  rpe_probe_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (hit_release || close_release),
    .record     (record),
    .out_valid  (hit_valid),
    .out_ready  (hit_ready),
    .out_record (hit),
    .count      (window_count)
  );

  // A hit that finds the window empty is offered the next cycle, cycle 3 after its issue
  assert property (@(posedge clk) disable iff (!rst_n)
                   hit_release && window_count == 3'd0 |=> hit_valid && hit == $past(record));

endmodule
