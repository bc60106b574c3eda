// Solver unit testbench
`timescale 1ns / 1ps

module tb_solver;

  // Record layout written by solver_ref.py
  localparam int RECORD       = 1024;
  localparam int MAX_SERVICES = 64;
  localparam int PAIRS_AT     = 16;
  localparam int EST_AT       = 656;
  localparam int WEIGHTS_AT   = 720;
  localparam int R_AT         = 848;
  localparam int G_AT         = 860;
  localparam int TAPS_AT      = 872;
  localparam int PACKET_AT    = 884;
  localparam int CYCLE_LIMIT  = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        solver_enable = 1'b1;
  logic [3:0]  period_n = 4'd4;
  logic [31:0] threshold = 32'd256;
  logic [3:0]  sts_done = '0;
  logic [3:0]  restart;
  logic        busy;
  logic [1:0]  serving;
  logic [3:0]  taps_valid;
  logic [22:0] packet_info [4];
  logic        stat_req;
  logic [1:0]  stat_channel;
  logic [6:0]  stat_pair;
  logic        stat_valid = 1'b0;
  logic [31:0] stat_pk = '0;
  logic [31:0] stat_pm = '0;
  logic [31:0] stat_cr = '0;
  logic [31:0] stat_ci = '0;
  logic [11:0] stat_count = '0;
  logic        est_req;
  logic        est_write;
  logic [7:0]  est_addr;
  logic [47:0] est_wdata;
  logic        est_gnt;
  logic [47:0] est_rdata;
  logic        tap_req;
  logic        tap_write;
  logic [7:0]  tap_addr;
  logic [47:0] tap_wdata;
  logic        tap_gnt;
  logic [47:0] tap_rdata;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic        word_ready = 1'b0;

  logic [63:0] vectors [1 + MAX_SERVICES * RECORD];
  int          services;
  int          checks = 0;
  int          failures = 0;
  int          current = -1;
  int          cycle_count = 0;
  int          longest = 0;

  always #3.636 clk = ~clk;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .solver_enable (solver_enable),
    .period_n      (period_n),
    .threshold     (threshold),
    .sts_done      (sts_done),
    .restart       (restart),
    .busy          (busy),
    .serving       (serving),
    .taps_valid    (taps_valid),
    .packet_info   (packet_info),
    .stat_req      (stat_req),
    .stat_channel  (stat_channel),
    .stat_pair     (stat_pair),
    .stat_valid    (stat_valid),
    .stat_pk       (stat_pk),
    .stat_pm       (stat_pm),
    .stat_cr       (stat_cr),
    .stat_ci       (stat_ci),
    .stat_count    (stat_count),
    .est_req       (est_req),
    .est_write     (est_write),
    .est_addr      (est_addr),
    .est_wdata     (est_wdata),
    .est_gnt       (est_gnt),
    .est_rdata     (est_rdata),
    .tap_req       (tap_req),
    .tap_write     (tap_write),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_gnt       (tap_gnt),
    .tap_rdata     (tap_rdata),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_data     (word_data),
    .word_ready    (word_ready)
  );

  // Memories, with register reads that take the port from the solver now and then
  logic       est_steal = 1'b0;
  logic       tap_steal = 1'b0;
  logic [7:0] steal_addr = '0;

  always @(posedge clk) begin
    est_steal  <= ($urandom % 7) == 0;
    tap_steal  <= ($urandom % 7) == 0;
    steal_addr <= 8'($urandom);
    word_ready <= ($urandom % 4) != 0;
  end

  assign est_gnt = est_req & ~est_steal;
  assign tap_gnt = tap_req & ~tap_steal;

  tb_memory u_est_mem (
    .clk        (clk),
    .enable     (est_req | est_steal),
    .write      (est_write & ~est_steal),
    .addr       (est_steal ? steal_addr : est_addr),
    .write_data (est_wdata),
    .read_data  (est_rdata)
  );

  tb_memory u_tap_mem (
    .clk        (clk),
    .enable     (tap_req | tap_steal),
    .write      (tap_write & ~tap_steal),
    .addr       (tap_steal ? steal_addr : tap_addr),
    .write_data (tap_wdata),
    .read_data  (tap_rdata)
  );

  function automatic logic [63:0] field(int record, int index);
    return vectors[1 + record * RECORD + index];
  endfunction

  task automatic expect_equal(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      if (failures <= 40) begin
        $display("  FAIL %s: got %h, expected %h", what, got, want);
      end
    end
  endtask

  // Answer statistics requests one at a time, after 3 to 24 cycles
  int   reply_wait = -1;
  logic [6:0] reply_pair = '0;
  int   next_pair = 0;

  always @(posedge clk) begin
    stat_valid <= 1'b0;
    if (stat_req) begin
      expect_equal("one statistics request at a time", 64'(reply_wait < 0), 64'd1);
      expect_equal("statistics channel", 64'(stat_channel), field(current, 0));
      expect_equal("statistics pair order", 64'(stat_pair), 64'(next_pair));
      next_pair  <= next_pair + 1;
      reply_pair <= stat_pair;
      reply_wait <= 3 + ($urandom % 22);
    end else if (reply_wait > 0) begin
      reply_wait <= reply_wait - 1;
    end else if (reply_wait == 0) begin
      reply_wait <= -1;
      stat_valid <= 1'b1;
      stat_pk    <= 32'(field(current, PAIRS_AT + 5 * reply_pair));
      stat_pm    <= 32'(field(current, PAIRS_AT + 5 * reply_pair + 1));
      stat_cr    <= 32'(field(current, PAIRS_AT + 5 * reply_pair + 2));
      stat_ci    <= 32'(field(current, PAIRS_AT + 5 * reply_pair + 3));
      stat_count <= 12'(field(current, PAIRS_AT + 5 * reply_pair + 4));
    end
  end

  // Collect the packet and check that a word holds until it is taken
  logic [31:0] packet [13];
  int          words_taken = 0;
  logic        packet_done = 1'b0;
  logic        held_valid = 1'b0;
  logic [33:0] held_word = '0;

  always @(posedge clk) begin
    packet_done <= 1'b0;
    if (held_valid) begin
      expect_equal("packet word held until taken", {30'd0, word_valid, word_first, word_last, word_data},
                   {30'd0, 1'b1, held_word});
    end
    held_valid <= word_valid & ~word_ready;
    held_word  <= {word_first, word_last, word_data};
    if (word_valid && word_ready) begin
      expect_equal("first flag", 64'(word_first), 64'(words_taken == 0));
      expect_equal("last flag", 64'(word_last), 64'(words_taken == 12));
      if (words_taken < 13) begin
        packet[words_taken] <= word_data;
      end
      if (word_last) begin
        words_taken <= 0;
        packet_done <= 1'b1;
      end else begin
        words_taken <= words_taken + 1;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_inputs(int record);
    period_n  = 4'(field(record, 1));
    threshold = 32'(field(record, 2));
  endtask

  // Follow the solver through one record and check everything it leaves behind
  task automatic serve(int record, int group_next, bit disable_during);
    int c;
    int start;
    int restarts;
    c         = int'(field(record, 0));
    current   = record;
    next_pair = 0;
    @(posedge clk iff busy);
    start = cycle_count;
    expect_equal("channel served in queue order", 64'(serving), 64'(c));
    if (group_next >= 0) begin
      @(negedge clk);
      set_inputs(group_next);
    end

    // Restart once, after the last pair has been read
    restarts = 0;
    while (!packet_done) begin
      @(posedge clk);
      if (restart != 4'd0) begin
        restarts++;
        expect_equal("restart channel", 64'(restart), 64'(4'd1 << c));
        expect_equal("restart after pair 127", 64'(next_pair), 64'd128);
        @(negedge clk);
        sts_done[c] = 1'b0;
        if (disable_during) begin
          solver_enable = 1'b0;
        end
      end
    end
    expect_equal("one restart pulse", 64'(restarts), 64'd1);

    // A solver disabled during a service finishes it, then waits
    if (disable_during) begin
      wait_cycles(60);
      expect_equal("no service while disabled", 64'(busy), 64'd0);
      @(negedge clk);
      solver_enable = 1'b1;
    end
    if (cycle_count - start > longest) begin
      longest = cycle_count - start;
    end
    $display("  %0d cycles: channel %0d, status %0d, %0d occupied", cycle_count - start, c,
             field(record, 3), field(record, 4));

    // Packet, TAP_SEQ and taps-valid
    for (int i = 0; i < 13; i++) begin
      expect_equal($sformatf("packet word %0d", i), 64'(packet[i]), field(record, PACKET_AT + i));
    end
    expect_equal("packet info", 64'(packet_info[c]),
                 64'({7'(field(record, 4)), 6'd0, 2'(field(record, 3)), 8'(field(record, 5))}));
    expect_equal("taps valid", 64'(taps_valid[c]), field(record, 6));

    // Memory contents
    for (int w = 0; w < 64; w++) begin
      expect_equal($sformatf("est_mem word %0d", 64 * c + w), 64'(u_est_mem.words[64 * c + w]),
                   field(record, EST_AT + w));
    end
    for (int p = 0; p < 128; p++) begin
      expect_equal($sformatf("weights of pair %0d", p), 64'(u_tap_mem.words[64 + p]),
                   field(record, WEIGHTS_AT + p));
    end
    if (field(record, 7) != 0) begin
      for (int i = 0; i < 12; i++) begin
        expect_equal($sformatf("r(%0d)", i), 64'(u_tap_mem.words[192 + i]), field(record, R_AT + i));
        expect_equal($sformatf("g(%0d)", i), 64'(u_tap_mem.words[204 + i]), field(record, G_AT + i));
      end
    end
    if (field(record, 6) != 0) begin
      for (int i = 0; i < 12; i++) begin
        expect_equal($sformatf("tap %0d", i), 64'(u_tap_mem.words[12 * c + i]), field(record, TAPS_AT + i));
      end
    end
  endtask

  initial begin
    string path;
    int    record;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    services = int'(vectors[0]);
    $display("solver bench: %0d services from %s", services, path);
    if (services <= 0 || services > MAX_SERVICES) begin
      $fatal(1, "bad service count %0d", services);
    end

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    record = 0;
    while (record < services) begin
      int group;
      int last;
      group = int'(field(record, 8));
      last  = record;
      while (last + 1 < services && int'(field(last + 1, 8)) == group) begin
        last++;
      end
      $display("group of %0d: %0d service(s)", record, last - record + 1);

      // A period that ends while the solver is disabled is not queued
      if (field(record, 9) != 0) begin
        int c;
        c = int'(field(record, 0));
        @(negedge clk);
        solver_enable = 1'b0;
        wait_cycles(3);
        @(negedge clk);
        sts_done[c] = 1'b1;
        wait_cycles(40);
        @(negedge clk);
        sts_done[c] = 1'b0;
        solver_enable = 1'b1;
        wait_cycles(40);
        expect_equal("no service for a rise while disabled", 64'(busy), 64'd0);
      end

      // Raise every period end of the group at one edge
      @(negedge clk);
      set_inputs(record);
      for (int r = record; r <= last; r++) begin
        sts_done[int'(field(r, 0))] = 1'b1;
      end

      for (int r = record; r <= last; r++) begin
        serve(r, (r < last) ? r + 1 : -1, r == record && last > record);
      end
      wait_cycles(20);
      record = last + 1;
    end

    $display("longest service %0d cycles, limit %0d", longest, CYCLE_LIMIT);
    expect_equal("longest service within the cycle limit", 64'(longest <= CYCLE_LIMIT), 64'd1);
    $display("%0d checks, %0d failed", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #(7.272 * 4000000);
    $display("FAIL timeout at cycle %0d", cycle_count);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
