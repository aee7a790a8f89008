// Configuration transfer from the ring clock to the core clock, and status back.
module rpe_cfg_sync
  import rpe_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  config_t ring_config,
  input  logic    update_request,
  input  logic    restart_request,
  output logic    update_pending,
  output status_t ring_status,
  input  status_t core_status,
  output config_t core_config,
  output logic    update_waiting,
  output logic    update_restart,
  input  logic    update_take
);

  // CROSSING LEVELS
  // A transfer toggles request; the core answers by copying it into acknowledge once it
  // has taken or dropped the transfer.
  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;
  logic fetch;                          // core: asks for a full transfer
  logic fetch_synced;
  logic settled;                        // core: past the first 64 cycles after its reset
  logic settled_synced;
  logic status_request;                 // core: status snapshot loaded
  logic status_request_synced;
  logic status_acknowledge;             // ring: snapshot taken
  logic status_acknowledge_synced;

  rpe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  rpe_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  rpe_sync u_fetch_sync (
    .clk (ring_clk),
    .d   (fetch),
    .q   (fetch_synced)
  );

  rpe_sync u_settled_sync (
    .clk (ring_clk),
    .d   (settled),
    .q   (settled_synced)
  );

  rpe_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  rpe_sync u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_synced)
  );

  // RING SIDE: TRANSFER REGISTER
  // The register is loaded only when every transfer is answered and the core has settled
  // after its reset. Neither it nor request is touched by the ring reset alone, so a
  // transfer under way completes. request is cleared only by a ring reset while the core is
  // settling, which gives both sides a known start. An update asked for while a transfer is
  // under way waits in queued and then takes the ring registers as they are at that time.
  config_t transfer_config;
  logic    transfer_restart;
  logic    queued;
  logic    queued_restart;
  logic    answered;
  logic    load;
  logic    changed;
  logic    transfer_clk;

  assign answered = (request == acknowledge_synced);
  assign load = ring_rst_n & settled_synced & answered & (queued | update_request | fetch_synced);

  assign changed = (ring_config.grid_x != transfer_config.grid_x)
                 | (ring_config.grid_y != transfer_config.grid_y)
                 | (ring_config.grid_z != transfer_config.grid_z)
                 | (ring_config.key_base != transfer_config.key_base)
                 | (ring_config.feature_base != transfer_config.feature_base)
                 | (ring_config.length != transfer_config.length);

  rpe_clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // The core's copy equals the last transfer, apart from after a core reset, when the core
  // forces the restart itself
  always_ff @(posedge transfer_clk) begin
    transfer_config <= ring_config;
    transfer_restart <= (update_request & restart_request) | queued_restart | fetch_synced | changed;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queued <= 1'b0;
      queued_restart <= 1'b0;
    end else if (load) begin
      queued <= 1'b0;
      queued_restart <= 1'b0;
    end else if (update_request) begin
      queued <= 1'b1;
      queued_restart <= queued_restart | restart_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n & !settled_synced) begin
      request <= 1'b0;
    end else if (load) begin
      request <= !request;
    end
  end

  assign update_pending = queued | !answered | fetch_synced;

  // CORE SIDE: TAKING THE TRANSFER
  // For 127 cycles after a core reset the core answers every request without taking it,
  // since the transfer may be stale. The ring may clear request during the first 64 of
  // them only, and sees that window close some 30 cycles before the core starts to listen.
  // fetch asks for a fresh full transfer from the reset on, so UPDATE keeps reading 1 when
  // a reset drops a transfer.
  logic [6:0] settle_count;
  logic       mirroring;
  logic       need_full;
  logic       restart_seen;
  logic       arriving;
  logic       busy;                     // taking the transfer register
  logic       take;
  logic       config_clk;

  assign mirroring = (settle_count != 7'd127);
  assign settled = settle_count[6];
  assign arriving = !mirroring & !busy & (request_synced != acknowledge);
  assign update_waiting = busy;
  assign update_restart = restart_seen | need_full;

  // busy already bounds update_take; it stays in the capture enable so that the enable
  // visibly follows the request synchronizer
  assign take = update_take & busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      fetch <= 1'b1;
      need_full <= 1'b1;
    end else if (mirroring) begin
      settle_count <= settle_count + 1'b1;
      acknowledge <= request_synced;
    end else if (arriving) begin
      busy <= 1'b1;
      fetch <= 1'b0;
    end else if (take) begin
      busy <= 1'b0;
      acknowledge <= request_synced;
      need_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      restart_seen <= transfer_restart;
    end
  end

  rpe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    core_config <= transfer_config;
  end

  // STATUS SNAPSHOT
  // The core loads a snapshot whenever the previous one has been taken and acknowledged
  status_t snapshot;
  logic    snapshot_load;
  logic    snapshot_clk;
  logic    capture;
  logic    capture_clk;

  assign snapshot_load = rst_n & !status_request & !status_acknowledge_synced;

  rpe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  assign capture = status_request_synced & !status_acknowledge;

  rpe_clock_gate u_capture_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ring_status <= snapshot;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

endmodule
