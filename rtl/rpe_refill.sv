// Refill unit that fills the voxel window from memory and takes configuration updates.
module rpe_refill
  import rpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // Only the table fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                 core_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // AXI READ MASTER
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [39:0]             axi_araddr,
  output logic [7:0]              axi_arlen,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [255:0]            axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,

  // HASH BANK PORT
  output logic                    hash_request_valid,
  input  logic                    hash_request_ready,
  output logic                    hash_request_write,
  output logic [BUCKET_BITS-1:0]  hash_request_bucket,
  output logic [127:0]            hash_request_data,
  input  logic                    hash_response_valid,
  input  logic [127:0]            hash_response_data,
  output logic                    clear_start,
  input  logic                    clear_busy,

  // FEATURE ROWS
  output logic                    row_write_valid,
  input  logic                    row_write_ready,
  output logic [SLOT_BITS-1:0]    row_write_slot,
  output logic [255:0]            row_write_data,

  // PROPOSALS
  input  logic                    wait_valid,
  input  logic [KEY_BITS-1:0]     wait_lo,
  input  logic [KEY_BITS-1:0]     wait_hi,
  output logic                    proposal_start,
  input  logic                    proposal_retired,
  input  logic                    front_busy,
  output logic                    accept_enable,

  // UPDATES AND STATUS
  input  logic                    update_waiting,
  input  logic                    update_restart,
  output logic                    update_take,
  output status_t                 core_status
);

  typedef enum logic [2:0] {
    MODE_INIT,        // waiting for the configuration after a core reset
    MODE_RUN,
    MODE_TAKE,        // update without restart
    MODE_DRAIN,       // reads stopped, outstanding beats discarded
    MODE_RESTART,     // update taken, window emptied
    MODE_CLEAR,       // hash clear started
    MODE_CLEAR_WAIT
  } mode_t;

  mode_t mode;
  logic  run;
  logic  restart;
  logic  discard;
  logic  window_quiescent;
  logic  reader_idle;
  logic  in_flight;
  logic  overflow_event;
  logic  drop_event;
  logic  bad_key_event;
  logic  error_event;

  // MODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_INIT;
    end else begin
      case (mode)
        MODE_INIT: begin
          if (update_waiting) begin
            mode <= MODE_RESTART;
          end
        end

        MODE_RUN: begin
          if (update_waiting && !front_busy && !wait_valid && !in_flight) begin
            mode <= update_restart ? MODE_DRAIN : MODE_TAKE;
          end
        end

        MODE_TAKE: begin
          mode <= MODE_RUN;
        end

        MODE_DRAIN: begin
          if (window_quiescent && reader_idle) begin
            mode <= MODE_RESTART;
          end
        end

        MODE_RESTART: begin
          mode <= MODE_CLEAR;
        end

        MODE_CLEAR: begin
          mode <= MODE_CLEAR_WAIT;
        end

        MODE_CLEAR_WAIT: begin
          if (!clear_busy) begin
            mode <= MODE_RUN;
          end
        end

        default: begin
          mode <= MODE_INIT;
        end
      endcase
    end
  end

  assign run = mode == MODE_RUN || mode == MODE_TAKE;
  assign restart = mode == MODE_RESTART;
  assign discard = mode == MODE_DRAIN && window_quiescent;
  assign update_take = mode == MODE_TAKE || mode == MODE_RESTART;
  assign clear_start = mode == MODE_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= mode == MODE_RUN && !update_waiting;
    end
  end

  // READER AND WINDOW
  logic                     key_valid;
  logic [7:0][KEY_BITS-1:0] key_group;
  logic [7:0]               key_bad;
  logic                     key_error;
  logic                     key_pop;
  logic                     beat_valid;
  logic [255:0]             beat_data;
  logic                     beat_error;
  logic                     beat_pop;

  rpe_axi_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .key_base     (core_config.key_base),
    .feature_base (core_config.feature_base),
    .length       (core_config.length),
    .read_enable (run),
    .discard      (discard),
    .restart      (restart),
    .idle         (reader_idle),
    .error_event  (error_event),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .key_valid    (key_valid),
    .key_group    (key_group),
    .key_bad      (key_bad),
    .key_error    (key_error),
    .key_pop      (key_pop),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .beat_pop     (beat_pop)
  );

  rpe_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .length              (core_config.length),
    .run                 (run),
    .restart             (restart),
    .quiescent           (window_quiescent),
    .in_flight           (in_flight),
    .overflow_event      (overflow_event),
    .drop_event          (drop_event),
    .bad_key_event       (bad_key_event),
    .key_valid           (key_valid),
    .key_group           (key_group),
    .key_bad             (key_bad),
    .key_error           (key_error),
    .key_pop             (key_pop),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_error          (beat_error),
    .beat_pop            (beat_pop),
    .hash_request_valid  (hash_request_valid),
    .hash_request_ready  (hash_request_ready),
    .hash_request_write  (hash_request_write),
    .hash_request_bucket (hash_request_bucket),
    .hash_request_data   (hash_request_data),
    .hash_response_valid (hash_response_valid),
    .hash_response_data  (hash_response_data),
    .row_write_valid     (row_write_valid),
    .row_write_ready     (row_write_ready),
    .row_write_slot      (row_write_slot),
    .row_write_data      (row_write_data),
    .wait_valid          (wait_valid),
    .wait_lo             (wait_lo),
    .wait_hi             (wait_hi),
    .proposal_start      (proposal_start),
    .proposal_retired    (proposal_retired)
  );

  // COUNTERS
  logic [COUNT_BITS-1:0] proposals;
  logic [COUNT_BITS-1:0] overflows;
  logic [COUNT_BITS-1:0] drops;
  logic [COUNT_BITS-1:0] axi_errors;
  logic [COUNT_BITS-1:0] bad_keys;

  function automatic logic [COUNT_BITS-1:0] saturate_add(logic [COUNT_BITS-1:0] count, logic event_seen);
    saturate_add = (event_seen && count != '1) ? count + 1'b1 : count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proposals <= '0;
      overflows <= '0;
      drops <= '0;
      axi_errors <= '0;
      bad_keys <= '0;
    end else begin
      proposals <= saturate_add(proposals, proposal_retired);
      overflows <= saturate_add(overflows, overflow_event);
      drops <= saturate_add(drops, drop_event);
      axi_errors <= saturate_add(axi_errors, error_event);
      bad_keys <= saturate_add(bad_keys, bad_key_event);
    end
  end

  assign core_status = '{
    core_ready: accept_enable,
    proposals:  proposals,
    overflows:  overflows,
    drops:      drops,
    axi_errors: axi_errors,
    bad_keys:   bad_keys
  };

endmodule
