`timescale 1ns/1ps

module rpe_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);
  import rpe_tb_pkg::*;

  localparam logic [39:0] KEY_REGION = 40'h01_0000_0000;
  localparam logic [39:0] FEATURE_REGION = 40'h02_0000_0000;
  localparam logic [255:0] FILLER = {8{32'hDEAD_BEEF}};
  localparam logic [1:0] SLVERR = 2'b10;

  // CONTENTS
  logic [31:0] keys[];
  logic [255:0] features[];
  bit error_beat[logic [39:0]];

  // STALLS AND LATENCY
  int arready_stall = 0;
  int rvalid_stall = 0;
  int latency = 20;
  int unsigned arready_random = 1;
  int unsigned rvalid_random = 2;

  // OUTSTANDING READS
  logic [39:0] read_address[$];
  int read_beats[$];
  longint read_due[$];
  int beat = 0;
  longint cycle = 0;
  int reset_edges = 0;
  bit outputs_defined = 0;
  bit address_waiting = 0;
  logic [39:0] held_address = '0;
  logic [7:0] held_length = '0;
  logic [39:0] beat_address = '0;
  logic [255:0] next_data = '0;

  // READ ORDER
  logic [39:0] key_base = '0;
  logic [39:0] feature_base = '0;
  longint table_length = 0;
  longint next_key_group = 0;
  longint next_feature_group = 0;
  longint keys_issued = 0;

  bit update_pending = 0;
  bit update_restart = 0;
  bit update_switched = 0;
  bit update_finished = 0;
  bit rewind_key = 0;
  bit rewind_feature = 0;
  logic [39:0] new_key_base = '0;
  logic [39:0] new_feature_base = '0;
  longint new_length = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("arready_stall=%d", arready_stall));
    void'($value$plusargs("rvalid_stall=%d", rvalid_stall));
    void'($value$plusargs("latency=%d", latency));
    if (arready_stall < 0 || arready_stall > 95 || rvalid_stall < 0 || rvalid_stall > 95)
      fail("stall percentages must lie in 0 .. 95");
    if (latency < 1) fail("+latency must be at least 1");
    arready_random = seed_stream(seed, 11);
    rvalid_random = seed_stream(seed, 12);
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = FILLER;
    axi_rresp = 2'b11;
    axi_rlast = 1;
  end

  // TABLE FILES

  function automatic void load(input string test, input bit second);
    logic [WORD_BITS-1:0] words[$];
    string suffix;
    suffix = second ? "2" : "";

    read_hex($sformatf("tests/cases/%s/keys%s.hex", test, suffix), 8, words);
    keys = new[words.size()];
    foreach (words[i]) keys[i] = words[i][31:0];

    read_hex($sformatf("tests/cases/%s/features%s.hex", test, suffix), 64, words);
    features = new[words.size()];
    foreach (words[i]) features[i] = words[i][255:0];

    if (keys.size() != features.size())
      fail($sformatf("keys%s.hex has %0d entries and features%s.hex %0d", suffix, keys.size(), suffix, features.size()));
    if (keys.size() % 8 != 0)
      fail($sformatf("keys%s.hex is not padded to a multiple of eight entries", suffix));
  endfunction

  function automatic void add_error(input logic [39:0] address);
    error_beat[address] = 1;
  endfunction

  // READ ORDER CONTROL

  function automatic void restart_table(input logic [39:0] keys_at, input logic [39:0] features_at,
                                        input longint length);
    key_base = keys_at;
    feature_base = features_at;
    table_length = length;
    next_key_group = 0;
    next_feature_group = 0;
    keys_issued = 0;
    update_pending = 0;
    update_finished = 0;
    rewind_key = 0;
    rewind_feature = 0;
  endfunction

  function automatic void request_update(input logic [39:0] keys_at, input logic [39:0] features_at,
                                         input longint length, input bit restart);
    update_pending = 1;
    update_finished = 0;
    update_restart = restart;
    update_switched = 0;
    new_key_base = keys_at;
    new_feature_base = features_at;
    new_length = length;
    rewind_key = !restart;
    rewind_feature = !restart;
  endfunction

  function automatic void switch_table();
    restart_table(new_key_base, new_feature_base, new_length);
    update_switched = 1;
  endfunction

  // The core has taken the update once CONTROL bit 0 reads 0, so by then every
  // old beat is taken and a restarted table begins again at group 0.
  function automatic void finish_update();
    if (!update_pending) return;
    if (update_restart && !update_switched) begin
      if (read_address.size() != 0)
        fail($sformatf("update taken with %0d reads still outstanding", read_address.size()));
      switch_table();
    end
    update_pending = 0;
    update_finished = !update_restart;
  endfunction

  function automatic longint burst_beats(input longint group, input longint length);
    longint left;
    left = length - 8 * group;
    return left < 8 ? left : 8;
  endfunction

  function automatic bit is_key_read(input logic [39:0] address, input logic [7:0] length,
                                     input logic [39:0] base, input longint group, input longint total);
    return group < (total + 7) / 8 && length == 0 && address == base + 40'(32 * group);
  endfunction

  function automatic bit is_feature_read(input logic [39:0] address, input logic [7:0] length,
                                         input logic [39:0] base, input longint group, input longint total);
    return group < (total + 7) / 8 && longint'(length) == burst_beats(group, total) - 1
           && address == base + 40'(256 * group);
  endfunction

  // An update without restart may discard beats of groups already issued, so it
  // is allowed to read those groups again, once nothing is outstanding.
  function automatic bit take_rewind(input logic [39:0] address, input logic [7:0] length);
    longint group;
    if (read_address.size() != 0) return 0;
    if (rewind_key && address >= key_base) begin
      group = longint'(address - key_base) / 32;
      if (group < next_key_group && is_key_read(address, length, key_base, group, table_length)) begin
        next_key_group = group + 1;
        return 1;
      end
    end
    if (rewind_feature && address >= feature_base) begin
      group = longint'(address - feature_base) / 256;
      if (group < next_feature_group && group < keys_issued
          && is_feature_read(address, length, feature_base, group, table_length)) begin
        next_feature_group = group + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_order(input logic [39:0] address, input logic [7:0] length);
    bit key_kind;
    bit feature_kind;

    if (address[4:0] != 0) fail($sformatf("read address %h is not 32-byte aligned", address));
    if (length > 7) fail($sformatf("read at %h has arlen %0d", address, length));
    if (32'(address[11:0]) + 32 * (32'(length) + 1) > 4096)
      fail($sformatf("burst at %h with arlen %0d crosses a 4 KB boundary", address, length));

    if (update_pending && update_restart && !update_switched
        && is_key_read(address, length, new_key_base, 0, new_length)) begin
      if (read_address.size() == 0) begin
        switch_table();
        next_key_group = 1;
        keys_issued = 1;
        return;
      end
      if (!is_key_read(address, length, key_base, next_key_group, table_length))
        fail($sformatf("new table read at %h while %0d old reads are outstanding", address, read_address.size()));
    end

    key_kind = is_key_read(address, length, key_base, next_key_group, table_length);
    feature_kind = next_feature_group < keys_issued
                   && is_feature_read(address, length, feature_base, next_feature_group, table_length);
    if (key_kind) begin
      next_key_group++;
      if (next_key_group > keys_issued) keys_issued = next_key_group;
    end else if (feature_kind) begin
      next_feature_group++;
    end else if (!take_rewind(address, length)) begin
      fail($sformatf("read at %h arlen %0d out of order: next key group %0d at %h, next feature group %0d at %h, table of %0d voxels",
                     address, length, next_key_group, key_base + 40'(32 * next_key_group),
                     next_feature_group, feature_base + 40'(256 * next_feature_group), table_length));
    end

    if (update_finished) begin
      if (address >= key_base && address < key_base + 40'(32 * ((table_length + 7) / 8))) rewind_key = 0;
      else rewind_feature = 0;
      if (!rewind_key && !rewind_feature) update_finished = 0;
    end
  endfunction

  // BEAT CONTENTS

  function automatic bit inside_table(input logic [39:0] address);
    longint offset;
    if (address >= KEY_REGION && address < FEATURE_REGION) begin
      offset = longint'(address - KEY_REGION);
      return offset / 4 + 8 <= keys.size();
    end
    if (address >= FEATURE_REGION) begin
      offset = longint'(address - FEATURE_REGION);
      return offset / 32 < features.size();
    end
    return 0;
  endfunction

  function automatic logic [255:0] beat_data(input logic [39:0] address);
    longint entry;
    logic [255:0] data;
    if (!inside_table(address)) fail($sformatf("read beat at %h lies outside the table arrays", address));
    if (address < FEATURE_REGION) begin
      entry = longint'(address - KEY_REGION) / 4;
      for (int k = 0; k < 8; k++) data[32*k +: 32] = keys[entry + k];
    end else begin
      entry = longint'(address - FEATURE_REGION) / 32;
      data = features[entry];
    end
    return data;
  endfunction

  // PORT

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      read_address.delete();
      read_beats.delete();
      read_due.delete();
      beat = 0;
      address_waiting = 0;
      reset_edges++;
      if (reset_edges >= 3) outputs_defined = 1;
      axi_arready <= 0;
      axi_rvalid <= 0;
      axi_rdata <= FILLER;
      axi_rresp <= 2'b11;
      axi_rlast <= 1;
    end else begin
      reset_edges = 0;
      if (outputs_defined && $isunknown({axi_arvalid, axi_rready}))
        fail("axi_arvalid or axi_rready is unknown after reset");

      // address stability
      if (address_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== held_address || axi_arlen !== held_length))
        fail($sformatf("axi_arvalid fell or the address changed before acceptance (held %h arlen %0d)",
                       held_address, held_length));
      if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arlen}))
        fail("axi_araddr or axi_arlen is unknown while axi_arvalid is high");
      address_waiting = axi_arvalid === 1'b1 && !axi_arready;
      held_address = axi_araddr;
      held_length = axi_arlen;

      // beat taken
      if (axi_rvalid && axi_rready === 1'b1) begin
        beat++;
        if (beat == read_beats[0]) begin
          void'(read_address.pop_front());
          void'(read_beats.pop_front());
          void'(read_due.pop_front());
          beat = 0;
        end
      end

      // address taken
      if (axi_arvalid === 1'b1 && axi_arready) begin
        check_order(axi_araddr, axi_arlen);
        for (int b = 0; b <= int'(axi_arlen); b++)
          if (!inside_table(axi_araddr + 40'(32 * b)))
            fail($sformatf("read at %h arlen %0d reaches outside the table arrays", axi_araddr, axi_arlen));
        read_address.push_back(axi_araddr);
        read_beats.push_back(int'(axi_arlen) + 1);
        read_due.push_back(cycle + latency);
      end

      // next beat
      if (!axi_rvalid || axi_rready === 1'b1) begin
        rvalid_random = step_stream(rvalid_random);
        if (read_address.size() != 0 && read_due[0] <= cycle && !below_percent(rvalid_random, rvalid_stall)) begin
          beat_address = read_address[0] + 40'(32 * beat);
          next_data = beat_data(beat_address);
          axi_rvalid <= 1;
          axi_rdata <= next_data;
          axi_rresp <= error_beat.exists(beat_address) ? SLVERR : 2'b00;
          axi_rlast <= beat == read_beats[0] - 1;
        end else begin
          axi_rvalid <= 0;
          axi_rdata <= FILLER;
          axi_rresp <= 2'b11;
          axi_rlast <= 1;
        end
      end

      arready_random = step_stream(arready_random);
      axi_arready <= !below_percent(arready_random, arready_stall);
    end
  end

endmodule
