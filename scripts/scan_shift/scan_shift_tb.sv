// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int MAX_CHAINS = 128;

`ifdef SCAN_LEVEL_CHANNEL
  localparam int SCAN_BITS = 16;
`else
  localparam int SCAN_BITS = 72;
`endif

  logic                 shift_clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic                 rst_n = 1'b1;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  // Both clocks come from the tester in shift mode, in phase
  wire core_clk = shift_clk;
  wire sample_clk = shift_clk;

`ifdef SCAN_LEVEL_CHANNEL
  iqe_channel dut (
    .sample_clk     (sample_clk),
    .sample_rst_n   (rst_n),
    .rx_i           (16'h0000),
    .rx_q           (16'h0000),
    .rx_valid       (1'b0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .cfg_enable     (1'b0),
    .cfg_hold       (1'b0),
    .cfg_restart    (1'b0),
    .cfg_period     (4'h0),
    .sts_done       (),
    .sts_frames     (),
    .sts_grid_span  (),
    .sts_max_cycles (),
    .stat_req       (1'b0),
    .stat_addr      (8'h00),
    .stat_ack       (),
    .stat_rdata     (),
    .stat_count     ()
  );
`else
  sorgue_iqe dut (
    .sample_clk   (sample_clk),
    .sample_rst_n (rst_n),
    .rx_i         (64'h0),
    .rx_q         (64'h0),
    .rx_valid     (4'h0),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'h000),
    .reg_wdata    (32'h0),
    .reg_ack      (),
    .reg_rdata    (),
    .tap_valid    (),
    .tap_first    (),
    .tap_last     (),
    .tap_data     (),
    .tap_ready    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Chains under test: scan bit and expected length, one pair a line
  int chain_bit [$];
  int chain_length [$];
  logic pattern [$];
  logic observed [MAX_CHAINS][$];

  task automatic read_chains(string file_name);
    int file;
    int bit_index;
    int length;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", file_name);
      $error("scan shift failed");
      $finish;
    end
    while ($fscanf(file, "%d %d", bit_index, length) == 2) begin
      chain_bit.push_back(bit_index);
      chain_length.push_back(length);
    end
    $fclose(file);
  endtask

  // Pattern: 0011 four times, then a one walking between eight zeros on each side
  task automatic make_pattern();
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      pattern.push_back(1'b0);
      pattern.push_back(1'b0);
      pattern.push_back(1'b1);
      pattern.push_back(1'b1);
    end
    for (int index = 0; index < 8; index++) pattern.push_back(1'b0);
    pattern.push_back(1'b1);
    for (int index = 0; index < 8; index++) pattern.push_back(1'b0);
  endtask

  // Pattern start in the observed stream of a chain, or -1
  function automatic int find_pattern(int chain);
    for (int start = 0; start + pattern.size() <= observed[chain].size(); start++) begin
      bit same = 1'b1;
      for (int index = 0; index < pattern.size(); index++) begin
        if (observed[chain][start + index] !== pattern[index]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) return start;
    end
    return -1;
  endfunction

  initial begin
    string chains_file;
    int longest;
    int cycles;
    int failures;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $error("scan shift failed");
      $finish;
    end
    read_chains(chains_file);
    if (chain_bit.size() == 0 || chain_bit.size() > MAX_CHAINS) begin
      $display("SCAN FAIL: %0d chains read from %s", chain_bit.size(), chains_file);
      $error("scan shift failed");
      $finish;
    end
    make_pattern();
    longest = 0;
    failures = 0;
    foreach (chain_length[chain]) longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    cycles = longest + pattern.size();
    $display("scan: %0d chains, longest %0d flops, %0d-bit pattern, %0d shift cycles at %0.1f ns",
             chain_bit.size(), longest, pattern.size(), cycles, SHIFT_PERIOD);

    // Shift: sample each scan output and drive each scan input in the low phase. After the pattern the
    // inputs are X, so a chain that is short by more than the pattern shows X where the pattern is due.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 4);
      foreach (chain_bit[chain]) begin
        observed[chain].push_back(scan_out[chain_bit[chain]]);
        scan_in[chain_bit[chain]] = (cycle < pattern.size()) ? pattern[cycle] : 1'bx;
      end
      #(SHIFT_PERIOD / 4);
      shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clk = 1'b0;
      if (cycle % 100 == 99) $display("scan: %0d of %0d shift cycles", cycle + 1, cycles);
    end

    // Judge each chain: the pattern must arrive after exactly its length
    foreach (chain_bit[chain]) begin
      int seen;
      bit exact;
      exact = 1'b1;
      for (int index = 0; index < pattern.size(); index++) begin
        if (observed[chain][chain_length[chain] + index] !== pattern[index]) exact = 1'b0;
      end
      seen = find_pattern(chain);
      if (exact) begin
        $display("scan_in[%0d] to scan_out[%0d]: pattern after %0d shifts, expected %0d: pass",
                 chain_bit[chain], chain_bit[chain], seen, chain_length[chain]);
      end else begin
        failures++;
        if (seen < 0) begin
          $display("scan_in[%0d] to scan_out[%0d]: pattern never seen, expected after %0d shifts: FAIL",
                   chain_bit[chain], chain_bit[chain], chain_length[chain]);
        end else begin
          $display("scan_in[%0d] to scan_out[%0d]: pattern after %0d shifts, expected %0d: FAIL",
                   chain_bit[chain], chain_bit[chain], seen, chain_length[chain]);
        end
      end
    end

    $display("scan: %0d of %0d chains pass", chain_bit.size() - failures, chain_bit.size());
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
