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
  // A four-phase handshake that the ring side leads. The ring raises status_take to ask for a
  // snapshot. The core loads one on the clk cycle in which take reaches it while status_held
  // is low, and raises held on the same edge. The ring captures the snapshot once held
  // reaches it, and lowers take on the same edge; the core then lowers held, and the ring
  // asks again once held has come back low. Between its load and the fall of take the
  // snapshot holds still, and the ring captures only while take is up and the synchronized
  // held is up, that is after the load, so it never captures a snapshot that can change.
  // The core side keeps no state of the handshake but held and its synchronizer, and rst_n
  // touches neither, so a core reset cannot cut a transfer. While rst_n is held the counters
  // and core_ready are at their reset values, and so is every snapshot that the core loads.
  // The ring reset lowers take. It lasts at least four ring_clk cycles, in which held falls
  // and its low level reaches the ring, so the ring asks again only for a fresh snapshot.
  // While the ring reset meets a core that is in reset or has not yet settled after it, the
  // ring's copy takes the reset values, which are then also the core's; this gives the copy a
  // defined start at power-up. A ring reset alone leaves the copy as it is, so that the
  // overflow report sees no change in it.
  status_t snapshot;
  logic    status_take;                 // ring: asks for a snapshot
  logic    status_take_synced;
  logic    status_held;                 // core: snapshot loaded and held
  logic    status_held_synced;
  logic    snapshot_load;
  logic    snapshot_clk;
  logic    capture;
  logic    status_clear;                // ring: ring reset before the core has settled
  logic    capture_clk;

  rpe_sync u_status_take_sync (
    .clk (clk),
    .d   (status_take),
    .q   (status_take_synced)
  );

  rpe_sync u_status_held_sync (
    .clk (ring_clk),
    .d   (status_held),
    .q   (status_held_synced)
  );

  // CORE SIDE: LOADING THE SNAPSHOT
  assign snapshot_load = status_take_synced & !status_held;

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
    status_held <= status_take_synced;
  end

  // RING SIDE: CAPTURING THE SNAPSHOT
  assign capture = status_take & status_held_synced;
  assign status_clear = !ring_rst_n & !settled_synced;

  rpe_clock_gate u_capture_gate (
    .clk         (ring_clk),
    .enable      (capture | status_clear),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (status_clear) begin
      ring_status <= '0;
    end else begin
      ring_status <= snapshot;
    end
  end

  // take rises while held is low and falls with the capture, when held has come up
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_take <= 1'b0;
    end else begin
      status_take <= !status_held_synced;
    end
  end

endmodule
