// Quantizer: index range of each proposal and the voxel fields of every grid point.
module rpe_quantizer
  import rpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [10:0]         grid_x,
  input  logic [10:0]         grid_y,
  input  logic [6:0]          grid_z,
  input  logic                descriptor_valid,
  output logic                descriptor_ready,
  input  descriptor_t         descriptor,
  input  logic                point_valid,
  output logic                point_ready,
  input  grid_point_t         point,
  output logic                busy,
  output logic                wait_valid,
  output logic [KEY_BITS-1:0] wait_lo,
  output logic [KEY_BITS-1:0] wait_hi,
  input  logic                start,
  output logic                quant_valid,
  input  logic                quant_ready,
  output point_t              quant_point,
  output logic [17:0]         stride_x,
  output logic [6:0]          stride_y,
  input  logic                point_retired
);

  // PROPOSAL SLOTS
  // The waiting slot works on the offered descriptor and takes it only when its range is
  // ready. A started proposal moves to the intake slot once the previous one has handed
  // in its last point.
  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_RANGE,
    SLOT_WAITING,
    SLOT_STARTED
  } slot_t;

  slot_t slot;
  logic  slot_op;
  logic  intake_active;
  logic  intake_op;
  logic  intake_last;
  logic  intake_free;
  logic  move;
  logic  range_begin;
  logic  range_done;

  assign range_begin = (slot == SLOT_EMPTY) & descriptor_valid;
  assign intake_last = point_valid & point_ready & point.last;
  assign intake_free = !intake_active | intake_last;
  assign move = ((slot == SLOT_STARTED) | ((slot == SLOT_WAITING) & start)) & intake_free;
  assign wait_valid = (slot == SLOT_WAITING);
  assign descriptor_ready = range_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_EMPTY;
      intake_active <= 1'b0;
    end else begin
      if (range_begin) begin
        slot <= SLOT_RANGE;
      end else if (range_done) begin
        slot <= SLOT_WAITING;
      end else if (move) begin
        slot <= SLOT_EMPTY;
      end else if ((slot == SLOT_WAITING) & start) begin
        slot <= SLOT_STARTED;
      end

      if (move) begin
        intake_active <= 1'b1;
      end else if (intake_last) begin
        intake_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (range_done) begin
      slot_op <= descriptor.op;
    end
    if (move) begin
      intake_op <= slot_op;
    end
  end

  // EXTENT PIPELINE
  // Axes x, y and z pass one a cycle: |t1| + |t2|, then the centre -/+ 5 times that in
  // voxels, then -1 / +1 and the clamp to the grid.
  logic [1:0]         feed_axis;
  logic               feeding;
  logic signed [23:0] feed_center;
  logic signed [21:0] feed_first;
  logic signed [21:0] feed_second;
  logic [22:0]        feed_extent;
  logic               first_negative;
  logic               second_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_axis <= '0;
    end else if (range_begin) begin
      feeding <= 1'b1;
      feed_axis <= '0;
    end else if (feeding) begin
      feeding <= (feed_axis != 2'd2);
      feed_axis <= feed_axis + 1'b1;
    end
  end

  always_comb begin
    case (feed_axis)
      2'd0: begin
        feed_center = descriptor.center_x;
        feed_first = descriptor.step_a;
        feed_second = descriptor.step_c;
      end
      2'd1: begin
        feed_center = descriptor.center_y;
        feed_first = descriptor.step_b;
        feed_second = descriptor.step_d;
      end
      default: begin
        feed_center = {{4{descriptor.center_z[19]}}, descriptor.center_z};
        feed_first = {5'b0, descriptor.step_e};
        feed_second = '0;
      end
    endcase
  end

  assign first_negative = feed_first[21];
  assign second_negative = feed_second[21];
  assign feed_extent = {1'b0, feed_first ^ {22{first_negative}}}
                     + {1'b0, feed_second ^ {22{second_negative}}}
                     + 23'(first_negative) + 23'(second_negative);

  // Stage one: centre and extent
  logic               extent_valid;
  logic [1:0]         extent_axis;
  logic signed [23:0] extent_center;
  logic [22:0]        extent;
  logic               extent_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extent_valid <= 1'b0;
    end else begin
      extent_valid <= feeding;
    end
  end

  rpe_clock_gate u_extent_gate (
    .clk         (clk),
    .enable      (feeding),
    .test_enable (scan_en),
    .gated_clk   (extent_clk)
  );

  always_ff @(posedge extent_clk) begin
    extent_axis <= feed_axis;
    extent_center <= feed_center;
    extent <= feed_extent;
  end

  // Stage two: voxel bounds before the margin
  logic [26:0] extent_five;
  logic [26:0] center_wide;
  logic        bound_valid;
  logic [1:0]  bound_axis;
  logic [14:0] low_voxel;
  logic [14:0] high_voxel;
  logic        bound_clk;

  assign extent_five = {2'b0, extent, 2'b00} + {4'b0, extent};
  assign center_wide = {{3{extent_center[23]}}, extent_center};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= extent_valid;
    end
  end

  rpe_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (extent_valid),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    bound_axis <= extent_axis;
    low_voxel <= 15'((center_wide - extent_five) >> 12);
    high_voxel <= 15'((center_wide + extent_five) >> 12);
  end

  // Stage three: margin and clamp
  logic [10:0] axis_size;
  logic [10:0] axis_clamped_low;
  logic [10:0] axis_clamped_high;
  logic [10:0] low_x;
  logic [10:0] high_x;
  logic [10:0] low_y;
  logic [10:0] high_y;
  logic [6:0]  low_z;
  logic [6:0]  high_z;
  logic [2:0]  axis_clk;
  logic        ranges_ready;

  always_comb begin
    case (bound_axis)
      2'd0:    axis_size = grid_x;
      2'd1:    axis_size = grid_y;
      default: axis_size = {4'b0, grid_z};
    endcase
  end

  function automatic logic [10:0] clamp(input logic [15:0] voxel, input logic [10:0] size);
    if (voxel[15]) begin
      clamp = '0;
    end else if (voxel[14:0] >= {4'b0, size}) begin
      clamp = size - 1'b1;
    end else begin
      clamp = voxel[10:0];
    end
  endfunction

  assign axis_clamped_low = clamp({low_voxel[14], low_voxel} - 1'b1, axis_size);
  assign axis_clamped_high = clamp({high_voxel[14], high_voxel} + 1'b1, axis_size);

  for (genvar a = 0; a < 3; a++) begin : g_axis_gate
    rpe_clock_gate u_axis_gate (
      .clk         (clk),
      .enable      (bound_valid & (bound_axis == 2'(a))),
      .test_enable (scan_en),
      .gated_clk   (axis_clk[a])
    );
  end

  always_ff @(posedge axis_clk[0]) begin
    low_x <= axis_clamped_low;
    high_x <= axis_clamped_high;
  end

  always_ff @(posedge axis_clk[1]) begin
    low_y <= axis_clamped_low;
    high_y <= axis_clamped_high;
  end

  always_ff @(posedge axis_clk[2]) begin
    low_z <= axis_clamped_low[6:0];
    high_z <= axis_clamped_high[6:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranges_ready <= 1'b0;
    end else if (range_begin) begin
      ranges_ready <= 1'b0;
    end else if (bound_valid & (bound_axis == 2'd2)) begin
      ranges_ready <= 1'b1;
    end
  end

  // INDEX JOBS
  // The index unit computes the strides, then lo and hi, then one base key per point.
  // Range jobs go first: they are few, and the refill waits on them. A job may start in
  // the cycle the previous key moves to the output register.
  logic [1:0]         range_job;        // 0 strides, 1 lo, 2 hi
  logic               range_job_running;
  logic               point_job_running;
  logic               unit_free;
  logic               range_wants;
  logic               range_start;
  logic               point_start;
  logic               index_start;
  logic               index_busy;
  logic [23:0]        index;
  logic               range_result;
  logic               point_result;
  logic signed [13:0] index_x;
  logic signed [13:0] index_y;
  logic signed [13:0] index_z;
  logic [17:0]        index_x_stride;
  logic               point_load;
  logic               in_full;

  assign unit_free = !index_busy & !range_job_running & (!point_job_running | point_load);
  assign range_wants = (slot == SLOT_RANGE) & ((range_job == 2'd0) | ranges_ready);
  assign range_start = unit_free & range_wants;
  assign point_start = unit_free & !range_wants & in_full;
  assign index_start = range_start | point_start;
  assign range_result = range_job_running & !index_busy;
  assign point_result = point_job_running & !index_busy;
  assign range_done = range_result & (range_job == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_job <= '0;
      range_job_running <= 1'b0;
      point_job_running <= 1'b0;
    end else begin
      if (range_begin) begin
        range_job <= '0;
      end else if (range_result) begin
        range_job <= range_job + 1'b1;
      end

      if (range_start) begin
        range_job_running <= 1'b1;
      end else if (range_result) begin
        range_job_running <= 1'b0;
      end

      if (point_start) begin
        point_job_running <= 1'b1;
      end else if (point_load) begin
        point_job_running <= 1'b0;
      end
    end
  end

  // INPUT POINT
  logic [25:8]        in_x;             // position less the bits below the fraction
  logic [25:8]        in_y;
  logic [25:8]        in_z;
  logic               in_last;
  logic               in_op;
  logic               in_clk;

  assign point_ready = intake_active & !in_full;

  rpe_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (point_valid & point_ready),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_x <= point.x[25:8];
    in_y <= point.y[25:8];
    in_z <= point.z[25:8];
    in_last <= point.last;
    in_op <= intake_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_full <= 1'b0;
    end else if (point_valid & point_ready) begin
      in_full <= 1'b1;
    end else if (point_start) begin
      in_full <= 1'b0;
    end
  end

  // INDEX UNIT
  always_comb begin
    index_x = in_x[25:12];
    index_y = in_y[25:12];
    index_z = in_z[25:12];
    index_x_stride = stride_x;
    if (range_start) begin
      case (range_job)
        2'd0: begin
          index_x = {7'b0, grid_z};
          index_y = '0;
          index_z = '0;
          index_x_stride = {7'b0, grid_y};
        end
        2'd1: begin
          index_x = {3'b0, low_x};
          index_y = {3'b0, low_y};
          index_z = {7'b0, low_z};
        end
        default: begin
          index_x = {3'b0, high_x};
          index_y = {3'b0, high_y};
          index_z = {7'b0, high_z};
        end
      endcase
    end
  end

  rpe_voxel_index u_index (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (index_start),
    .x        (index_x),
    .y        (index_y),
    .z        (index_z),
    .x_stride (index_x_stride),
    .y_stride (stride_y),
    .busy     (index_busy),
    .index    (index)
  );

  // RANGE RESULTS
  logic stride_clk;
  logic low_clk;
  logic high_clk;

  rpe_clock_gate u_stride_gate (
    .clk         (clk),
    .enable      (range_result & (range_job == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (stride_clk)
  );

  rpe_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (range_result & (range_job == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  rpe_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (range_done),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge stride_clk) begin
    stride_x <= index[17:0];
    stride_y <= grid_z;
  end

  always_ff @(posedge low_clk) begin
    wait_lo <= index;
  end

  always_ff @(posedge high_clk) begin
    wait_hi <= index;
  end

  // POINT FIELDS
  // Bit dx + 1 of an inside mask is set when the neighbour column at dx lies in the grid
  function automatic logic [2:0] columns_inside(input logic [13:0] voxel, input logic [10:0] size);
    logic [14:0] over;
    logic        negative;
    logic        below;
    logic        up_to;
    logic        below_last;
    over = {voxel[13], voxel} - {4'b0, size};
    negative = voxel[13];
    below = over[14];
    up_to = over[14] | (over == '0);
    below_last = over[14] & (over != '1);
    columns_inside[0] = !negative & (voxel != '0) & up_to;
    columns_inside[1] = !negative & below;
    columns_inside[2] = (!negative | (voxel == '1)) & below_last;
  endfunction

  logic [2:0] meta_x_inside;
  logic [2:0] meta_y_inside;
  logic [2:0] meta_z_inside;
  logic [3:0] meta_frac_x;
  logic [3:0] meta_frac_y;
  logic [3:0] meta_frac_z;
  logic       meta_op;
  logic       meta_last;
  logic       meta_clk;

  rpe_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (point_start),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_x_inside <= columns_inside(in_x[25:12], grid_x);
    meta_y_inside <= columns_inside(in_y[25:12], grid_y);
    meta_z_inside <= columns_inside(in_z[25:12], {4'b0, grid_z});
    meta_frac_x <= in_x[11:8];
    meta_frac_y <= in_y[11:8];
    meta_frac_z <= in_z[11:8];
    meta_op <= in_op;
    meta_last <= in_last;
  end

  // OUTPUT POINT
  // Points are counted from the output register on, so no more than 64 are ever outstanding
  logic [TAG_BITS-1:0] tag;
  logic [6:0]          outstanding;
  logic                output_clk;

  assign point_load = point_result & (!quant_valid | quant_ready) & (outstanding != 7'd64);

  rpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    quant_point <= '{
      tag:        tag,
      base_key:   index,
      x_inside:   meta_x_inside,
      y_inside:   meta_y_inside,
      z_inside:   meta_z_inside,
      frac_x:     meta_frac_x,
      frac_y:     meta_frac_y,
      frac_z:     meta_frac_z,
      op:         meta_op,
      last_point: meta_last
    };
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_valid <= 1'b0;
      tag <= '0;
      outstanding <= '0;
    end else begin
      if (point_load) begin
        quant_valid <= 1'b1;
        tag <= tag + 1'b1;
      end else if (quant_ready) begin
        quant_valid <= 1'b0;
      end
      outstanding <= outstanding + 7'(point_load) - 7'(point_retired);
    end
  end

  // BUSY
  assign busy = (slot != SLOT_EMPTY) | intake_active | in_full | point_job_running | quant_valid;

endmodule
