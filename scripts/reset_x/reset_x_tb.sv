// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime SAMPLE_PERIOD = 32.552;
  localparam int RESET_SAMPLE_PERIODS = 4;
  localparam int CHANNELS = 4;
  localparam int MAX_ERRORS = 20;
  localparam int REGISTER_TIMEOUT = 2000;
  localparam realtime WATCHDOG = 3_000_000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RESTART = 12'h005;
  localparam logic [11:0] ADDR_SNAP_COUNT = 12'h006;

  // n = 2, every channel and the solver enabled: a period of 4 frames
  localparam logic [31:0] CONTROL_SHORT = 32'h0000_120F;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        sample_rst_n = 1'b1;
  logic [63:0] rx_i = '0;
  logic [63:0] rx_q = '0;
  logic [3:0]  rx_valid = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        tap_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [71:0] scan_in = '0;

  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         tap_valid;
  wire         tap_first;
  wire         tap_last;
  wire  [31:0] tap_data;
  wire  [71:0] scan_out;

  sorgue_iqe dut (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .rx_valid     (rx_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .tap_data     (tap_data),
    .tap_ready    (tap_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks, the sample clock at an offset so that the edges do not line up
  // Take the grade's core period from +core_period_ns, 7.2727 ns unless given
  realtime core_period = 7.2727;
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    $display("reset-x: core clock period %0.4f ns", core_period);
  end
  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #(SAMPLE_PERIOD / 3);
    forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  end

  logic [11:0] reg_addr_taken = '0;
  int errors = 0;
  int checked_edges = 0;
  int checked_acks = 0;
  int checked_words = 0;
  bit monitoring = 1'b0;
  bit samples_on = 1'b0;
  string skip_reset = "";

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("[%0t] ERROR %s", $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("[%0t] ERROR stopping after %0d errors", $realtime, MAX_ERRORS);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("reset-x: %0d core edges, %0d acknowledges and %0d tap words checked, %0d errors",
             checked_edges, checked_acks, checked_words, errors);
    if (errors == 0 && checked_acks > 0 && checked_words > 0) begin
      $display("RESET-X PASS");
    end else begin
      if (errors == 0) $display("reset-x: no acknowledge or tap word was seen");
      $display("RESET-X FAIL");
      $error("reset-x failed");
    end
    $finish;
  endtask

  // Sample each control output in the middle of the core cycle
  always @(negedge core_clk) begin
    if (monitoring) begin
      checked_edges++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(tap_valid)) fail($sformatf("tap_valid is %b", tap_valid));
      if ($isunknown(tap_first)) fail($sformatf("tap_first is %b", tap_first));
      if ($isunknown(tap_last)) fail($sformatf("tap_last is %b", tap_last));
      if (reg_ack === 1'b1) begin
        checked_acks++;
        if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h with reg_ack, address %h", reg_rdata, reg_addr_taken));
      end
      if (tap_valid === 1'b1) begin
        checked_words++;
        if ($isunknown(tap_data)) fail($sformatf("tap_data is %h with tap_valid", tap_data));
      end
    end
  end

  // Count packets by channel from their headers
  int packets [CHANNELS];
  initial foreach (packets[channel]) packets[channel] = 0;

  always @(posedge core_clk) begin
    if (monitoring && tap_valid === 1'b1 && tap_ready && tap_first === 1'b1 && !$isunknown(tap_data[1:0])) begin
      packets[tap_data[1:0]]++;
      $display("[%0t] packet header of channel %0d, sequence %0d, status %0d, %0d occupied pairs", $realtime,
               tap_data[1:0], tap_data[15:8], tap_data[17:16], tap_data[30:24]);
    end
  end

  // Drive a seeded random sample of 12 bits on every channel at each sample cycle
  always @(negedge sample_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rx_i[16 * channel +: 16] <= 16'($signed(12'($urandom)));
      rx_q[16 * channel +: 16] <= 16'($signed(12'($urandom)));
    end
    rx_valid <= samples_on ? 4'hF : 4'h0;
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_addr_taken = address;
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < REGISTER_TIMEOUT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles == REGISTER_TIMEOUT) fail($sformatf("no acknowledge for address %h", address));
  endtask

  task automatic read_register(input logic [11:0] address);
    register_access(1'b0, address, '0);
  endtask

  task automatic read_all_registers(string when);
    $display("[%0t] reading the registers %s", $realtime, when);
    read_register(ADDR_ID);
    read_register(ADDR_CAPABILITY);
    read_register(ADDR_CONTROL);
    read_register(ADDR_THRESHOLD);
    read_register(ADDR_STATUS);
    read_register(ADDR_RESTART);
    read_register(ADDR_SNAP_COUNT);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int offset = 0; offset < 4; offset++) read_register(12'h010 + 12'(4 * channel + offset));
      for (int tap = 0; tap < 16; tap++) read_register(12'h200 + 12'(16 * channel + tap));
    end
  endtask

  // Reset, traffic and packets
  initial begin
    bit skip_core;
    bit skip_sample;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("skip_reset=%s", skip_reset));
    skip_core = (skip_reset == "core");
    skip_sample = (skip_reset == "sample");
    if (skip_reset != "" && !skip_core && !skip_sample) begin
      $display("reset-x: unknown +skip_reset=%s", skip_reset);
      fail("bad plusarg");
      finish_run();
    end

    // Hold both resets high for four sample cycles, then assert them together for the minimum length
    #(RESET_SAMPLE_PERIODS * SAMPLE_PERIOD);
    $display("[%0t] asserting %s for %0d sample periods", $realtime,
             skip_core ? "sample_rst_n alone" : skip_sample ? "core_rst_n alone" : "both resets",
             RESET_SAMPLE_PERIODS);
    if (!skip_core) core_rst_n = 1'b0;
    if (!skip_sample) sample_rst_n = 1'b0;
    fork
      begin
        @(negedge core_clk);
        monitoring = 1'b1;
      end
    join_none
    #(RESET_SAMPLE_PERIODS * SAMPLE_PERIOD);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    $display("[%0t] released both resets", $realtime);

    // Let the synchronizers release the logic, then start the samples
    repeat (3) @(posedge core_clk);
    read_all_registers("after the release");
    repeat (8) @(negedge sample_clk);
    samples_on = 1'b1;

    // Shorten the period, so that every channel sends a packet soon
    register_access(1'b1, ADDR_CONTROL, CONTROL_SHORT);
    $display("[%0t] samples on every channel, n = 2", $realtime);

    wait (packets[0] > 0 && packets[1] > 0 && packets[2] > 0 && packets[3] > 0);
    repeat (20) @(posedge core_clk);
    read_all_registers("after a packet of every channel");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int pair = 0; pair < 4; pair++) read_register(12'h400 + 12'(128 * channel + pair));
      for (int item = 0; item < 4; item++) read_register(12'h800 + 12'(512 * channel + item));
    end
    finish_run();
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog: not every channel sent a packet");
    finish_run();
  end

endmodule
