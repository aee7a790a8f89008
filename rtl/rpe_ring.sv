// Register ring node: frame forwarding and the configuration and status registers.
module rpe_ring
  import rpe_pkg::*;
(
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] ring_din,
  input  logic       ring_din_valid,
  output logic [7:0] ring_dout,
  output logic       ring_dout_valid,
  output config_t    ring_config,
  output logic       update_request,
  output logic       restart_request,
  input  logic       update_pending,
  input  status_t    ring_status
);

  // INPUT REGISTER
  logic [7:0] byte_in;
  logic       byte_valid;
  logic       input_clk;

  rpe_clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_din_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    byte_in <= ring_din;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= ring_din_valid;
    end
  end

  // FRAME POSITION
  logic [2:0] byte_number;
  logic       mine;                     // frame addressed to this node
  logic       header_byte;
  logic       address_byte;
  logic       last_byte;

  assign header_byte = byte_valid & (byte_number == 3'd0);
  assign address_byte = byte_valid & (byte_number == 3'd1);
  assign last_byte = byte_valid & (byte_number == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_number <= '0;
      mine <= 1'b0;
    end else if (byte_valid) begin
      byte_number <= last_byte ? 3'd0 : byte_number + 1'b1;
      if (header_byte) begin
        mine <= !byte_in[7] & (byte_in[6:0] == 7'd0);
      end
    end
  end

  // ADDRESS AND DATA
  // One shift register sends the read value out byte by byte and takes the write data in
  logic [6:0]  address;
  logic        write;
  logic [31:0] data;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic        address_clk;
  logic        data_clk;

  rpe_clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (mine & address_byte),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= byte_in[6:0];
    write <= byte_in[7];
  end

  rpe_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (mine & byte_valid & (byte_number != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= address_byte ? read_value : {byte_in, data[31:8]};
  end

  assign write_value = {byte_in, data[31:8]};

  // OUTPUT REGISTER
  logic [7:0] byte_out;
  logic       output_clk;

  always_comb begin
    byte_out = byte_in;
    if (header_byte & !byte_in[7]) begin
      byte_out = (byte_in[6:0] == 7'd0) ? 8'h80 : byte_in - 1'b1;
    end else if (mine & (byte_number >= 3'd2)) begin
      byte_out = data[7:0];
    end
  end

  rpe_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (byte_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ring_dout <= byte_out;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_dout_valid <= 1'b0;
    end else begin
      ring_dout_valid <= byte_valid;
    end
  end

  // REGISTER WRITES
  // Registers 0x01 to 0x0B have a clock gate each, and the reset loads through the gate
  localparam int REGISTERS = 11;
  localparam int WIDTH [REGISTERS] = '{11, 11, 7, 32, 32, 24, 4, 32, 32, 32, 32};
  localparam logic [31:0] RESET [REGISTERS] = '{32'd176, 32'd200, 32'd10, 0, 0, 0, 0, 0, 0, 0, 0};

  logic [REGISTERS-1:0][31:0] register_value;
  logic                       write_strobe;

  assign write_strobe = mine & write & last_byte;

  for (genvar m = 0; m < REGISTERS; m++) begin : g_register
    logic                register_clk;
    logic [WIDTH[m]-1:0] value;

    rpe_clock_gate u_register_gate (
      .clk         (ring_clk),
      .enable      ((write_strobe & (address == 7'(m + 1))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= rst_n ? write_value[WIDTH[m]-1:0] : RESET[m][WIDTH[m]-1:0];
    end

    assign register_value[m] = 32'(value);
  end

  assign ring_config = '{
    grid_x:       register_value[0][10:0],
    grid_y:       register_value[1][10:0],
    grid_z:       register_value[2][6:0],
    key_base:     register_value[3],
    feature_base: register_value[4],
    length:       register_value[5][23:0],
    shift:        register_value[6][3:0],
    weights:      register_value[10:7]
  };

  // CONTROL
  // RESTART is kept for reads and is still valid in the cycle of the update pulse
  logic control_write;

  assign control_write = write_strobe & (address == 7'd0);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      restart_request <= 1'b0;
      update_request <= 1'b0;
    end else begin
      update_request <= control_write & write_value[0];
      if (control_write) begin
        restart_request <= write_value[1];
      end
    end
  end

  // READ VALUE
  always_comb begin
    case (byte_in[6:0])
      7'h00:   read_value = {30'b0, restart_request, update_pending};
      7'h01:   read_value = register_value[0];
      7'h02:   read_value = register_value[1];
      7'h03:   read_value = register_value[2];
      7'h04:   read_value = register_value[3];
      7'h05:   read_value = register_value[4];
      7'h06:   read_value = register_value[5];
      7'h07:   read_value = register_value[6];
      7'h08:   read_value = register_value[7];
      7'h09:   read_value = register_value[8];
      7'h0A:   read_value = register_value[9];
      7'h0B:   read_value = register_value[10];
      7'h10:   read_value = {30'b0, update_pending, ring_status.core_ready};
      7'h11:   read_value = {16'b0, ring_status.proposals};
      7'h12:   read_value = {16'b0, ring_status.overflows};
      7'h13:   read_value = {16'b0, ring_status.drops};
      7'h14:   read_value = {16'b0, ring_status.axi_errors};
      7'h15:   read_value = {16'b0, ring_status.bad_keys};
      default: read_value = '0;
    endcase
  end

endmodule
