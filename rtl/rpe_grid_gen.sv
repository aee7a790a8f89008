// Grid generator: proposal buffer, per-proposal set-up and the stream of 216 grid points.
module rpe_grid_gen
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prop_valid,
  output logic         prop_ready,
  input  logic [127:0] prop_data,
  input  logic         accept_enable,
  output logic         busy,
  output logic         descriptor_valid,
  input  logic         descriptor_ready,
  output descriptor_t  descriptor,
  output logic         point_valid,
  input  logic         point_ready,
  output grid_point_t  point
);

  // PROPOSAL BUFFER
  // The port writes straight into the free entry named by write_pointer whenever prop_ready
  // is up. A transfer is only known a cycle later (port_valid, port_open), so the pointer
  // moves on after every ready cycle and prop_ready looks one entry ahead.
  logic [1:0][127:0] entry;
  logic [1:0]        entry_full;
  logic [1:0]        full_after;
  logic [1:0]        free_after;
  logic              write_pointer;
  logic              head;
  logic              port_valid;
  logic              port_open;
  logic              port_entry;
  logic              landing;
  logic              release_head;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    rpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (prop_ready & (write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= prop_data;
    end

    assign entry[k] = data;

    assign full_after[k] = (entry_full[k] & !(release_head & (head == 1'(k))))
                         | (landing & (port_entry == 1'(k)));
  end

  assign landing = port_valid & port_open;
  assign free_after = ~full_after;

  always_ff @(posedge clk) begin
    port_valid <= prop_valid;
    port_entry <= write_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prop_ready <= 1'b0;
      port_open <= 1'b0;
      write_pointer <= 1'b0;
      head <= 1'b0;
      entry_full <= '0;
    end else begin
      port_open <= prop_ready;
      entry_full <= full_after;

      if (prop_ready) begin
        prop_ready <= accept_enable & free_after[!write_pointer];
        write_pointer <= !write_pointer;
      end else begin
        prop_ready <= accept_enable & (|free_after);
        write_pointer <= free_after[write_pointer] ? write_pointer : !write_pointer;
      end

      if (!(entry_full[head] & !release_head) & full_after[!head]) begin
        head <= !head;
      end
    end
  end

  // PROPOSAL FIELDS
  logic [127:0]        current;
  logic signed [23:0]  center_x;
  logic signed [23:0]  center_y;
  logic signed [15:0]  center_z;
  logic [15:0]         length;
  logic [15:0]         width;
  logic [15:0]         height;
  logic [14:0]         yaw;
  logic                operation;

  assign current = entry[head];
  assign center_x = current[23:0];
  assign center_y = current[47:24];
  assign center_z = current[63:48];
  assign length = current[79:64];
  assign width = current[95:80];
  assign height = current[111:96];
  assign yaw = current[126:112];
  assign operation = current[127];

  // SET-UP SEQUENCE
  // Products in order: s_l, A, B, s_w, C, D, s_h (E). One size register serves both rotations.
  logic        engine_busy;
  logic [2:0]  product_index;
  logic        multiplying;
  logic        engine_start;
  logic        needs_angle;
  logic        multiply_start;
  logic        multiply_busy;
  logic        product_ready;
  logic        descriptor_full;
  logic        descriptor_sent;
  logic        descriptor_copied;
  logic        stream_copy;
  logic        sent_now;
  logic        copied_now;

  assign engine_start = !engine_busy & entry_full[head] & !descriptor_full;
  assign needs_angle = (product_index != 3'd0) & (product_index != 3'd3) & (product_index != 3'd6);
  assign product_ready = multiplying & !multiply_busy;
  assign release_head = product_ready & (product_index == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      product_index <= '0;
      multiplying <= 1'b0;
    end else if (engine_start) begin
      engine_busy <= 1'b1;
      product_index <= '0;
      multiplying <= 1'b0;
    end else if (multiply_start) begin
      multiplying <= 1'b1;
    end else if (product_ready) begin
      multiplying <= 1'b0;
      product_index <= product_index + 1'b1;
      engine_busy <= (product_index != 3'd6);
    end
  end

  // CORDIC
  logic               cordic_busy;
  logic signed [14:0] cordic_x;
  logic signed [14:0] cordic_y;

  rpe_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (engine_start),
    .angle   (yaw[12:0]),
    .busy    (cordic_busy),
    .x       (cordic_x),
    .y       (cordic_y)
  );

  // MULTIPLIER OPERANDS
  // Quadrants 0 to 3 take (cos, sin) as (x, y), (-y, x), (-x, -y) or (y, -x), and the
  // multiplier applies the sign
  logic [1:0]         quadrant;
  logic [20:0]        size;             // s_l or s_w, 16 fraction bits
  logic [20:0]        multiplicand;
  logic signed [15:0] multiplier;
  logic               negate;
  logic [36:8]        product;
  logic               cosine_term;

  assign quadrant = yaw[14:13];
  assign cosine_term = (product_index == 3'd1) | (product_index == 3'd5);
  assign multiply_start = engine_busy & !multiplying & !(needs_angle & cordic_busy);

  always_comb begin
    case (product_index)
      3'd0:    multiplicand = 21'(length);
      3'd3:    multiplicand = 21'(width);
      3'd6:    multiplicand = 21'(height);
      default: multiplicand = size;
    endcase

    if (!needs_angle) begin
      multiplier = 16'sd5461;
      negate = 1'b0;
    end else if (cosine_term) begin
      multiplier = quadrant[0] ? {cordic_y[14], cordic_y} : {cordic_x[14], cordic_x};
      negate = quadrant[0] ^ quadrant[1];
    end else begin
      multiplier = quadrant[0] ? {cordic_x[14], cordic_x} : {cordic_y[14], cordic_y};
      negate = quadrant[1];
    end
  end

  rpe_multiplier #(
    .A_WIDTH     (21),
    .B_WIDTH     (16),
    .LOW_DROPPED (8)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .negate       (negate),
    .busy         (multiply_busy),
    .product      (product)
  );

  // SIZE REGISTER
  logic size_clk;

  rpe_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (product_ready & ((product_index == 3'd0) | (product_index == 3'd3))),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    size <= product[28:8];
  end

  // DESCRIPTOR REGISTER
  logic signed [23:0] held_center_x;
  logic signed [23:0] held_center_y;
  logic signed [19:0] held_center_z;
  logic               held_op;
  logic [3:0][21:0]   held_step;        // A, B, C, D
  logic [16:0]        held_step_e;
  logic [4:0]         step_load;
  logic               center_clk;
  logic [4:0]         step_clk;
  logic [21:0]        rotated;          // (s * cos or sin) >>> 18

  assign rotated = {{3{product[36]}}, product[36:18]};

  rpe_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (engine_start),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    held_center_x <= center_x;
    held_center_y <= center_y;
    held_center_z <= {center_z, 4'b0000};
    held_op <= operation;
  end

  // Steps A, B, C, D and E land from products 1, 2, 4, 5 and 6
  assign step_load[0] = product_ready & (product_index == 3'd1);
  assign step_load[1] = product_ready & (product_index == 3'd2);
  assign step_load[2] = product_ready & (product_index == 3'd4);
  assign step_load[3] = product_ready & (product_index == 3'd5);
  assign step_load[4] = release_head;

  for (genvar n = 0; n < 5; n++) begin : g_step_gate
    rpe_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_load[n]),
      .test_enable (scan_en),
      .gated_clk   (step_clk[n])
    );
  end

  for (genvar n = 0; n < 4; n++) begin : g_step
    logic [21:0] value;

    always_ff @(posedge step_clk[n]) begin
      value <= rotated;
    end

    assign held_step[n] = value;
  end

  always_ff @(posedge step_clk[4]) begin
    held_step_e <= product[28:12];
  end

  assign descriptor = '{
    center_x: held_center_x,
    center_y: held_center_y,
    center_z: held_center_z,
    step_a:   held_step[0],
    step_b:   held_step[1],
    step_c:   held_step[2],
    step_d:   held_step[3],
    step_e:   held_step_e,
    op:       held_op
  };

  // DESCRIPTOR HANDOFF
  // The register frees once the quantizer has it and the point stream has copied it
  assign descriptor_valid = descriptor_full & !descriptor_sent;
  assign sent_now = descriptor_sent | (descriptor_valid & descriptor_ready);
  assign copied_now = descriptor_copied | stream_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_full <= 1'b0;
      descriptor_sent <= 1'b0;
      descriptor_copied <= 1'b0;
    end else if (descriptor_full & sent_now & copied_now) begin
      descriptor_full <= 1'b0;
      descriptor_sent <= 1'b0;
      descriptor_copied <= 1'b0;
    end else begin
      descriptor_full <= descriptor_full | release_head;
      descriptor_sent <= sent_now;
      descriptor_copied <= copied_now;
    end
  end

  // POINT STREAM CONTROL
  // Six set-up steps walk from the centre to point 0: -2A -2A -A then +2C +2C +C in x,
  // -2B -2B -B then -2D -2D -D in y, and -2E -2E -E in z.
  logic signed [25:0] point_x;
  logic signed [25:0] point_y;
  logic signed [25:0] point_z;
  logic               point_last;
  logic               setup_active;
  logic [2:0]         setup_step;
  logic [2:0]         index_i;
  logic [2:0]         index_j;
  logic [2:0]         index_k;
  logic               advance;
  logic               column_wrap;
  logic               row_wrap;
  logic               plane_step;
  logic               row_step;
  logic               setup_first_half;
  logic               setup_last;

  assign stream_copy = !setup_active & !point_valid & descriptor_full & !descriptor_copied;
  assign advance = point_valid & point_ready & !point_last;
  assign column_wrap = (index_k == 3'd5);
  assign row_wrap = (index_j == 3'd5);
  assign plane_step = advance & column_wrap & row_wrap;
  assign row_step = advance & column_wrap & !row_wrap;
  assign setup_first_half = setup_active & (setup_step < 3'd3);
  assign setup_last = setup_active & (setup_step == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_active <= 1'b0;
      setup_step <= '0;
      point_valid <= 1'b0;
      point_last <= 1'b0;
      index_i <= '0;
      index_j <= '0;
      index_k <= '0;
    end else if (stream_copy) begin
      setup_active <= 1'b1;
      setup_step <= '0;
    end else if (setup_active) begin
      setup_step <= setup_step + 1'b1;
      if (setup_last) begin
        setup_active <= 1'b0;
        point_valid <= 1'b1;
        point_last <= 1'b0;
        index_i <= '0;
        index_j <= '0;
        index_k <= '0;
      end
    end else if (point_valid & point_ready) begin
      if (point_last) begin
        point_valid <= 1'b0;
      end else begin
        point_last <= (index_i == 3'd5) & row_wrap & (index_k == 3'd4);
        if (!column_wrap) begin
          index_k <= index_k + 1'b1;
        end else begin
          index_k <= '0;
          if (!row_wrap) begin
            index_j <= index_j + 1'b1;
          end else begin
            index_j <= '0;
            index_i <= index_i + 1'b1;
          end
        end
      end
    end
  end

  // POINT STREAM STEPS
  logic [3:0][21:0] step;               // A, B, C, D of the streaming proposal
  logic [16:0]      step_e;
  logic             steps_clk;

  rpe_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (stream_copy),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    step <= held_step;
    step_e <= held_step_e;
  end

  // POINT ADDERS
  logic        use_first;               // A and B rather than C and D
  logic        doubled;
  logic        x_negative;
  logic        y_negative;
  logic [21:0] x_step;
  logic [21:0] y_step;
  logic [25:0] x_term;
  logic [25:0] y_term;
  logic [25:0] z_term;
  logic [25:0] x_base;
  logic [25:0] y_base;
  logic [25:0] x_sum;
  logic [25:0] y_sum;
  logic [25:0] z_sum;
  logic [25:0] plane_x;                 // x and y of point (i, 0, 0)
  logic [25:0] plane_y;
  logic [25:0] column_z;                // z of point (i, j, 0)
  logic [25:0] start_x;
  logic [25:0] start_y;
  logic [25:0] start_z;

  assign use_first = setup_active ? (setup_step < 3'd3) : plane_step;
  assign doubled = !setup_active | ((setup_step != 3'd2) & (setup_step != 3'd5));
  assign x_negative = setup_active ? (setup_step < 3'd3) : row_step;
  assign y_negative = setup_active;
  assign x_step = use_first ? step[0] : step[2];
  assign y_step = use_first ? step[1] : step[3];

  always_comb begin
    if (doubled) begin
      x_term = {{3{x_step[21]}}, x_step, 1'b0};
      y_term = {{3{y_step[21]}}, y_step, 1'b0};
      z_term = {8'b0, step_e, 1'b0};
    end else begin
      x_term = {{4{x_step[21]}}, x_step};
      y_term = {{4{y_step[21]}}, y_step};
      z_term = {9'b0, step_e};
    end
  end

  assign x_base = plane_step ? plane_x : point_x;
  assign y_base = plane_step ? plane_y : point_y;
  assign x_sum = x_base + (x_term ^ {26{x_negative}}) + 26'(x_negative);
  assign y_sum = y_base + (y_term ^ {26{y_negative}}) + 26'(y_negative);
  assign z_sum = point_z + (z_term ^ {26{setup_active}}) + 26'(setup_active);

  assign start_x = {{2{held_center_x[23]}}, held_center_x};
  assign start_y = {{2{held_center_y[23]}}, held_center_y};
  assign start_z = {{6{held_center_z[19]}}, held_center_z};

  // POINT REGISTERS
  logic xy_clk;
  logic plane_clk;
  logic z_clk;
  logic column_clk;

  rpe_clock_gate u_xy_gate (
    .clk         (clk),
    .enable      (stream_copy | setup_active | row_step | plane_step),
    .test_enable (scan_en),
    .gated_clk   (xy_clk)
  );

  rpe_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (stream_copy | setup_active | plane_step),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  rpe_clock_gate u_z_gate (
    .clk         (clk),
    .enable      (stream_copy | setup_first_half | advance),
    .test_enable (scan_en),
    .gated_clk   (z_clk)
  );

  rpe_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (stream_copy | setup_first_half),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge xy_clk) begin
    point_x <= stream_copy ? start_x : x_sum;
    point_y <= stream_copy ? start_y : y_sum;
  end

  always_ff @(posedge plane_clk) begin
    plane_x <= stream_copy ? start_x : x_sum;
    plane_y <= stream_copy ? start_y : y_sum;
  end

  always_ff @(posedge z_clk) begin
    if (stream_copy) begin
      point_z <= start_z;
    end else if (advance & column_wrap) begin
      point_z <= column_z;
    end else begin
      point_z <= z_sum;
    end
  end

  always_ff @(posedge column_clk) begin
    column_z <= stream_copy ? start_z : z_sum;
  end

  assign point = '{x: point_x, y: point_y, z: point_z, last: point_last};

  // BUSY
  // prop_ready counts too, since a proposal taken in its last cycle lands a cycle later
  assign busy = prop_ready | landing | (|entry_full) | descriptor_full | setup_active | point_valid;

endmodule
