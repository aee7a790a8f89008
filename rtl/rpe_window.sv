// Voxel window of the refill unit, which keeps the hash table and starts proposals.
module rpe_window
  import rpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // CONTROL
  input  logic [KEY_BITS-1:0]        length,
  input  logic                       run,
  input  logic                       restart,
  output logic                       quiescent,
  output logic                       in_flight,
  output logic                       overflow_event,
  output logic                       drop_event,
  output logic                       bad_key_event,

  // KEYS AND FEATURE BEATS
  input  logic                       key_valid,
  input  logic [7:0][KEY_BITS-1:0]   key_group,
  input  logic [7:0]                 key_bad,
  input  logic                       key_error,
  output logic                       key_pop,
  input  logic                       beat_valid,
  input  logic [255:0]               beat_data,
  input  logic                       beat_error,
  output logic                       beat_pop,

  // HASH BANK PORT
  output logic                       hash_request_valid,
  input  logic                       hash_request_ready,
  output logic                       hash_request_write,
  output logic [BUCKET_BITS-1:0]     hash_request_bucket,
  output logic [127:0]               hash_request_data,
  input  logic                       hash_response_valid,
  input  logic [127:0]               hash_response_data,

  // FEATURE ROWS
  output logic                       row_write_valid,
  input  logic                       row_write_ready,
  output logic [SLOT_BITS-1:0]       row_write_slot,
  output logic [255:0]               row_write_data,

  // PROPOSALS
  input  logic                       wait_valid,
  input  logic [KEY_BITS-1:0]        wait_lo,
  input  logic [KEY_BITS-1:0]        wait_hi,
  output logic                       proposal_start,
  input  logic                       proposal_retired
);

  // BUCKET WORD
  typedef struct packed {
    logic                   valid;
    logic [KEY_BITS-1:0]    key;
    logic [SLOT_BITS-1:0]   window_slot;
  } hash_slot_t;

  typedef struct packed {
    logic                   valid;
    logic [BUCKET_BITS-1:0] bucket;
    logic                   slot;
  } back_reference_t;

  typedef struct packed {
    back_reference_t        back_reference;
    logic [2:0]             displaced;
    hash_slot_t             slot_one;
    hash_slot_t             slot_zero;
  } bucket_word_t;

  // Bits outside the fields are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bucket_word_t unpack_word(logic [127:0] data);
    unpack_word.back_reference = data[110:99];
    unpack_word.slot_one = data[98:64];
    unpack_word.displaced = data[37:35];
    unpack_word.slot_zero = data[34:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [127:0] pack_word(bucket_word_t word);
    pack_word = {17'b0, word.back_reference, word.slot_one, 26'b0, word.displaced, word.slot_zero};
  endfunction

  function automatic logic [BUCKET_BITS-1:0] home_of(logic [KEY_BITS-1:0] key);
    home_of = key[9:0] ^ key[19:10] ^ {key[23:20], 6'b000000};
  endfunction

  // In the count phase tag 1 reads the old home and tag 2 the new one
  // Tags 6 and 7 are the lookups of oldest entries 0 and 1
  localparam logic [2:0] ROLE_BACK = 3'd0;
  localparam logic [2:0] ROLE_EVICT = 3'd1;
  localparam logic [2:0] ROLE_CHAIN = 3'd2;

  localparam logic [KEY_BITS-1:0] WINDOW_SLOTS = 24'd1024;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_WRITE,
    COUNT_READ,
    COUNT_WRITE
  } step_state_t;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_BACK = 3'd1;    // back reference read in flight
  localparam logic [2:0] ENTRY_CHECK = 3'd2;   // back reference seen, key read to send
  localparam logic [2:0] ENTRY_KEY = 3'd3;     // key read in flight
  localparam logic [2:0] ENTRY_READY = 3'd4;

  // POINTERS
  logic [KEY_BITS-1:0]  head;              // next voxel to insert or drop
  logic [SLOT_BITS-1:0] oldest_slot;       // slot of the oldest voxel
  logic [KEY_BITS-1:0]  distance;          // head minus the oldest voxel
  logic                 row_done;          // head row written, key not yet inserted
  logic                 chain_full;        // head insert found its chain full
  logic                 head_advance;
  logic                 oldest_advance;

  // HEAD VOXEL
  logic [KEY_BITS-1:0]  head_key;
  logic                 head_bad;
  logic                 exhausted;
  logic                 head_known;
  logic                 group_end;

  assign head_key = key_group[head[2:0]];
  assign head_bad = key_bad[head[2:0]] || key_error;
  assign exhausted = head == length;
  assign head_known = key_valid && !exhausted;
  assign group_end = head[2:0] == 3'd7 || (head[23:3] == length[23:3] && head[2:0] + 3'd1 == length[2:0]);
  assign key_pop = head_advance && group_end;

  // PROPOSALS IN FLIGHT
  // Two entries suffice, because a third proposal starts while the second streams and the first has retired
  logic [1:0][KEY_BITS-1:0] flight_lo;
  logic                     flight_write;
  logic                     flight_read;
  logic [1:0]               flight_count;
  logic [1:0]               flight_clock;
  logic                     start_now;
  logic                     bound_valid;
  logic [KEY_BITS-1:0]      bound;

  for (genvar entry = 0; entry < 2; entry++) begin : g_flight
    logic [KEY_BITS-1:0] stored;

    rpe_clock_gate u_flight_gate (
      .clk         (clk),
      .enable      (start_now && flight_write == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (flight_clock[entry])
    );

    always_ff @(posedge flight_clock[entry]) begin
      stored <= wait_lo;
    end

    assign flight_lo[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      flight_write <= 1'b0;
      flight_read <= 1'b0;
      flight_count <= '0;
    end else begin
      if (start_now) begin
        flight_write <= !flight_write;
      end

      if (proposal_retired) begin
        flight_read <= !flight_read;
      end

      flight_count <= flight_count + 2'(start_now) - 2'(proposal_retired);
    end
  end

  assign in_flight = flight_count != 2'd0;
  assign bound_valid = in_flight || wait_valid;
  assign bound = in_flight ? flight_lo[flight_read] : wait_lo;

  // HASH RESPONSES
  // Responses load registers with no logic in between, and decisions are taken from the registers
  logic [7:0][2:0] tag_store;
  logic [2:0]      tag_write;
  logic [2:0]      tag_read;
  logic [3:0]      tag_count;
  logic [2:0]      response_tag;
  logic            lookup_response;
  logic            step_response;
  bucket_word_t    response_word;

  assign response_tag = tag_store[tag_read];
  assign lookup_response = hash_response_valid && response_tag[2:1] == 2'b11;
  assign step_response = hash_response_valid && response_tag[2:1] != 2'b11;
  assign response_word = unpack_word(hash_response_data);

  // OLDEST VOXELS
  // Each entry reads the back reference and key of one of the next voxels to leave, ahead of need
  logic [1:0][2:0]        entry_state;
  back_reference_t [1:0]  entry_back;
  logic [1:0][1:0][KEY_BITS-1:0] entry_keys;
  logic [1:0]             entry_back_clock;
  logic [1:0]             entry_key_clock;
  logic                   oldest_write;
  logic                   oldest_read;
  logic [1:0]             oldest_count;      // entries in use
  logic                   oldest_pop;
  logic                   lookup_start;
  logic                   key_wanted;        // an entry waits to read its key
  logic                   key_entry;
  logic                   lookup_entry;      // entry of the response
  logic                   oldest_live;
  logic                   oldest_free;
  logic                   evictable;
  back_reference_t        oldest_back;
  logic [KEY_BITS-1:0]    oldest_key;
  logic [SLOT_BITS-1:0]   lookup_slot;
  logic                   load_lookup;
  logic                   load_key;

  assign lookup_start = run && oldest_count != 2'd2 && distance > KEY_BITS'(oldest_count);
  assign lookup_slot = oldest_slot + SLOT_BITS'(oldest_count);
  assign lookup_entry = response_tag[0];

  always_comb begin
    key_entry = oldest_read;
    if (entry_state[oldest_read] != ENTRY_CHECK || !entry_back[oldest_read].valid) begin
      key_entry = !oldest_read;
    end
  end

  assign key_wanted = entry_state[key_entry] == ENTRY_CHECK && entry_back[key_entry].valid;

  for (genvar entry = 0; entry < 2; entry++) begin : g_oldest
    back_reference_t               back;
    logic [1:0][KEY_BITS-1:0]      keys;

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        entry_state[entry] <= ENTRY_FREE;
      end else begin
        case (entry_state[entry])
          ENTRY_FREE: begin
            if (load_lookup && oldest_write == 1'(entry)) begin
              entry_state[entry] <= ENTRY_BACK;
            end
          end

          ENTRY_BACK: begin
            if (lookup_response && lookup_entry == 1'(entry)) begin
              entry_state[entry] <= ENTRY_CHECK;
            end
          end

          ENTRY_CHECK: begin
            if (!back.valid) begin
              entry_state[entry] <= ENTRY_READY;
            end else if (load_key && key_entry == 1'(entry)) begin
              entry_state[entry] <= ENTRY_KEY;
            end
          end

          ENTRY_KEY: begin
            if (lookup_response && lookup_entry == 1'(entry)) begin
              entry_state[entry] <= ENTRY_READY;
            end
          end

          ENTRY_READY: begin
            if (oldest_pop && oldest_read == 1'(entry)) begin
              entry_state[entry] <= ENTRY_FREE;
            end
          end

          default: begin
            entry_state[entry] <= ENTRY_FREE;
          end
        endcase
      end
    end

    rpe_clock_gate u_back_gate (
      .clk         (clk),
      .enable      (lookup_response && lookup_entry == 1'(entry) && entry_state[entry] == ENTRY_BACK),
      .test_enable (scan_en),
      .gated_clk   (entry_back_clock[entry])
    );

    rpe_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (lookup_response && lookup_entry == 1'(entry) && entry_state[entry] == ENTRY_KEY),
      .test_enable (scan_en),
      .gated_clk   (entry_key_clock[entry])
    );

    always_ff @(posedge entry_back_clock[entry]) begin
      back <= response_word.back_reference;
    end

    always_ff @(posedge entry_key_clock[entry]) begin
      keys <= {response_word.slot_one.key, response_word.slot_zero.key};
    end

    assign entry_back[entry] = back;
    assign entry_keys[entry] = keys;
  end

  assign oldest_back = entry_back[oldest_read];
  assign oldest_key = entry_keys[oldest_read][oldest_back.slot];
  assign oldest_live = entry_state[oldest_read] == ENTRY_READY && oldest_back.valid;
  assign oldest_free = entry_state[oldest_read] == ENTRY_READY && !oldest_back.valid;
  assign evictable = oldest_live && bound_valid && oldest_key < bound;

  // STEP DECISION
  step_state_t          step_state;
  logic                 decide;
  logic                 begin_step;
  logic                 begin_evict;
  logic                 begin_insert;
  logic                 begin_row;
  logic                 drop_beat;
  logic                 drop_full;
  logic                 drop_allowed;

  assign decide = run && step_state == STEP_IDLE;
  assign drop_allowed = !in_flight && wait_valid && head_key <= wait_hi;

  always_comb begin
    begin_evict = 1'b0;
    begin_insert = 1'b0;
    begin_row = 1'b0;
    drop_beat = 1'b0;
    drop_full = 1'b0;

    if (decide) begin
      if (chain_full) begin
        begin_evict = evictable;
        drop_full = !evictable && (oldest_live || distance == '0) && drop_allowed;
      end else if (row_done) begin
        begin_insert = 1'b1;
      end else if (head_known && beat_valid) begin
        if (head_bad || beat_error) begin
          drop_beat = 1'b1;
        end else if (distance < WINDOW_SLOTS) begin
          begin_insert = 1'b1;
          begin_row = 1'b1;
        end else if (evictable) begin
          begin_evict = 1'b1;
          begin_insert = distance == WINDOW_SLOTS;
          begin_row = distance == WINDOW_SLOTS;
        end
      end
    end
  end

  assign begin_step = begin_evict || begin_insert;

  // STEP REGISTERS
  logic [KEY_BITS-1:0]    step_key;
  logic [BUCKET_BITS-1:0] step_home;
  logic [BUCKET_BITS-1:0] step_back;
  logic [BUCKET_BITS-1:0] evict_bucket;
  logic                   evict_slot;
  logic [BUCKET_BITS-1:0] evict_home;
  logic                   step_clock;

  rpe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (begin_step),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_key <= head_key;
    step_home <= home_of(head_key);
    step_back <= begin_insert ? head[9:0] : oldest_slot;
    evict_bucket <= oldest_back.bucket;
    evict_slot <= oldest_back.slot;
    evict_home <= home_of(oldest_key);
  end

  // CHAIN SCAN
  logic                   step_evict;
  logic                   step_insert;
  logic                   count_phase;
  logic                   chain_capture;
  logic                   chain_fresh;       // word_chain holds a chain bucket not yet scanned
  logic [1:0]             chain_index;
  logic                   evict_here;
  logic                   free_zero;
  logic                   free_one;
  logic                   found_now;
  logic                   home_full;
  logic                   found;
  logic [1:0]             found_index;
  logic                   found_slot;
  bucket_word_t           word_back;
  bucket_word_t           word_evict;
  bucket_word_t           word_chain;
  logic                   word_back_clock;
  logic                   word_evict_clock;
  logic                   word_chain_clock;

  assign count_phase = step_state == COUNT_READ || step_state == COUNT_WRITE;
  assign chain_capture = step_response && !count_phase && response_tag >= ROLE_CHAIN && !found && !found_now;

  // A slot that this step evicts counts as empty for the insert
  assign evict_here = step_evict && step_home + 10'(chain_index) == evict_bucket;
  assign free_zero = !word_chain.slot_zero.valid || (evict_here && !evict_slot);
  assign free_one = !word_chain.slot_one.valid || (evict_here && evict_slot);
  assign found_now = chain_fresh && (free_zero || free_one);
  assign home_full = chain_fresh && !(free_zero || free_one) && chain_index == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_step) begin
      chain_fresh <= 1'b0;
      chain_index <= '0;
      found <= 1'b0;
      found_index <= '0;
      found_slot <= 1'b0;
    end else begin
      chain_fresh <= chain_capture;

      if (chain_capture) begin
        chain_index <= 2'(response_tag - ROLE_CHAIN);
      end

      if (found_now) begin
        found <= 1'b1;
        found_index <= chain_index;
        found_slot <= !free_zero;
      end
    end
  end

  rpe_clock_gate u_word_back_gate (
    .clk         (clk),
    .enable      (step_response && response_tag == ROLE_BACK),
    .test_enable (scan_en),
    .gated_clk   (word_back_clock)
  );

  rpe_clock_gate u_word_evict_gate (
    .clk         (clk),
    .enable      (step_response && response_tag == ROLE_EVICT),
    .test_enable (scan_en),
    .gated_clk   (word_evict_clock)
  );

  rpe_clock_gate u_word_chain_gate (
    .clk         (clk),
    .enable      (chain_capture || (step_response && count_phase && response_tag == ROLE_CHAIN)),
    .test_enable (scan_en),
    .gated_clk   (word_chain_clock)
  );

  always_ff @(posedge word_back_clock) begin
    word_back <= response_word;
  end

  always_ff @(posedge word_evict_clock) begin
    word_evict <= response_word;
  end

  always_ff @(posedge word_chain_clock) begin
    word_chain <= response_word;
  end

  // WRITE PLAN
  // Each bucket is written once, with every change of the step merged into it
  logic [BUCKET_BITS-1:0] chosen_bucket;
  logic [BUCKET_BITS-1:0] found_bucket;
  logic [BUCKET_BITS-1:0] chain_offset;
  logic                   evict_in_chain;
  logic                   insert_done;
  logic                   merge_chosen;      // chosen bucket is the evicted bucket
  logic                   merge_back_evict;  // back reference word is the evicted bucket
  logic                   merge_back_chosen; // back reference word is the chosen bucket
  logic                   write_chosen;
  logic                   write_back;
  logic                   old_home_needed;
  logic                   new_home_needed;
  logic                   homes_equal;
  logic                   count_old;
  logic                   count_new;

  assign chosen_bucket = step_home + 10'(found_index);
  assign found_bucket = step_home + 10'(chain_index);
  assign chain_offset = evict_bucket - step_home;
  assign evict_in_chain = chain_offset < 10'd4;
  assign insert_done = step_insert && found;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_step) begin
      merge_chosen <= 1'b0;
      merge_back_chosen <= 1'b0;
    end else if (found_now) begin
      merge_chosen <= step_evict && found_bucket == evict_bucket;
      merge_back_chosen <= !(step_evict && found_bucket == evict_bucket) && step_back == found_bucket;
    end
  end

  assign merge_back_evict = step_evict && step_back == evict_bucket;
  assign write_chosen = insert_done && !merge_chosen;
  assign write_back = (step_evict || insert_done) && !merge_back_evict && !merge_back_chosen;

  assign old_home_needed = step_evict && evict_bucket != evict_home;
  assign new_home_needed = insert_done && found_index != 2'd0;
  assign homes_equal = evict_home == step_home;
  assign count_old = old_home_needed && !(new_home_needed && homes_equal);
  assign count_new = new_home_needed && !(old_home_needed && homes_equal);

  // STEP CONTROL
  logic [5:0]             read_mask;         // chain 0, evicted bucket, back reference, chain 1 to 3
  logic [4:0]             write_mask;        // evicted bucket, chosen bucket, back reference, old home, new home
  logic [2:0]             step_outstanding;
  logic                   reads_done;
  logic                   main_writing;
  logic                   count_writing;
  logic [4:0]             current_mask;
  logic [4:0]             write_left;
  logic                   last_write;
  logic                   main_done;
  logic                   count_done;
  logic [5:0]             first_mask;
  logic [5:0]             read_source;
  logic [5:0]             read_left;
  logic                   request_load;
  logic                   read_ready;
  logic                   write_ready;
  logic                   lookup_ready;
  logic                   key_ready;
  logic                   load_read;
  logic                   load_write;
  logic [2:0]             read_role;
  logic [2:0]             write_role;

  assign reads_done = read_mask == 6'd0 && step_outstanding == 3'd0 && !chain_fresh;
  // The key goes in only after its row has been written
  assign main_writing = (step_state == STEP_READ && reads_done && !row_write_valid) || step_state == STEP_WRITE;
  assign count_writing = (step_state == COUNT_READ && reads_done) || step_state == COUNT_WRITE;
  assign current_mask = step_state == STEP_READ ? {2'b00, write_back, write_chosen, step_evict} : write_mask;
  assign write_left = current_mask & (current_mask - 5'd1);
  assign last_write = current_mask == 5'd0 || (load_write && write_left == 5'd0);
  assign main_done = main_writing && last_write;
  assign count_done = count_writing && last_write;

  // The first read of a step leaves in the cycle of the decision
  assign first_mask = {3'b000, 1'b1, begin_evict, begin_insert};
  assign read_source = step_state == STEP_IDLE ? first_mask : read_mask;

  always_comb begin
    read_left = load_read ? read_source & (read_source - 6'd1) : read_source;

    if (home_full) begin
      read_left = read_left | 6'b111000;
    end

    if (found_now) begin
      read_left = read_left & 6'b000111;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      step_state <= STEP_IDLE;
      step_evict <= 1'b0;
      step_insert <= 1'b0;
      read_mask <= '0;
      write_mask <= '0;
    end else begin
      if (step_state == STEP_IDLE) begin
        if (begin_step) begin
          read_mask <= read_left;
        end
      end else begin
        read_mask <= read_left;
      end

      if (main_writing || count_writing) begin
        write_mask <= load_write ? write_left : current_mask;
      end

      case (step_state)
        STEP_IDLE: begin
          if (begin_step) begin
            step_state <= STEP_READ;
            step_evict <= begin_evict;
            step_insert <= begin_insert;
          end
        end

        STEP_READ: begin
          if (main_writing) begin
            step_state <= STEP_WRITE;
          end
        end

        COUNT_READ: begin
          if (reads_done) begin
            step_state <= COUNT_WRITE;
          end
        end

        default: begin
        end
      endcase

      if (main_done) begin
        if (count_old || count_new) begin
          step_state <= COUNT_READ;
          read_mask <= {4'b0000, count_old, count_new};
          write_mask <= {count_new, count_old, 3'b000};
        end else begin
          step_state <= STEP_IDLE;
        end
      end

      if (count_done) begin
        step_state <= STEP_IDLE;
      end
    end
  end

  // REQUESTS
  logic [BUCKET_BITS-1:0] read_bucket;
  logic [BUCKET_BITS-1:0] write_bucket;
  logic [BUCKET_BITS-1:0] next_bucket;
  logic                   request_clock;
  logic                   data_clock;
  bucket_word_t           write_word;
  bucket_word_t           request_word;
  hash_slot_t             new_slot;
  back_reference_t        new_back;

  always_comb begin
    read_role = 3'd5;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      if (read_source[bit_index]) begin
        read_role = 3'(bit_index);
      end
    end

    // Mask order differs from the tags for the first three reads
    if (read_role == 3'd0) begin
      read_role = ROLE_CHAIN;
    end else if (read_role == 3'd2) begin
      read_role = ROLE_BACK;
    end

    write_role = 3'd4;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      if (current_mask[bit_index]) begin
        write_role = 3'(bit_index);
      end
    end
  end

  always_comb begin
    if (step_state == STEP_IDLE) begin
      read_bucket = begin_insert ? home_of(head_key) : oldest_back.bucket;
    end else if (read_role == ROLE_BACK) begin
      read_bucket = step_back;
    end else if (read_role == ROLE_EVICT) begin
      read_bucket = count_phase ? evict_home : evict_bucket;
    end else begin
      read_bucket = step_home + 10'(read_role - ROLE_CHAIN);
    end

    case (write_role)
      3'd0: write_bucket = evict_bucket;
      3'd1: write_bucket = chosen_bucket;
      3'd2: write_bucket = step_back;
      3'd3: write_bucket = evict_home;
      default: write_bucket = step_home;
    endcase
  end

  assign request_load = !hash_request_valid || hash_request_ready;
  assign write_ready = (main_writing || count_writing) && current_mask != 5'd0;
  assign read_ready = (begin_step || ((step_state == STEP_READ || step_state == COUNT_READ) && read_mask != 6'd0))
                      && tag_count != 4'd8;
  assign key_ready = key_wanted && tag_count != 4'd8;
  assign lookup_ready = lookup_start && entry_state[oldest_write] == ENTRY_FREE && tag_count != 4'd8;

  assign load_write = request_load && write_ready;
  assign load_read = request_load && !write_ready && read_ready;
  assign load_key = request_load && !write_ready && !read_ready && key_ready;
  assign load_lookup = request_load && !write_ready && !read_ready && !key_ready && lookup_ready;

  always_comb begin
    if (load_write) begin
      next_bucket = write_bucket;
    end else if (load_read) begin
      next_bucket = read_bucket;
    end else if (load_key) begin
      next_bucket = entry_back[key_entry].bucket;
    end else begin
      next_bucket = lookup_slot;
    end
  end

  rpe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_write || load_read || load_key || load_lookup),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    hash_request_bucket <= next_bucket;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_request_valid <= 1'b0;
      hash_request_write <= 1'b0;
    end else if (request_load) begin
      hash_request_valid <= load_write || load_read || load_key || load_lookup;
      hash_request_write <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read || load_key || load_lookup) begin
      tag_store[tag_write] <= load_read ? read_role : {2'b11, load_key ? key_entry : oldest_write};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      step_outstanding <= '0;
    end else begin
      if (load_read || load_key || load_lookup) begin
        tag_write <= tag_write + 3'd1;
      end

      if (hash_response_valid) begin
        tag_read <= tag_read + 3'd1;
      end

      tag_count <= tag_count + 4'(load_read || load_key || load_lookup) - 4'(hash_response_valid);
      step_outstanding <= step_outstanding + 3'(load_read) - 3'(step_response);
    end
  end

  // WRITE DATA
  assign new_slot = '{valid: 1'b1, key: step_key, window_slot: step_back};
  assign new_back = insert_done ? '{valid: 1'b1, bucket: chosen_bucket, slot: found_slot} : '0;

  always_comb begin
    case (write_role)
      3'd0, 3'd3: write_word = word_evict;
      3'd2: write_word = word_back;
      default: write_word = word_chain;
    endcase

    if (write_role == 3'd0) begin
      if (evict_slot) begin
        write_word.slot_one = '0;
      end else begin
        write_word.slot_zero = '0;
      end
    end

    if (write_role == 3'd1 || (write_role == 3'd0 && merge_chosen)) begin
      if (found_slot) begin
        write_word.slot_one = new_slot;
      end else begin
        write_word.slot_zero = new_slot;
      end
    end

    if (write_role == 3'd2 || (write_role == 3'd0 && merge_back_evict)
        || (write_role == 3'd1 && merge_back_chosen)) begin
      write_word.back_reference = new_back;
    end

    if (write_role == 3'd3) begin
      write_word.displaced = write_word.displaced - 3'd1;
    end

    if (write_role == 3'd4) begin
      write_word.displaced = write_word.displaced + 3'd1;
    end
  end

  rpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_word <= write_word;
  end

  assign hash_request_data = pack_word(request_word);

  // FEATURE ROW
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      row_write_valid <= 1'b0;
    end else if (begin_row) begin
      row_write_valid <= 1'b1;
    end else if (row_write_ready) begin
      row_write_valid <= 1'b0;
    end
  end

  assign row_write_slot = head[9:0];
  assign row_write_data = beat_data;
  assign beat_pop = (row_write_valid && row_write_ready) || drop_beat;

  // OLDEST QUEUE
  assign oldest_pop = oldest_free || (main_done && step_evict);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      oldest_write <= 1'b0;
      oldest_read <= 1'b0;
      oldest_count <= '0;
    end else begin
      if (load_lookup) begin
        oldest_write <= !oldest_write;
      end

      if (oldest_pop) begin
        oldest_read <= !oldest_read;
      end

      oldest_count <= oldest_count + 2'(load_lookup) - 2'(oldest_pop);
    end
  end

  // WINDOW POINTERS
  assign head_advance = (main_done && insert_done) || drop_full || drop_beat;
  assign oldest_advance = oldest_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head <= '0;
      oldest_slot <= '0;
      distance <= '0;
      row_done <= 1'b0;
      chain_full <= 1'b0;
    end else begin
      if (head_advance) begin
        head <= head + 24'd1;
      end

      if (oldest_advance) begin
        oldest_slot <= oldest_slot + 10'd1;
      end

      distance <= distance + 24'(head_advance) - 24'(oldest_advance);

      if (row_write_valid && row_write_ready) begin
        row_done <= 1'b1;
      end else if (head_advance) begin
        row_done <= 1'b0;
      end

      // A full chain is retried only once an eviction has freed a slot in it
      if (main_done && step_insert && !found) begin
        chain_full <= 1'b1;
      end else if ((main_done && step_evict && evict_in_chain) || head_advance) begin
        chain_full <= 1'b0;
      end
    end
  end

  // PROPOSAL START
  logic start_ready;
  logic start_normal;
  logic start_overflow;

  assign start_ready = run && wait_valid && !proposal_start && flight_count != 2'd2
                       && step_state == STEP_IDLE && !(hash_request_valid && hash_request_write);
  assign start_normal = exhausted || (key_valid && !head_bad && head_key > wait_hi);
  assign start_overflow = !in_flight && head_known && !head_bad && !row_done && !chain_full
                          && beat_valid && !beat_error && distance >= WINDOW_SLOTS && oldest_live
                          && !evictable;
  assign start_now = start_ready && (start_normal || start_overflow);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      proposal_start <= 1'b0;
    end else begin
      proposal_start <= start_now;
    end
  end

  // EVENTS
  assign overflow_event = start_now && !start_normal;
  assign drop_event = drop_full;
  assign bad_key_event = drop_beat && key_bad[head[2:0]] && !key_error;

  assign quiescent = step_state == STEP_IDLE && !key_wanted && !hash_request_valid
                     && tag_count == 4'd0 && !row_write_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) hash_response_valid |-> tag_count != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) start_now |-> flight_count != 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) proposal_retired |-> in_flight);

endmodule
