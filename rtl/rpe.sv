// Voxel RoI pooling engine: proposals in, one pooled 256-bit word per grid point out.
module rpe
  import rpe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // PROPOSALS
  input  logic         prop_valid,
  output logic         prop_ready,
  input  logic [127:0] prop_data,

  // POOLED POINTS
  output logic         pool_valid,
  input  logic         pool_ready,
  output logic [255:0] pool_data,
  output logic         pool_last,

  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // REGISTER RING
  input  logic [7:0]   ring_din,
  input  logic         ring_din_valid,
  output logic [7:0]   ring_dout,
  output logic         ring_dout_valid,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ring_side_rst_n;

  rpe_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  rpe_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_side_rst_n)
  );

  // CONFIGURATION AND STATUS
  config_t ring_config;
  config_t core_config;
  status_t ring_status;
  status_t core_status;
  logic    update_request;
  logic    restart_request;
  logic    update_pending;
  logic    update_waiting;
  logic    update_restart;
  logic    update_take;

  rpe_ring u_ring (
    .ring_clk        (ring_clk),
    .rst_n           (ring_side_rst_n),
    .scan_en         (scan_en),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .ring_config     (ring_config),
    .update_request  (update_request),
    .restart_request (restart_request),
    .update_pending  (update_pending),
    .ring_status     (ring_status)
  );

  rpe_cfg_sync u_cfg (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ring_config     (ring_config),
    .update_request  (update_request),
    .restart_request (restart_request),
    .update_pending  (update_pending),
    .ring_status     (ring_status),
    .core_status     (core_status),
    .core_config     (core_config),
    .update_waiting  (update_waiting),
    .update_restart  (update_restart),
    .update_take     (update_take)
  );

  // GRID GENERATOR
  logic          accept_enable;
  logic          grid_busy;
  logic          descriptor_valid;
  logic          descriptor_ready;
  descriptor_t   descriptor;
  logic          grid_point_valid;
  logic          grid_point_ready;
  grid_point_t   grid_point;

  rpe_grid_gen u_grid (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .prop_valid       (prop_valid),
    .prop_ready       (prop_ready),
    .prop_data        (prop_data),
    .accept_enable    (accept_enable),
    .busy             (grid_busy),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor       (descriptor),
    .point_valid      (grid_point_valid),
    .point_ready      (grid_point_ready),
    .point            (grid_point)
  );

  // QUANTIZER
  logic                     quant_busy;
  logic                     wait_valid;
  logic [KEY_BITS-1:0]      wait_lo;
  logic [KEY_BITS-1:0]      wait_hi;
  logic                     proposal_start;
  logic                     quant_valid;
  logic                     quant_ready;
  point_t                   quant_point;
  logic [17:0]              stride_x;
  logic [6:0]               stride_y;
  logic                     point_retired;
  logic                     proposal_retired;

  rpe_quantizer u_quant (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grid_x           (core_config.grid_x),
    .grid_y           (core_config.grid_y),
    .grid_z           (core_config.grid_z),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor       (descriptor),
    .point_valid      (grid_point_valid),
    .point_ready      (grid_point_ready),
    .point            (grid_point),
    .busy             (quant_busy),
    .wait_valid       (wait_valid),
    .wait_lo          (wait_lo),
    .wait_hi          (wait_hi),
    .start            (proposal_start),
    .quant_valid      (quant_valid),
    .quant_ready      (quant_ready),
    .quant_point      (quant_point),
    .stride_x         (stride_x),
    .stride_y         (stride_y),
    .point_retired    (point_retired)
  );

  // PROBE UNIT AND HASH BANKS
  logic                  hash_request_valid;
  logic                  hash_request_ready;
  logic                  hash_request_write;
  logic [BUCKET_BITS-1:0] hash_request_bucket;
  logic [127:0]          hash_request_data;
  logic                  hash_response_valid;
  logic [127:0]          hash_response_data;
  logic                  clear_start;
  logic                  clear_busy;
  logic [LANES-1:0]      hit_valid;
  logic [LANES-1:0]      hit_ready;
  hit_t [LANES-1:0]      hit;

  rpe_probe u_probe (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .stride_x            (stride_x),
    .stride_y            (stride_y),
    .quant_valid         (quant_valid),
    .quant_ready         (quant_ready),
    .quant_point         (quant_point),
    .hash_request_valid  (hash_request_valid),
    .hash_request_ready  (hash_request_ready),
    .hash_request_write  (hash_request_write),
    .hash_request_bucket (hash_request_bucket),
    .hash_request_data   (hash_request_data),
    .hash_response_valid (hash_response_valid),
    .hash_response_data  (hash_response_data),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .hit_valid           (hit_valid),
    .hit_ready           (hit_ready),
    .hit                 (hit)
  );

  // REFILL UNIT
  logic                  row_write_valid;
  logic                  row_write_ready;
  logic [SLOT_BITS-1:0]  row_write_slot;
  logic [255:0]          row_write_data;

  rpe_refill u_refill (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .core_config         (core_config),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .hash_request_valid  (hash_request_valid),
    .hash_request_ready  (hash_request_ready),
    .hash_request_write  (hash_request_write),
    .hash_request_bucket (hash_request_bucket),
    .hash_request_data   (hash_request_data),
    .hash_response_valid (hash_response_valid),
    .hash_response_data  (hash_response_data),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .row_write_valid     (row_write_valid),
    .row_write_ready     (row_write_ready),
    .row_write_slot      (row_write_slot),
    .row_write_data      (row_write_data),
    .wait_valid          (wait_valid),
    .wait_lo             (wait_lo),
    .wait_hi             (wait_hi),
    .proposal_start      (proposal_start),
    .proposal_retired    (proposal_retired),
    .front_busy          (grid_busy | quant_busy),
    .accept_enable       (accept_enable),
    .update_waiting      (update_waiting),
    .update_restart      (update_restart),
    .update_take         (update_take),
    .core_status         (core_status)
  );

  // FEATURE STORE
  logic        row_valid;
  row_t        row;
  logic        end_valid;
  end_token_t  end_token;

  rpe_feature_store u_feat (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit             (hit),
    .write_valid     (row_write_valid),
    .write_ready     (row_write_ready),
    .write_slot      (row_write_slot),
    .write_data      (row_write_data),
    .row_valid       (row_valid),
    .row             (row),
    .end_valid       (end_valid),
    .end_token       (end_token)
  );

  // AGGREGATOR
  logic      retired_valid;
  logic      retired_ready;
  retired_t  retired;

  rpe_aggregator u_agg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .weights          (core_config.weights),
    .row_valid        (row_valid),
    .row              (row),
    .end_valid        (end_valid),
    .end_token        (end_token),
    .retired_valid    (retired_valid),
    .retired_ready    (retired_ready),
    .retired          (retired),
    .point_retired    (point_retired),
    .proposal_retired (proposal_retired)
  );

  // PACKER
  rpe_packer u_pack (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .shift         (core_config.shift),
    .retired_valid (retired_valid),
    .retired_ready (retired_ready),
    .retired       (retired),
    .pool_valid    (pool_valid),
    .pool_ready    (pool_ready),
    .pool_data     (pool_data),
    .pool_last     (pool_last)
  );

endmodule
