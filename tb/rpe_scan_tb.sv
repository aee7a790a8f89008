`timescale 1ns/1ps

// Scan shift through every chain of the netlist, against the chain table traced from it.
module rpe_scan_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;      // both clocks at 10 ns in shift mode
  localparam real RING_PHASE = 2.5;
  localparam int EXTRA_SHIFTS = 256;      // past the longest chain of a clock
  localparam int MAX_LENGTH = 100000;
  localparam int REPORT_LIMIT = 5;        // mismatches printed per chain

  // PORTS
  // Functional inputs stay unknown, so shifting can depend on no functional state.
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         scan_en = 1;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;
  wire          prop_ready;
  wire          pool_valid;
  wire  [255:0] pool_data;
  wire          pool_last;
  wire          axi_arvalid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire          axi_rready;
  wire  [7:0]   ring_dout;
  wire          ring_dout_valid;

  rpe dut (
    .clk             (clk),
    .rst_n           (1'bx),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'bx),
    .prop_valid      (1'bx),
    .prop_ready      (prop_ready),
    .prop_data       ({128{1'bx}}),
    .pool_valid      (pool_valid),
    .pool_ready      (1'bx),
    .pool_data       (pool_data),
    .pool_last       (pool_last),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'bx),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (1'bx),
    .axi_rready      (axi_rready),
    .axi_rdata       ({256{1'bx}}),
    .axi_rresp       (2'bxx),
    .axi_rlast       (1'bx),
    .ring_din        (8'hxx),
    .ring_din_valid  (1'bx),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN TABLE
  int length[CHAINS];
  bit inverted[CHAINS];
  bit on_ring[CHAINS];
  bit listed[CHAINS];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  task automatic read_table();
    string path;
    string line;
    string clock;
    int file;
    int chain;
    int chain_length;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%d %d %d %s", chain, chain_length, inversion, clock) != 4)
        $fatal(1, "unparsed line in %s: %s", path, line);
      if (chain < 0 || chain >= CHAINS || listed[chain]) $fatal(1, "bad or repeated chain in: %s", line);
      if (chain_length < 1 || chain_length > MAX_LENGTH) $fatal(1, "bad length in: %s", line);
      if (clock != "clk" && clock != "ring_clk") $fatal(1, "unknown clock in: %s", line);
      length[chain] = chain_length;
      inverted[chain] = inversion[0];
      on_ring[chain] = clock == "ring_clk";
      listed[chain] = 1;
    end
    $fclose(file);
    foreach (listed[chain])
      if (!listed[chain]) $fatal(1, "chain %0d is missing from %s", chain, path);
  endtask

  // CLOCKS
  initial forever #(HALF_PERIOD) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(HALF_PERIOD) ring_clk = !ring_clk;
  end

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so a chain that is too long, too short
  // or joined to another one shows mismatches.
  bit sent[CHAINS][$];
  int unsigned state[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int first_known[CHAINS];

  function automatic bit next_bit(input int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  task automatic check_output(input int chain, input int shifts);
    logic expected;
    logic observed;
    observed = scan_out[chain];
    if (shifts < length[chain]) begin
      if (!$isunknown(observed)) begin
        if (first_known[chain] < 0) first_known[chain] = shifts;
        fail($sformatf("chain %0d shows %b after %0d shifts, before its length %0d",
                       chain, observed, shifts, length[chain]));
      end
      return;
    end
    if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = shifts;
    expected = sent[chain][shifts - length[chain]] ^ inverted[chain];
    compared[chain]++;
    if (observed !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT)
        fail($sformatf("chain %0d after %0d shifts: scan_out %b, expected %b",
                       chain, shifts, observed, expected));
    end
  endtask

  // Shifts on one clock: scan_in changes and scan_out is sampled at the falling edge
  task automatic shift_domain(input bit ring);
    int total = 0;
    foreach (length[chain])
      if (on_ring[chain] == ring && length[chain] + EXTRA_SHIFTS > total) total = length[chain] + EXTRA_SHIFTS;
    for (int shifts = 0; shifts <= total; shifts++) begin
      if (shifts > 0) begin
        if (ring) @(negedge ring_clk);
        else @(negedge clk);
      end
      foreach (length[chain]) begin
        if (on_ring[chain] != ring) continue;
        check_output(chain, shifts);
        if (shifts < total) begin
          sent[chain].push_back(next_bit(chain));
          scan_in[chain] = sent[chain][shifts];
        end
      end
    end
  endtask

  initial begin
    int longest;
    $timeformat(-9, 3, " ns", 0);
    read_table();
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    fork
      begin
        #(2.0 * HALF_PERIOD * (longest + EXTRA_SHIFTS + 10));
        $fatal(1, "SCAN SHIFT FAILED: time-out");
      end
    join_none
    foreach (state[chain]) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      first_known[chain] = -1;
    end
    fork
      shift_domain(0);
      shift_domain(1);
    join

    foreach (length[chain]) begin
      $display("chain %0d: %0d flip-flops on %s, first known output after %0d shifts, %0d bits compared, %0d mismatches",
               chain, length[chain], on_ring[chain] ? "ring_clk" : "clk", first_known[chain],
               compared[chain], mismatches[chain]);
      if (first_known[chain] != length[chain]) begin
        fail($sformatf("chain %0d: first known output after %0d shifts, expected %0d",
                       chain, first_known[chain], length[chain]));
      end
      if (compared[chain] <= EXTRA_SHIFTS) fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
    end
    if (errors) $fatal(1, "SCAN SHIFT FAILED: %0d errors", errors);
    $display("SCAN SHIFT PASSED: %0d chains", CHAINS);
    $finish;
  end

endmodule
