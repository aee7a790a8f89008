// AXI read master of the refill unit, with the R skid buffer and the key buffer.
module rpe_axi_reader
  import rpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // CONTROL
  input  logic [31:0]                 key_base,
  input  logic [31:0]                 feature_base,
  input  logic [KEY_BITS-1:0]         length,
  input  logic                        read_enable,
  input  logic                        discard,
  input  logic                        restart,
  output logic                        idle,
  output logic                        error_event,

  // AXI READ MASTER
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [39:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [255:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,

  // KEYS OF THE HEAD GROUP
  output logic                        key_valid,
  output logic [7:0][KEY_BITS-1:0]    key_group,
  output logic [7:0]                  key_bad,
  output logic                        key_error,
  input  logic                        key_pop,

  // FEATURE BEATS
  output logic                        beat_valid,
  output logic [255:0]                beat_data,
  output logic                        beat_error,
  input  logic                        beat_pop
);

  typedef struct packed {
    logic [7:0][KEY_BITS-1:0] keys;
    logic [7:0]               bad;
    logic                     error;
  } key_entry_t;

  typedef struct packed {
    logic       is_key;
    logic [2:0] last_beat;
  } read_kind_t;

  // READ ADDRESSES
  logic [21:0] key_group_number;       // next group for a key read
  logic [20:0] feature_group_number;   // next group for a feature burst
  logic [1:0]  key_credit;             // key groups requested and not yet popped
  logic        feature_lag;            // a key read not yet followed by its burst
  logic        key_more;
  logic        key_read_ok;
  logic        feature_read_ok;
  logic        address_load;
  logic        send_key;
  logic        send_feature;
  logic [31:0] address_base;
  logic [20:0] address_offset;
  logic [31:0] address_sum;
  logic [2:0]  short_length;
  logic [39:0] next_address;
  logic [7:0]  next_length;
  logic        address_clock;

  assign key_more = {key_group_number, 3'b000} < {1'b0, length};
  // Reads alternate, key then burst, so the next key beat never stands before a row that the head needs
  // Up to two groups are read ahead of the head group to cover the read latency
  assign key_read_ok = key_more && key_credit != 2'd3 && !feature_lag;
  assign feature_read_ok = feature_lag;
  assign address_load = read_enable && !axi_arvalid && (key_read_ok || feature_read_ok);
  assign send_key = address_load && !feature_lag;
  assign send_feature = address_load && feature_lag;

  assign address_base = feature_lag ? feature_base : key_base;
  assign address_offset = feature_lag ? feature_group_number : {3'b000, key_group_number[20:3]};
  assign address_sum = address_base + {11'b0, address_offset};
  assign short_length = length[2:0] - 3'd1;

  always_comb begin
    if (!feature_lag) begin
      next_address = {address_sum, key_group_number[2:0], 5'b00000};
      next_length = 8'd0;
    end else begin
      next_address = {address_sum, 8'h00};
      next_length = (feature_group_number == length[23:3]) ? {5'b00000, short_length} : 8'd7;
    end
  end

  rpe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    axi_araddr <= next_address;
    axi_arlen <= next_length;
  end

  // The address registers load only while arvalid is low, so arready steers arvalid alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (!axi_arvalid) begin
      axi_arvalid <= address_load;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      key_group_number <= '0;
      feature_group_number <= '0;
      key_credit <= '0;
      feature_lag <= '0;
    end else begin
      if (send_key) begin
        key_group_number <= key_group_number + 22'd1;
      end

      if (send_feature) begin
        feature_group_number <= feature_group_number + 21'd1;
      end

      key_credit <= key_credit + 2'(send_key) - 2'(key_pop);

      if (send_key) begin
        feature_lag <= 1'b1;
      end else if (send_feature) begin
        feature_lag <= 1'b0;
      end
    end
  end

  // READ KINDS IN FLIGHT
  read_kind_t [7:0] kind_store;
  read_kind_t       kind_front;
  logic [2:0] kind_write;
  logic [2:0] kind_read;
  logic [3:0] kind_count;
  logic       kind_known;
  logic       kind_pop;

  always_ff @(posedge clk) begin
    if (address_load) begin
      kind_store[kind_write] <= '{is_key: !feature_lag, last_beat: next_length[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_write <= '0;
      kind_read <= '0;
      kind_count <= '0;
    end else begin
      if (address_load) begin
        kind_write <= kind_write + 3'd1;
      end

      if (kind_pop) begin
        kind_read <= kind_read + 3'd1;
      end

      kind_count <= kind_count + 4'(address_load) - 4'(kind_pop);
    end
  end

  assign kind_known = kind_count != 4'd0;

  // R SKID BUFFER
  // The inputs load an entry with no logic in front, and the captured valid tells whether a beat came
  logic [1:0][255:0] beat_store;
  logic [1:0][1:0]   response_store;
  logic [1:0]        last_store;
  logic [1:0]        beat_seen;        // captured rvalid
  logic [1:0]        beat_taken;       // popped since its capture
  logic [1:0]        occupied;
  logic [1:0]        capture;
  logic [1:0]        store_clock;
  logic              beat_read;        // front entry
  logic              target;
  logic              front_valid;
  logic              front_pop;
  logic [1:0]        occupied_worst;

  assign occupied = beat_seen & ~beat_taken;
  assign target = occupied[beat_read] ? !beat_read : beat_read;

  for (genvar entry = 0; entry < 2; entry++) begin : g_beat_store
    logic [255:0] data;
    logic [1:0]   response;
    logic         last;
    logic         seen;

    assign capture[entry] = axi_rready && target == 1'(entry);

    rpe_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (capture[entry]),
      .test_enable (scan_en),
      .gated_clk   (store_clock[entry])
    );

    always_ff @(posedge store_clock[entry]) begin
      data <= axi_rdata;
      response <= axi_rresp;
      last <= axi_rlast;
      seen <= axi_rvalid;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_taken[entry] <= 1'b1;
      end else if (capture[entry]) begin
        beat_taken[entry] <= 1'b0;
      end else if (front_pop && beat_read == 1'(entry)) begin
        beat_taken[entry] <= 1'b1;
      end
    end

    assign beat_store[entry] = data;
    assign response_store[entry] = response;
    assign last_store[entry] = last;
    assign beat_seen[entry] = seen;
  end

  // Ready assumes that the entry loading now holds a beat
  assign occupied_worst = 2'(occupied[0]) + 2'(occupied[1]) + 2'(axi_rready) - 2'(front_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (front_pop) begin
        beat_read <= !beat_read;
      end

      axi_rready <= occupied_worst != 2'd2;
    end
  end

  // FRONT BEAT
  logic [2:0]  response_beat;          // beat within the burst
  logic        front_is_key;
  logic        expected_last;
  logic        front_error;
  logic        burst_end;

  assign front_valid = occupied[beat_read];
  assign kind_front = kind_store[kind_read];
  assign front_is_key = kind_front.is_key;
  assign expected_last = front_is_key || response_beat == kind_front.last_beat;
  assign front_error = response_store[beat_read] != 2'b00 || last_store[beat_read] != expected_last;
  assign burst_end = !front_is_key && response_beat == kind_front.last_beat;

  // A beat with no read in flight is taken and counted so that the channel never stalls on it
  assign front_pop = front_valid && (!kind_known || key_push || discard || beat_pop);
  assign kind_pop = front_pop && kind_known && (front_is_key || burst_end);
  assign error_event = front_pop && !discard && (!kind_known || front_error);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      response_beat <= '0;
    end else if (front_pop && kind_known && !front_is_key) begin
      response_beat <= burst_end ? 3'd0 : response_beat + 3'd1;
    end
  end

  assign beat_valid = front_valid && kind_known && !front_is_key && !discard;
  assign beat_data = beat_store[beat_read];
  assign beat_error = front_error;

  // KEY BUFFER
  key_entry_t key_store;
  key_entry_t key_arrival;
  logic       key_push;
  logic       key_held;
  logic       key_clock;

  // The next group's key beat waits at the front until the head group is done
  assign key_push = front_valid && kind_known && front_is_key && !discard && (!key_held || key_pop);

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      key_arrival.keys[word] = beat_data[32*word +: KEY_BITS];
      key_arrival.bad[word] = beat_data[32*word+KEY_BITS +: 8] != 8'h00;
    end
    key_arrival.error = front_error;
  end

  rpe_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_push),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_store <= key_arrival;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      key_held <= 1'b0;
    end else if (key_push) begin
      key_held <= 1'b1;
    end else if (key_pop) begin
      key_held <= 1'b0;
    end
  end

  assign key_valid = key_held;
  assign key_group = key_store.keys;
  assign key_bad = key_store.bad;
  assign key_error = key_store.error;

  assign idle = !axi_arvalid && !kind_known && occupied == 2'b00;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) address_load |-> kind_count != 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) key_pop |-> key_valid);

endmodule
