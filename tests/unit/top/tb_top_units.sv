// Top-level unit testbench
`timescale 1ns / 1ps

module tb_top_units;

  localparam real CORE_HALF = 3.636;
  localparam real SAMPLE_HALF = 16.276;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic        test_enable = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [3:0]  enable;
  logic [3:0]  hold;
  logic [3:0]  period_n;
  logic        solver_enable;
  logic [31:0] threshold;
  logic [3:0]  register_restart;
  logic [3:0]  solver_restart = '0;
  logic [3:0]  restart;

  logic        solver_busy = 1'b0;
  logic [1:0]  solver_serving = '0;
  logic [3:0]  taps_valid = '0;
  logic [22:0] packet_info [4];

  logic [3:0]  cfg_enable;
  logic [3:0]  cfg_hold;
  logic [3:0]  cfg_restart;
  logic [3:0]  cfg_period [4];
  logic [3:0]  sts_done = '0;
  logic [15:0] sts_frames [4];
  logic [15:0] sts_grid_span [4];
  logic [11:0] sts_max_cycles [4];
  logic [3:0]  done;
  logic [15:0] frames [4];
  logic [15:0] grid_span [4];
  logic [11:0] max_cycles [4];
  logic [15:0] channel_rx_i [4];
  logic [15:0] channel_rx_q [4];
  logic [3:0]  channel_rx_valid;

  logic [3:0]  issue_req;
  logic [6:0]  issue_pair [4];
  logic [3:0]  stat_req;
  logic [7:0]  stat_addr [4];
  logic [3:0]  stat_ack = '0;
  logic [63:0] stat_rdata [4];
  logic [11:0] stat_count [4];
  logic [3:0]  reply_valid;
  logic [63:0] reply_data [4];
  logic [11:0] reply_count [4];

  logic        solver_stat_req = 1'b0;
  logic [1:0]  solver_stat_channel = '0;
  logic [6:0]  solver_stat_pair = '0;
  logic        solver_stat_valid;
  logic [31:0] solver_stat_pk;
  logic [31:0] solver_stat_pm;
  logic [31:0] solver_stat_cr;
  logic [31:0] solver_stat_ci;
  logic [11:0] solver_stat_count;

  logic        readback_req;
  logic [1:0]  readback_channel;
  logic [6:0]  readback_pair;
  logic        readback_valid;
  logic [31:0] snap_pk;
  logic [31:0] snap_pm;
  logic [31:0] snap_cr;
  logic [31:0] snap_ci;
  logic [11:0] snap_count;

  logic        solver_est_req = 1'b0;
  logic        solver_est_write = 1'b0;
  logic [7:0]  solver_est_addr = '0;
  logic [47:0] solver_est_wdata = '0;
  logic        solver_est_gnt;
  logic        readback_est_use;
  logic [7:0]  readback_est_addr;
  logic        est_enable;
  logic        est_write;
  logic [7:0]  est_addr;
  logic [47:0] est_rdata;

  logic        solver_tap_req = 1'b0;
  logic        solver_tap_write = 1'b0;
  logic [7:0]  solver_tap_addr = '0;
  logic [47:0] solver_tap_wdata = '0;
  logic        solver_tap_gnt;
  logic        readback_tap_use;
  logic [7:0]  readback_tap_addr;
  logic        tap_enable;
  logic        tap_write;
  logic [7:0]  tap_addr;
  logic [47:0] tap_rdata;

  logic        word_valid = 1'b0;
  logic        word_first = 1'b0;
  logic        word_last = 1'b0;
  logic [31:0] word_data = '0;
  logic        word_ready;
  logic        tap_ready = 1'b0;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [31:0] tap_data;

  // Count checks
  int checks = 0;
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_errors_at_start = 0;
  string test_name = "";

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("  FAIL %s: %s (t=%0t)", test_name, what, $time);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors_at_start = errors;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("  passed");
    end else begin
      tests_failed++;
      $display("  failed with %0d errors", errors - test_errors_at_start);
    end
  endtask

  // Clocks and reset
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SAMPLE_HALF) sample_clk = ~sample_clk;

  iqe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  assign restart = register_restart | solver_restart;

  // Units under test, wired as in the top level
  reg_if u_reg_if (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_enable       (enable),
    .cfg_hold         (hold),
    .period_n         (period_n),
    .solver_enable    (solver_enable),
    .threshold        (threshold),
    .restart          (register_restart),
    .sts_done         (done),
    .sts_frames       (frames),
    .sts_grid_span    (grid_span),
    .sts_max_cycles   (max_cycles),
    .solver_busy      (solver_busy),
    .solver_serving   (solver_serving),
    .taps_valid       (taps_valid),
    .packet_info      (packet_info),
    .readback_req     (readback_req),
    .readback_channel (readback_channel),
    .readback_pair    (readback_pair),
    .readback_valid   (readback_valid),
    .snap_pk          (snap_pk),
    .snap_pm          (snap_pm),
    .snap_cr          (snap_cr),
    .snap_ci          (snap_ci),
    .snap_count       (snap_count),
    .est_use          (readback_est_use),
    .est_addr         (readback_est_addr),
    .est_rdata        (est_rdata),
    .tap_use          (readback_tap_use),
    .tap_addr         (readback_tap_addr),
    .tap_rdata        (tap_rdata)
  );

  stat_reader u_stat_reader (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .solver_req       (solver_stat_req),
    .solver_channel   (solver_stat_channel),
    .solver_pair      (solver_stat_pair),
    .solver_valid     (solver_stat_valid),
    .solver_pk        (solver_stat_pk),
    .solver_pm        (solver_stat_pm),
    .solver_cr        (solver_stat_cr),
    .solver_ci        (solver_stat_ci),
    .solver_count     (solver_stat_count),
    .readback_req     (readback_req),
    .readback_channel (readback_channel),
    .readback_pair    (readback_pair),
    .readback_valid   (readback_valid),
    .readback_pk      (snap_pk),
    .readback_pm      (snap_pm),
    .readback_cr      (snap_cr),
    .readback_ci      (snap_ci),
    .readback_count   (snap_count),
    .issue_req        (issue_req),
    .issue_pair       (issue_pair),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_count      (reply_count)
  );

  for (genvar c = 0; c < 4; c++) begin : g_link
    channel_link #(
      .STAT_STAGES (c == 3 ? 1 : 2)
    ) u_link (
      .sample_clk     (sample_clk),
      .sample_rst_n   (rst_n),
      .pin_rx_i       (16'(c)),
      .pin_rx_q       (16'(c)),
      .pin_rx_valid   (1'b0),
      .rx_i           (channel_rx_i[c]),
      .rx_q           (channel_rx_q[c]),
      .rx_valid       (channel_rx_valid[c]),
      .core_clk       (core_clk),
      .core_rst_n     (rst_n),
      .test_enable    (test_enable),
      .enable         (enable[c]),
      .hold           (hold[c]),
      .restart        (restart[c]),
      .period         (period_n),
      .cfg_enable     (cfg_enable[c]),
      .cfg_hold       (cfg_hold[c]),
      .cfg_restart    (cfg_restart[c]),
      .cfg_period     (cfg_period[c]),
      .sts_done       (sts_done[c]),
      .sts_frames     (sts_frames[c]),
      .sts_grid_span  (sts_grid_span[c]),
      .sts_max_cycles (sts_max_cycles[c]),
      .done           (done[c]),
      .frames         (frames[c]),
      .grid_span      (grid_span[c]),
      .max_cycles     (max_cycles[c]),
      .issue_req      (issue_req[c]),
      .issue_pair     (issue_pair[c]),
      .stat_req       (stat_req[c]),
      .stat_addr      (stat_addr[c]),
      .stat_ack       (stat_ack[c]),
      .stat_rdata     (stat_rdata[c]),
      .stat_count     (stat_count[c]),
      .reply_valid    (reply_valid[c]),
      .reply_data     (reply_data[c]),
      .reply_count    (reply_count[c])
    );
  end

  mem_port_mux u_est_mux (
    .readback_use  (readback_est_use),
    .readback_addr (readback_est_addr),
    .solver_req    (solver_est_req),
    .solver_write  (solver_est_write),
    .solver_addr   (solver_est_addr),
    .solver_gnt    (solver_est_gnt),
    .mem_enable    (est_enable),
    .mem_write     (est_write),
    .mem_addr      (est_addr)
  );

  iqe_sram_1p_256x48 u_est_mem (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (est_enable),
    .write      (est_write),
    .addr       (est_addr),
    .write_data (solver_est_wdata),
    .read_data  (est_rdata)
  );

  mem_port_mux u_tap_mux (
    .readback_use  (readback_tap_use),
    .readback_addr (readback_tap_addr),
    .solver_req    (solver_tap_req),
    .solver_write  (solver_tap_write),
    .solver_addr   (solver_tap_addr),
    .solver_gnt    (solver_tap_gnt),
    .mem_enable    (tap_enable),
    .mem_write     (tap_write),
    .mem_addr      (tap_addr)
  );

  iqe_sram_1p_256x48 u_tap_mem (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (tap_enable),
    .write      (tap_write),
    .addr       (tap_addr),
    .write_data (solver_tap_wdata),
    .read_data  (tap_rdata)
  );

  tap_tx u_tap_tx (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .tap_ready   (tap_ready),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_data    (tap_data)
  );

  // Expected statistics of the channel models
  function automatic logic [31:0] stat_word(input int channel, input int pair, input int generation,
                                             input int item);
    return {2'(item), 2'(channel), 7'(pair), 5'd0, 16'(generation)};
  endfunction

  function automatic logic [11:0] stat_cnt(input int channel, input int pair, input int generation);
    return {2'(channel), 3'(generation), 7'(pair)};
  endfunction

  // Channel statistics port models
  int reply_delay [4] = '{3, 3, 3, 3};
  int generation [4] = '{0, 0, 0, 0};
  int served_pairs [4][$];

  for (genvar c = 0; c < 4; c++) begin : g_model
    initial begin
      stat_rdata[c] = '0;
      stat_count[c] = '0;
      forever begin
        int pair;
        @(negedge core_clk);
        if (stat_req[c] === 1'b1) begin
          pair = int'(stat_addr[c][7:1]);
          served_pairs[c].push_back(pair);
          repeat (reply_delay[c]) begin
            @(negedge core_clk);
            check(stat_req[c] !== 1'b1, $sformatf("channel %0d request before the reply", c));
          end
          stat_ack[c] = 1'b1;
          stat_rdata[c] = {stat_word(c, pair, generation[c], 0), stat_word(c, pair, generation[c], 1)};
          stat_count[c] = stat_cnt(c, pair, generation[c]);
          @(negedge core_clk);
          check(stat_req[c] !== 1'b1, $sformatf("channel %0d request during the reply", c));
          stat_rdata[c] = {stat_word(c, pair, generation[c], 2), stat_word(c, pair, generation[c], 3)};
          stat_count[c] = 12'hFFF;
          @(negedge core_clk);
          stat_ack[c] = 1'b0;
          stat_rdata[c] = 'x;
          generation[c]++;
          // Catch a request sampled in this cycle too
          if (stat_req[c] === 1'b1) begin
            check(1'b0, $sformatf("channel %0d request in beat 1", c));
          end
        end
      end
    end
  end

  // Count acknowledges
  int acks = 0;
  always @(posedge core_clk) begin
    if (reg_ack === 1'b1) begin
      acks++;
    end
  end

  // Drive one register request and wait for its acknowledge
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int latency);
    int acks_before;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    acks_before = acks;
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    latency = 0;
    while (reg_ack !== 1'b1 && latency < 2000) begin
      @(negedge core_clk);
      latency++;
    end
    rdata = reg_rdata;
    check(reg_ack === 1'b1, $sformatf("acknowledge for address 0x%03x", addr));
    @(negedge core_clk);
    check(reg_ack !== 1'b1, "acknowledge lasts one cycle");
    check(acks == acks_before + 1, "one acknowledge per request");
  endtask

  task automatic reg_read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    int latency;
    reg_access(1'b0, addr, '0, rdata, latency);
    check(rdata === expected, $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", addr, rdata, expected));
  endtask

  task automatic reg_write_now(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int latency;
    reg_access(1'b1, addr, wdata, rdata, latency);
    check(rdata === 32'd0, "write returns 0");
  endtask

  // Solver side: one statistics pair
  task automatic solver_stat(input int channel, input int pair, output int gen);
    int waited;
    @(negedge core_clk);
    solver_stat_req = 1'b1;
    solver_stat_channel = 2'(channel);
    solver_stat_pair = 7'(pair);
    @(negedge core_clk);
    solver_stat_req = 1'b0;
    solver_stat_channel = 'x;
    solver_stat_pair = 'x;
    waited = 0;
    while (solver_stat_valid !== 1'b1 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    check(solver_stat_valid === 1'b1, "solver statistics reply");
    gen = int'(solver_stat_pk[15:0]);
    check(solver_stat_pk === stat_word(channel, pair, gen, 0), "solver PK");
    check(solver_stat_pm === stat_word(channel, pair, gen, 1), "solver PM");
    check(solver_stat_cr === stat_word(channel, pair, gen, 2), "solver CR");
    check(solver_stat_ci === stat_word(channel, pair, gen, 3), "solver CI");
    check(solver_stat_count === stat_cnt(channel, pair, gen), "solver count");
  endtask

  // Solver side: one memory access, held until granted
  task automatic solver_est_access(input bit write, input logic [7:0] addr, input logic [47:0] wdata,
                                   output logic [47:0] rdata);
    @(negedge core_clk);
    solver_est_req = 1'b1;
    solver_est_write = write;
    solver_est_addr = addr;
    solver_est_wdata = wdata;
    #0.1;
    while (solver_est_gnt !== 1'b1) begin
      @(negedge core_clk);
      #0.1;
    end
    @(negedge core_clk);
    solver_est_req = 1'b0;
    solver_est_write = 1'bx;
    solver_est_addr = 'x;
    @(negedge core_clk);
    rdata = est_rdata;
  endtask

  task automatic solver_tap_access(input bit write, input logic [7:0] addr, input logic [47:0] wdata,
                                   output logic [47:0] rdata);
    @(negedge core_clk);
    solver_tap_req = 1'b1;
    solver_tap_write = write;
    solver_tap_addr = addr;
    solver_tap_wdata = wdata;
    #0.1;
    while (solver_tap_gnt !== 1'b1) begin
      @(negedge core_clk);
      #0.1;
    end
    @(negedge core_clk);
    solver_tap_req = 1'b0;
    solver_tap_write = 1'bx;
    solver_tap_addr = 'x;
    @(negedge core_clk);
    rdata = tap_rdata;
  endtask

  // Solver side: packet words
  logic [33:0] sent_words [$];

  // Call at a falling edge; back-to-back calls stream one word a cycle
  task automatic send_word(input bit first, input bit last, input logic [31:0] data);
    word_valid = 1'b1;
    word_first = first;
    word_last = last;
    word_data = data;
    #0.1;
    while (word_ready !== 1'b1) begin
      @(negedge core_clk);
      #0.1;
    end
    sent_words.push_back({first, last, data});
    @(negedge core_clk);
    word_valid = 1'b0;
    word_first = 1'bx;
    word_last = 1'bx;
    word_data = 'x;
  endtask

  task automatic send_packet(input int channel, input int number, input int gap);
    send_word(1'b1, 1'b0, {8'd0, 6'd0, 2'd0, 8'(number), 6'd0, 2'(channel)});
    for (int i = 0; i < 12; i++) begin
      repeat (gap > 0 ? $urandom_range(gap) : 0) @(negedge core_clk);
      send_word(1'b0, i == 11, {16'(channel * 256 + number), 16'(i)});
    end
  endtask

  // Tap link monitor: words that moved, and the hold rule
  logic [33:0] moved_words [$];
  logic        stalled = 1'b0;
  logic [33:0] stalled_word;
  int          link_cycles = 0;

  always @(negedge core_clk) begin
    #0.2;
    if (rst_n === 1'b1) begin
      if (stalled) begin
        check(tap_valid === 1'b1, "tap_valid held while stalled");
        check({tap_first, tap_last, tap_data} === stalled_word, "tap word held while stalled");
      end
      stalled = (tap_valid === 1'b1) && (tap_ready !== 1'b1);
      stalled_word = {tap_first, tap_last, tap_data};
      if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
        moved_words.push_back({tap_first, tap_last, tap_data});
      end
    end else begin
      stalled = 1'b0;
    end
  end

  // Reset the core and return at the first edge a request can be taken
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Tests
  logic [11:0] reg_addr_unmapped [] = '{12'h005, 12'h007, 12'h00F, 12'h020, 12'h1FF, 12'h20C, 12'h23F,
                                         12'h240, 12'h3FF, 12'h600, 12'h7FF};

  task automatic test_reset_drop();
    int acks_before;
    begin_test("requests in reset are dropped");
    for (int edge_index = 0; edge_index <= 3; edge_index++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      acks_before = acks;
      if (edge_index == 0) begin
        // Request held through the reset itself
        reg_req = 1'b1;
        reg_addr = 12'h000;
        repeat (10) @(negedge core_clk);
        reg_req = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
      end else begin
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (edge_index - 1) @(negedge core_clk);
        reg_req = 1'b1;
        reg_addr = 12'h000;
        @(negedge core_clk);
        reg_req = 1'b0;
      end
      repeat (12) @(negedge core_clk);
      if (edge_index == 3) begin
        check(acks == acks_before + 1, "request at the third edge is taken");
      end else begin
        check(acks == acks_before, $sformatf("request in reset (case %0d) dropped", edge_index));
      end
    end
    reg_read_check(12'h000, 32'h4951_4501);
    end_test();
  endtask

  task automatic test_register_map();
    logic [31:0] capability;
    begin_test("register map");
    capability = {8'd0, 8'd12, 8'd8, 4'(iqe_pkg::MULTIPLIERS), 4'd4};
    reg_read_check(12'h000, 32'h4951_4501);
    reg_read_check(12'h001, capability);
    reg_read_check(12'h002, 32'h0000_140F);
    reg_read_check(12'h003, 32'h0000_0100);
    check(cfg_enable === 4'hF && cfg_hold === 4'h0, "channel configuration after reset");
    check(cfg_period[0] === 4'd4 && cfg_period[3] === 4'd4, "channel period after reset");
    check(solver_enable === 1'b1 && threshold === 32'h100, "solver configuration after reset");

    reg_write_now(12'h002, 32'h0000_0A35);
    reg_read_check(12'h002, 32'h0000_0A35);
    repeat (2) @(negedge core_clk);
    check(cfg_enable === 4'h5 && cfg_hold === 4'h3, "CONTROL reaches the channels");
    check(cfg_period[2] === 4'd10 && solver_enable === 1'b0, "CONTROL n and solver_enable");
    reg_write_now(12'h002, 32'hFFFF_F0FF);
    reg_read_check(12'h002, 32'h0000_12FF);
    reg_write_now(12'h002, 32'h0000_000F);
    reg_read_check(12'h002, 32'h0000_020F);
    reg_write_now(12'h002, 32'h0000_110F);
    reg_read_check(12'h002, 32'h0000_120F);
    reg_write_now(12'h002, 32'h0000_170F);
    reg_read_check(12'h002, 32'h0000_170F);
    reg_write_now(12'h002, 32'h0000_1B0F);
    reg_read_check(12'h002, 32'h0000_1A0F);
    check(period_n === 4'd10, "n above 10 stored as 10");

    reg_write_now(12'h003, 32'hDEAD_BEEF);
    reg_read_check(12'h003, 32'hDEAD_BEEF);
    check(threshold === 32'hDEAD_BEEF, "THRESHOLD output");

    reg_write_now(12'h000, 32'h1234_5678);
    reg_write_now(12'h001, 32'h1234_5678);
    reg_write_now(12'h004, 32'hFFFF_FFFF);
    reg_write_now(12'h7FF, 32'hFFFF_FFFF);
    reg_read_check(12'h000, 32'h4951_4501);
    reg_read_check(12'h001, capability);
    reg_read_check(12'h002, 32'h0000_1A0F);

    foreach (sts_frames[c]) begin
      sts_frames[c] = 16'hF000 + 16'(c);
      sts_grid_span[c] = 16'h0A00 + 16'(c);
      sts_max_cycles[c] = 12'h700 + 12'(c);
      packet_info[c] = {7'(40 + c), 6'h3F, 2'(c), 8'(200 + c)};
    end
    sts_done = 4'b1010;
    taps_valid = 4'b0110;
    solver_busy = 1'b1;
    solver_serving = 2'd2;
    repeat (3) @(negedge core_clk);
    reg_read_check(12'h004, 32'h0000_096A);
    solver_busy = 1'b0;
    @(negedge core_clk);
    reg_read_check(12'h004, 32'h0000_006A);
    for (int c = 0; c < 4; c++) begin
      reg_read_check(12'h010 + 12'(4 * c), 32'hF000 + 32'(c));
      reg_read_check(12'h011 + 12'(4 * c), 32'h0A00 + 32'(c));
      reg_read_check(12'h012 + 12'(4 * c), 32'h700 + 32'(c));
      reg_read_check(12'h013 + 12'(4 * c), {9'd0, 7'(40 + c), 6'd0, 2'(c), 8'(200 + c)});
    end

    foreach (reg_addr_unmapped[i]) begin
      reg_read_check(reg_addr_unmapped[i], 32'd0);
    end
    end_test();
  endtask

  task automatic test_restart();
    int pulses [4];
    begin_test("RESTART pulses");
    pulses = '{0, 0, 0, 0};
    fork
      begin
        repeat (40) begin
          @(negedge core_clk);
          for (int c = 0; c < 4; c++) begin
            if (cfg_restart[c] === 1'b1) begin
              pulses[c]++;
            end
          end
        end
      end
      begin
        reg_write_now(12'h005, 32'hFFFF_FFF5);
        repeat (5) @(negedge core_clk);
        solver_restart = 4'b0010;
        @(negedge core_clk);
        solver_restart = 4'b0000;
      end
    join
    check(pulses[0] == 1 && pulses[2] == 1, "register restart one cycle on channels 0 and 2");
    check(pulses[1] == 1, "solver restart one cycle on channel 1");
    check(pulses[3] == 0, "no restart on channel 3");
    reg_read_check(12'h005, 32'd0);
    end_test();
  endtask

  task automatic test_snapshot();
    logic [31:0] rdata;
    int latency;
    int gen;
    int solver_gen;
    begin_test("statistics snapshot");
    reg_access(1'b0, 12'h800 + 12'(512 * 2) + 12'(4 * 17), '0, rdata, latency);
    gen = int'(rdata[15:0]);
    check(rdata === stat_word(2, 17, gen, 0), "item 0 of channel 2 pair 17");
    reg_read_check(12'h006, {20'd0, stat_cnt(2, 17, gen)});
    solver_stat(2, 17, solver_gen);
    check(solver_gen > gen, "the channel moved on");
    reg_read_check(12'h800 + 12'(512 * 2) + 12'(4 * 17) + 12'd1, stat_word(2, 17, gen, 1));
    reg_read_check(12'h800 + 12'(512 * 2) + 12'(4 * 17) + 12'd3, stat_word(2, 17, gen, 3));
    reg_read_check(12'h800 + 12'(512 * 2) + 12'(4 * 17) + 12'd2, stat_word(2, 17, gen, 2));
    check(served_pairs[2].size() == 2, "items 1 to 3 from the snapshot");

    reg_access(1'b0, 12'h800 + 12'(512 * 2) + 12'(4 * 18) + 12'd2, '0, rdata, latency);
    check(rdata === stat_word(2, 18, int'(generation[2]) - 1, 2), "other pair read first");
    check(served_pairs[2].size() == 3, "other pair fetched");
    reg_read_check(12'h006, {20'd0, stat_cnt(2, 18, int'(generation[2]) - 1)});
    reg_access(1'b0, 12'h800 + 12'(512 * 2) + 12'(4 * 18), '0, rdata, latency);
    check(served_pairs[2].size() == 4, "item 0 always fetches");
    reg_access(1'b0, 12'h800 + 12'(512 * 1) + 12'(4 * 18) + 12'd1, '0, rdata, latency);
    check(rdata === stat_word(1, 18, int'(generation[1]) - 1, 1), "other channel read first");
    reg_access(1'b0, 12'hFFF, '0, rdata, latency);
    check(rdata === stat_word(3, 127, int'(generation[3]) - 1, 3), "last statistics address");
    end_test();
  endtask

  task automatic test_arbitration();
    logic [31:0] rdata;
    int latency;
    int gen;
    int acks_before;
    begin_test("statistics arbitration");
    served_pairs[1].delete();
    reply_delay[1] = 40;
    acks_before = acks;
    fork
      begin
        solver_stat(1, 100, gen);
        solver_stat(1, 101, gen);
      end
      begin
        repeat (6) @(negedge core_clk);
        reg_access(1'b0, 12'h800 + 12'(512 * 1) + 12'(4 * 5), '0, rdata, latency);
        check(rdata[31:16] === stat_word(1, 5, 0, 0) >> 16, "read-back data of pair 5");
      end
      begin
        // An extra request while the read-back waits is ignored
        repeat (12) @(negedge core_clk);
        reg_req = 1'b1;
        reg_addr = 12'h000;
        @(negedge core_clk);
        reg_req = 1'b0;
        reg_addr = 'x;
      end
    join
    check(served_pairs[1].size() == 3, "three requests served on channel 1");
    check(served_pairs[1].size() == 3 && served_pairs[1][0] == 100 && served_pairs[1][1] == 5
          && served_pairs[1][2] == 101, "read-back goes ahead of the solver's next request");
    check(acks == acks_before + 1, "the extra request was ignored");
    reply_delay[1] = 3;

    // Two channels at once
    served_pairs[0].delete();
    served_pairs[3].delete();
    fork
      solver_stat(3, 7, gen);
      begin
        reg_access(1'b0, 12'h800 + 12'(4 * 9) + 12'd3, '0, rdata, latency);
        check(rdata === stat_word(0, 9, int'(generation[0]) - 1, 3), "read-back on channel 0");
      end
    join
    check(served_pairs[0].size() == 1 && served_pairs[3].size() == 1, "channels 0 and 3 served side by side");

    end_test();
  endtask

  task automatic test_arbitration_race();
    logic [31:0] rdata;
    int latency;
    int gen;
    begin_test("read-back and solver arrive together");
    served_pairs[2].delete();
    fork
      begin
        reg_access(1'b0, 12'h800 + 12'(512 * 2) + 12'(4 * 33), '0, rdata, latency);
        check(rdata === stat_word(2, 33, int'(rdata[15:0]), 0), "simultaneous read-back data");
      end
      begin
        // Land the solver's request at the edge where the read-back reaches stat_reader
        repeat (2) @(negedge core_clk);
        solver_stat(2, 44, gen);
      end
    join
    check(served_pairs[2].size() == 2 && served_pairs[2][0] == 33 && served_pairs[2][1] == 44,
          "read-back first when both arrive together");
    end_test();
  endtask

  task automatic test_windows();
    logic [47:0] rdata48;
    logic [31:0] rdata;
    logic [23:0] taps_re [12];
    logic [23:0] taps_im [12];
    logic [15:0] link_re [12];
    logic [15:0] link_im [12];
    int latency;
    bit stop_solver;
    int solver_reads;
    begin_test("estimate and tap windows");
    taps_re = '{24'h7FFFFF, 24'h800000, 24'h000080, 24'hFFFF80, 24'hFFFF7F, 24'h7FFF7F,
                24'h7FFF80, 24'h123456, 24'hEDCBAA, 24'h00007F, 24'hFFFFFF, 24'h000000};
    link_re = '{16'h7FFF, 16'h8000, 16'h0001, 16'h0000, 16'hFFFF, 16'h7FFF,
                16'h7FFF, 16'h1234, 16'hEDCC, 16'h0000, 16'h0000, 16'h0000};
    for (int i = 0; i < 12; i++) begin
      taps_im[i] = taps_re[11 - i];
      link_im[i] = link_re[11 - i];
    end

    // Fill the memories through the solver port
    for (int i = 0; i < 12; i++) begin
      solver_tap_access(1'b1, 8'(24 + i), {taps_re[i], taps_im[i]}, rdata48);
      solver_tap_access(1'b1, 8'(i), {24'h800000, 24'h7FFFFF}, rdata48);
    end
    solver_est_access(1'b1, 8'(64 * 1 + 5), {12'h123, 12'h456, 12'h789, 12'hABC}, rdata48);
    solver_est_access(1'b1, 8'(64 * 3 + 63), {12'h800, 12'h800, 12'h7FF, 12'h801}, rdata48);
    solver_est_access(1'b1, 8'd7, 48'h0123_4567_89AB, rdata48);
    solver_est_access(1'b0, 8'd7, '0, rdata48);
    check(rdata48 === 48'h0123_4567_89AB, "solver reads back est_mem");

    // Register reads while the solver keeps reading est_mem
    stop_solver = 1'b0;
    solver_reads = 0;
    taps_valid = 4'b0100;
    fork
      begin
        while (!stop_solver) begin
          solver_est_access(1'b0, 8'd7, '0, rdata48);
          check(rdata48 === 48'h0123_4567_89AB, "solver read beside register reads");
          solver_reads++;
        end
      end
      begin
        reg_access(1'b0, 12'h400 + 12'(128 * 1) + 12'd10, '0, rdata, latency);
        check(rdata === 32'h0456_0123, "EST(1, 10)");
        check(latency <= 4, "estimate read in fixed time");
        reg_read_check(12'h400 + 12'(128 * 1) + 12'd11, 32'h0ABC_0789);
        reg_read_check(12'h400 + 12'(128 * 3) + 12'd126, 32'h0800_0800);
        reg_read_check(12'h400 + 12'(128 * 3) + 12'd127, 32'h0801_07FF);
        for (int i = 0; i < 16; i++) begin
          reg_access(1'b0, 12'h200 + 12'(16 * 2) + 12'(i), '0, rdata, latency);
          if (i < 12) begin
            check(rdata === {link_re[i], link_im[i]},
                  $sformatf("TAP(2, %0d) gave 0x%08x, expected 0x%04x%04x", i, rdata, link_re[i], link_im[i]));
          end else begin
            check(rdata === 32'd0, $sformatf("TAP(2, %0d) reads 0", i));
          end
        end
        reg_read_check(12'h200 + 12'd3, 32'd0);
        stop_solver = 1'b1;
      end
    join
    check(solver_reads > 5, "the solver kept its access");
    taps_valid = 4'b0101;
    @(negedge core_clk);
    reg_read_check(12'h200 + 12'd3, 32'h8000_7FFF);
    end_test();
  endtask

  task automatic test_tap_link();
    int moved_before;
    bit ok;
    int first_move;
    int last_move;
    begin_test("tap link");
    sent_words.delete();
    moved_words.delete();

    // tap_valid does not wait for tap_ready
    tap_ready = 1'b0;
    send_word(1'b1, 1'b0, 32'h0000_0102);
    repeat (2) @(negedge core_clk);
    check(tap_valid === 1'b1, "tap_valid rises with tap_ready low");
    for (int i = 0; i < 12; i++) begin
      send_word(1'b0, i == 11, 32'h0000_1000 + 32'(i));
      if (i == 0) begin
        check(word_ready === 1'b0, "skid word held back");
        repeat (30) @(negedge core_clk);
        tap_ready = 1'b1;
      end
    end
    repeat (5) @(negedge core_clk);

    // Random stalls on both sides
    fork
      begin
        for (int packet = 0; packet < 4; packet++) begin
          send_packet(packet, 10 + packet, 3);
        end
      end
      begin
        repeat (400) begin
          @(negedge core_clk);
          tap_ready = ($urandom_range(9) < 3);
          if ($urandom_range(19) == 0) begin
            tap_ready = 1'b0;
            repeat (20) @(negedge core_clk);
          end
        end
        tap_ready = 1'b1;
      end
    join
    repeat (5) @(negedge core_clk);
    check(moved_words.size() == sent_words.size(), $sformatf("%0d words sent, %0d moved",
          sent_words.size(), moved_words.size()));
    ok = 1'b1;
    foreach (sent_words[i]) begin
      if (i < moved_words.size() && moved_words[i] !== sent_words[i]) begin
        ok = 1'b0;
      end
    end
    check(ok, "words arrive in order with their flags");

    // Full rate with tap_ready high
    moved_before = moved_words.size();
    tap_ready = 1'b1;
    first_move = -1;
    last_move = -1;
    fork
      send_packet(3, 99, 0);
      begin
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(negedge core_clk);
          #0.3;
          if (moved_words.size() == moved_before + 1 && first_move < 0) begin
            first_move = cycle;
          end
          if (moved_words.size() == moved_before + 13 && last_move < 0) begin
            last_move = cycle;
          end
        end
      end
    join
    check(last_move - first_move == 12, $sformatf("13 words in 13 cycles (%0d to %0d)", first_move, last_move));

    // Core reset drops tap_valid at once
    tap_ready = 1'b0;
    send_word(1'b1, 1'b0, 32'h0000_0003);
    repeat (2) @(negedge core_clk);
    check(tap_valid === 1'b1, "word waiting before reset");
    #1;
    core_rst_n = 1'b0;
    #0.5;
    check(tap_valid === 1'b0, "tap_valid falls with the reset");
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    check(tap_valid === 1'b0, "tap_valid low after reset");
    tap_ready = 1'b1;
    end_test();
  endtask

  initial begin
    foreach (sts_frames[c]) begin
      sts_frames[c] = '0;
      sts_grid_span[c] = '0;
      sts_max_cycles[c] = '0;
      packet_info[c] = '0;
    end
    core_reset();
    repeat (4) @(negedge core_clk);
    test_reset_drop();
    test_register_map();
    test_restart();
    test_snapshot();
    test_arbitration();
    test_arbitration_race();
    test_windows();
    test_tap_link();
    repeat (10) @(negedge core_clk);
    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || checks == 0) begin
      $fatal(1, "top-level unit tests failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "timeout");
  end

endmodule
