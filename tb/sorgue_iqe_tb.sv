// Sorgue-IQE top-level testbench
`timescale 1ps / 1ps

module sorgue_iqe_tb;

  import iqe_tb_pkg::*;

  // Clocks
  localparam longint SAMPLE_HALF_PS = 16276;
  localparam longint SAMPLE_PERIOD_PS = 2 * SAMPLE_HALF_PS;
  localparam longint SAMPLE_START_PS = 1100;

  real    core_period_ns = 7.2727;
  longint core_half_ps = 3636;
  longint core_period_ps = 7272;

  logic   core_clk = 1'b0;
  logic   sample_clk = 1'b0;
  longint sample_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_half_ps = longint'(core_period_ns * 500.0);
    core_period_ps = 2 * core_half_ps;
    forever begin
      #(core_half_ps);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(SAMPLE_START_PS);
    forever begin
      sample_clk = 1'b1;
      #(SAMPLE_HALF_PS);
      sample_clk = 1'b0;
      #(SAMPLE_HALF_PS);
    end
  end

  always @(posedge sample_clk) sample_edges <= sample_edges + 1;

  // Design under test
  logic        sample_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [63:0] rx_i = '0;
  logic [63:0] rx_q = '0;
  logic [3:0]  rx_valid = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [31:0] tap_data;
  logic        tap_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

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

  // Reporting
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    checks = 0;
  int    unchecked = 0;
  real   watchdog_us = 20000.0;

  function automatic void note(string text);
    $display("[%10.3f us] %s", $realtime / 1.0e6, text);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 40) $display("[%10.3f us] ERROR: %s", $realtime / 1.0e6, text);
    if (errors == 40) $display("further errors are counted but not printed");
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) error(text);
  endfunction

  function automatic void check_value(logic [31:0] seen, logic [31:0] expected, string what);
    checks++;
    if (seen !== expected) error($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endfunction

  task automatic finish_run();
    note($sformatf("test %s: %0d checks, %0d errors, %0d values left unchecked",
                   test_name, checks, errors, unchecked));
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(string text);
    error(text);
    finish_run();
  endtask

  // Watchdog for every run
  initial begin
    forever begin
      #1000000;
      if ($realtime / 1.0e6 > watchdog_us) begin
        error($sformatf("watchdog: run still going at %0.0f us", watchdog_us));
        finish_run();
      end
    end
  end

  // Pseudo-random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;
  int unsigned junk_state = 32'h9E37_79B9;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int unsigned junk_word();
    junk_state = xorshift(junk_state);
    return junk_state;
  endfunction

  // Time
  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  function automatic longint next_core_negedge_ps(longint time_ps);
    return ((time_ps + core_period_ps - 1) / core_period_ps) * core_period_ps;
  endfunction

  function automatic longint sample_edge_ps(longint edge_index);
    return SAMPLE_START_PS + edge_index * SAMPLE_PERIOD_PS;
  endfunction

  // Core rising edges strictly earlier than a time
  function automatic longint core_posedges_before(longint time_ps);
    if (time_ps <= core_half_ps) return 0;
    return (time_ps - core_half_ps - 1) / core_period_ps + 1;
  endfunction

  // Case files
  string       case_name = "";
  int          case_n = 2;
  logic [31:0] case_threshold = 32'd256;
  logic [32:0] file_words [512];
  logic [31:0] frame_data [CHANNELS][FRAME_SAMPLES];
  logic [31:0] product_data [CHANNELS][4 * PAIRS];
  logic [31:0] est_data [CHANNELS][PAIRS];
  logic [31:0] packet_data [CHANNELS][PACKET_WORDS];
  logic [31:0] tapreg_data [CHANNELS][TAPS];
  int          model_status [CHANNELS];
  int          model_occupied [CHANNELS];

  // Sample drivers
  typedef enum int {DRIVE_OFF, DRIVE_FULL, DRIVE_QUARTER, DRIVE_RANDOM, DRIVE_SCHEDULED} drive_t;

  drive_t drive_mode [CHANNELS] = '{default: DRIVE_OFF};
  int     valid_percent [CHANNELS] = '{default: 100};
  longint schedule_edge [CHANNELS] = '{default: 0};
  int     schedule_left [CHANNELS] = '{default: 0};
  int     sample_index [CHANNELS] = '{default: 0};
  bit     samples_paused = 1'b1;
  bit     junk_valid = 1'b0;

  // Inputs change at the falling edge, so the rising edge takes them cleanly
  always @(negedge sample_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      bit valid;
      valid = 1'b0;
      if (!samples_paused) begin
        case (drive_mode[c])
          DRIVE_FULL:      valid = 1'b1;
          DRIVE_QUARTER:   valid = (sample_edges % 4) == 0;
          DRIVE_RANDOM:    valid = junk_word() % 100 < valid_percent[c];
          DRIVE_SCHEDULED: valid = sample_edges >= schedule_edge[c] && schedule_left[c] > 0;
          default:         valid = 1'b0;
        endcase
      end
      if (valid) begin
        rx_i[16 * c +: 16] <= frame_data[c][sample_index[c]][31:16];
        rx_q[16 * c +: 16] <= frame_data[c][sample_index[c]][15:0];
        sample_index[c] = (sample_index[c] + 1) % FRAME_SAMPLES;
        if (drive_mode[c] == DRIVE_SCHEDULED) schedule_left[c]--;
      end else begin
        rx_i[16 * c +: 16] <= 16'(junk_word());
        rx_q[16 * c +: 16] <= 16'(junk_word());
      end
      rx_valid[c] <= valid || junk_valid;
    end
  end

  // Ports set by the bench steps. A process of this module copies them to
  // the ports, because Verilator carries a write from a class task through
  // combinational logic (the clock-gate latch) only at the next clock edge.
  logic        drive_core_rst_n = 1'b1;
  logic        drive_sample_rst_n = 1'b1;
  logic        drive_test_mode = 1'b0;
  logic        drive_req = 1'b0;
  logic        drive_write = 1'b0;
  logic [11:0] drive_addr = '0;
  logic [31:0] drive_wdata = '0;
  event        ports_change;

  always @(ports_change) begin
    core_rst_n = drive_core_rst_n;
    sample_rst_n = drive_sample_rst_n;
    test_mode = drive_test_mode;
    reg_req = drive_req;
    reg_write = drive_write;
    reg_addr = drive_addr;
    reg_wdata = drive_wdata;
  end

  function automatic void drive_request(logic request, logic write, logic [11:0] addr, logic [31:0] wdata);
    drive_req = request;
    drive_write = write;
    drive_addr = addr;
    drive_wdata = wdata;
    -> ports_change;
  endfunction

  function automatic void drive_resets(logic core_level, logic sample_level);
    drive_core_rst_n = core_level;
    drive_sample_rst_n = sample_level;
    -> ports_change;
  endfunction

  function automatic void drive_test(logic level);
    drive_test_mode = level;
    -> ports_change;
  endfunction

  // Register port
  typedef enum int {ACCESS_DONE, ACCESS_LOST, ACCESS_TIMEOUT} access_t;

  int reg_taken = 0;
  int reg_answered = 0;
  bit reg_busy = 1'b0;
  bit lost_allowed = 1'b0;
  bit monitors_on = 1'b0;

  // Each acknowledge must answer exactly one taken request
  always @(negedge core_clk) begin
    if (monitors_on) begin
      if (core_rst_n && $isunknown(reg_ack)) error("reg_ack unknown");
      if (reg_ack === 1'b1) begin
        reg_answered++;
        if (!core_rst_n) error("reg_ack high while the core is in reset");
        if (reg_answered > reg_taken) begin
          error($sformatf("reg_ack without an outstanding request (address %03h last driven)", reg_addr));
          reg_answered = reg_taken;
        end
      end
    end
  end

  // Configuration
  logic [3:0] cfg_enable = 4'hF;
  logic [3:0] cfg_hold = 4'h0;
  bit         cfg_solver = 1'b1;

  function automatic logic [31:0] control_value();
    return control_word(cfg_enable, cfg_hold, case_n, cfg_solver);
  endfunction

  // Tap link
  typedef enum int {READY_ALWAYS, READY_RANDOM} ready_t;
  typedef enum int {EXPECT_MODEL, EXPECT_NO_FIT, EXPECT_ANY} expect_t;

  ready_t      ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          ready_stop_word = -1;
  bit          ready_stopped = 1'b0;

  bit          tap_waiting = 1'b0;
  logic [33:0] tap_waiting_word;
  bit          in_packet = 1'b0;
  int          packet_position = 0;
  logic [31:0] packet_buffer [PACKET_WORDS];
  int          packets_cut = 0;

  expect_t     packet_expect [CHANNELS] = '{default: EXPECT_ANY};
  int          expected_sequence [CHANNELS] = '{default: 0};
  int          packets_seen [CHANNELS] = '{default: 0};
  bit          taps_valid [CHANNELS] = '{default: 1'b0};
  logic [31:0] last_header [CHANNELS] = '{default: 32'd0};
  int          packet_order [$];

  function automatic int total_packets();
    return packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3];
  endfunction

  function automatic logic [31:0] expected_word(int channel, int sequence_number, int index);
    bit fit;
    int status;
    int occupied;

    fit = packet_expect[channel] == EXPECT_MODEL && model_status[channel] == 0;
    occupied = packet_expect[channel] == EXPECT_MODEL ? model_occupied[channel] : 0;
    status = fit ? 0 : (taps_valid[channel] ? 1 : 2);
    if (index == 0) return header_word(channel, sequence_number, status, occupied);
    if (status == 2) return 32'd0;
    return packet_data[channel][index];
  endfunction

  function automatic void check_packet();
    int channel;
    int sequence_number;
    int status;
    int occupied;
    int mismatches;

    channel = int'(packet_buffer[0][1:0]);
    sequence_number = int'(packet_buffer[0][15:8]);
    status = int'(packet_buffer[0][17:16]);
    occupied = int'(packet_buffer[0][30:24]);
    packets_seen[channel]++;
    packet_order.push_back(channel);
    note($sformatf("packet from channel %0d: sequence %0d, status %0d, %0d pairs occupied",
                   channel, sequence_number, status, occupied));

    check((packet_buffer[0] & 32'h80FC_00FC) == 0,
          $sformatf("reserved header bits set: %08h", packet_buffer[0]));
    check(sequence_number == expected_sequence[channel],
          $sformatf("channel %0d packet sequence %0d, expected %0d", channel, sequence_number, expected_sequence[channel]));
    expected_sequence[channel] = (expected_sequence[channel] + 1) % 256;

    if (packet_expect[channel] == EXPECT_ANY) begin
      check(status != 3, $sformatf("channel %0d packet status 3", channel));
      if (status == 0) taps_valid[channel] = 1'b1;
    end else begin
      mismatches = 0;
      for (int i = 0; i < PACKET_WORDS; i++) begin
        logic [31:0] expected;
        expected = expected_word(channel, sequence_number, i);
        checks++;
        if (packet_buffer[i] !== expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            error($sformatf("channel %0d packet word %0d: expected %08h, seen %08h",
                            channel, i, expected, packet_buffer[i]));
          end
        end
      end
      if (packet_expect[channel] == EXPECT_MODEL && model_status[channel] == 0) taps_valid[channel] = 1'b1;
    end
    last_header[channel] = packet_buffer[0];
  endfunction

  function automatic void take_word(logic first, logic last, logic [31:0] data);
    if (!in_packet) begin
      if (first !== 1'b1) begin
        error($sformatf("tap word %08h outside a packet without tap_first", data));
        return;
      end
      in_packet = 1'b1;
      packet_position = 0;
    end else if (first === 1'b1) begin
      error($sformatf("tap_first on word %0d of a packet", packet_position));
      packet_position = 0;
    end

    packet_buffer[packet_position] = data;
    if (last === 1'b1 && packet_position != PACKET_WORDS - 1) begin
      error($sformatf("tap_last on word %0d of a packet", packet_position));
      in_packet = 1'b0;
      return;
    end
    if (packet_position == PACKET_WORDS - 1) begin
      check(last === 1'b1, "tap_last missing on word 12 of a packet");
      in_packet = 1'b0;
      packet_position = 0;
      check_packet();
    end else begin
      packet_position++;
    end
  endfunction

  // Drive tap_ready for the coming edge
  always @(negedge core_clk) begin
    bit ready;
    ready = ready_mode == READY_RANDOM ? junk_word() % 100 < ready_percent : 1'b1;
    if (ready_stop_word >= 0 && core_rst_n && tap_valid === 1'b1) begin
      if ((in_packet ? packet_position : 0) == ready_stop_word) begin
        ready = 1'b0;
        ready_stopped = 1'b1;
      end
    end
    tap_ready <= ready;
  end

  // Check the link at each edge and collect the words that move
  always @(posedge core_clk) begin
    if (monitors_on) begin
      if (!core_rst_n) begin
        if (tap_valid !== 1'b0) error("tap_valid high during core reset");
        if (in_packet || tap_waiting) packets_cut++;
        in_packet = 1'b0;
        packet_position = 0;
        tap_waiting = 1'b0;
      end else begin
        if ($isunknown(tap_valid)) error("tap_valid unknown");
        if (tap_waiting) begin
          if (tap_valid !== 1'b1) error("tap_valid fell before its word moved");
          else if ({tap_first, tap_last, tap_data} !== tap_waiting_word) begin
            error($sformatf("tap word changed while waiting: %09h to %09h",
                            tap_waiting_word, {tap_first, tap_last, tap_data}));
          end
        end
        tap_waiting = 1'b0;
        if (tap_valid === 1'b1) begin
          if (tap_ready) begin
            take_word(tap_first, tap_last, tap_data);
          end else begin
            tap_waiting = 1'b1;
            tap_waiting_word = {tap_first, tap_last, tap_data};
          end
        end
      end
    end
  end

  // Resets
  longint reset_asserted_ps = 0;
  longint reset_released_ps = 0;

  // Both resets must be held for 4 sample periods, 18 core cycles
  function automatic longint minimum_reset_ps();
    longint cycles;
    cycles = (4 * SAMPLE_PERIOD_PS + core_period_ps - 1) / core_period_ps;
    if (cycles < 18) cycles = 18;
    return cycles * core_period_ps;
  endfunction

  // Statistics read-back
  logic [31:0] pair_items [4];
  int          last_snap_count = 0;

  // Compare the pair just read with the model. With passes > 0 the sums are
  // those of exactly that many passes since a clear pass, otherwise of the
  // snapshot count alone.
  function automatic void compare_pair(int channel, int pair, int passes);
    longint q;
    longint expected;
    bit     known;

    if (last_snap_count == 0) begin
      error($sformatf("STAT(%0d,%0d): count 0 after frames were accumulated", channel, pair));
      return;
    end
    if (passes > 0) begin
      check(last_snap_count == count_after(passes, case_n),
            $sformatf("STAT(%0d,%0d): count %0d after %0d passes, %0d expected",
                      channel, pair, last_snap_count, passes, count_after(passes, case_n)));
    end

    for (int item = 0; item < 4; item++) begin
      q = longint'(signed'(product_data[channel][4 * pair + item]));
      if (passes > 0) begin
        expected = sum_after(q, passes, case_n);
        known = 1'b1;
      end else begin
        known = sum_for_count(q, last_snap_count, case_n, expected);
      end
      if (known) begin
        check_value(pair_items[item], 32'(expected),
                    $sformatf("STAT(%0d,%0d,%0d) at count %0d", channel, pair, item, last_snap_count));
      end else begin
        unchecked++;
      end
    end
  endfunction

  // Throughput read-back after traffic has stopped
  int  throughput_cycles = 0;
  real throughput_interval = 0.0;

  // Random register traffic for a random start state
  bit random_traffic_stop = 1'b0;
  bit random_traffic_running = 1'b0;

  // Reset sweep points. A point is a sample cycle of the capture (A) or a
  // core cycle after the last sample, through acknowledge, read and re-arm (B).
  localparam int SWEEP_CORE_POINTS = 330;

  bit sweep_a_covered [FRAME_SAMPLES];
  bit sweep_b_covered [SWEEP_CORE_POINTS];
  int sweep_b_result [SWEEP_CORE_POINTS];

  // Points that a reset at reset_ps hits when a frame starts at start_edge
  function automatic void sweep_point(longint reset_ps, longint start_edge, output int a_point, output int b_point);
    longint offset;
    longint last_ps;
    a_point = -1;
    b_point = -1;
    offset = reset_ps - sample_edge_ps(start_edge);
    if (offset <= 0 || offset % SAMPLE_PERIOD_PS == 0) return;
    if (offset / SAMPLE_PERIOD_PS < FRAME_SAMPLES) a_point = int'(offset / SAMPLE_PERIOD_PS);
    last_ps = sample_edge_ps(start_edge + FRAME_SAMPLES - 1);
    if (reset_ps > last_ps) begin
      longint edges;
      edges = core_posedges_before(reset_ps) - core_posedges_before(last_ps + 1);
      if (edges < SWEEP_CORE_POINTS) b_point = int'(edges);
    end
  endfunction

  function automatic bit sweep_open(int a_point, int b_point);
    return (a_point >= 0 && !sweep_a_covered[a_point]) || (b_point >= 0 && !sweep_b_covered[b_point]);
  endfunction

  function automatic int sweep_remaining();
    int remaining = 0;
    foreach (sweep_a_covered[i]) if (!sweep_a_covered[i]) remaining++;
    foreach (sweep_b_covered[i]) if (!sweep_b_covered[i]) remaining++;
    return remaining;
  endfunction

  // Bench steps and runs
  class bench_steps;

    task wait_cycles(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task wait_us(real time_us);
      #(time_us * 1.0e6);
      @(negedge core_clk);
    endtask

    task wait_until_negedge_ps(longint time_ps);
      while (now_ps() < time_ps) @(negedge core_clk);
    endtask

    task read_hex(string name, int expected);
      string path;
      int    handle;
      int    words;

      path = {"tests/cases/", case_name, "/", name};
      handle = $fopen(path, "r");
      if (handle == 0) fatal($sformatf("cannot open %s (run from the project root)", path));
      $fclose(handle);

      foreach (file_words[i]) file_words[i] = {1'b1, 32'd0};
      $readmemh(path, file_words);
      words = 0;
      while (words < 512 && file_words[words][32] === 1'b0) words++;
      if (words != expected) fatal($sformatf("%s holds %0d words, %0d expected", path, words, expected));
    endtask

    task load_case(string name);
      case_name = name;
      read_hex("params.hex", 2);
      case_n = int'(file_words[0][31:0]);
      case_threshold = file_words[1][31:0];

      for (int c = 0; c < CHANNELS; c++) begin
        read_hex($sformatf("frame_c%0d.hex", c), FRAME_SAMPLES);
        for (int i = 0; i < FRAME_SAMPLES; i++) frame_data[c][i] = file_words[i][31:0];
        read_hex($sformatf("products_c%0d.hex", c), 4 * PAIRS);
        for (int i = 0; i < 4 * PAIRS; i++) product_data[c][i] = file_words[i][31:0];
        read_hex($sformatf("est_c%0d.hex", c), PAIRS);
        for (int i = 0; i < PAIRS; i++) est_data[c][i] = file_words[i][31:0];
        read_hex($sformatf("taps_c%0d.hex", c), PACKET_WORDS);
        for (int i = 0; i < PACKET_WORDS; i++) packet_data[c][i] = file_words[i][31:0];
        read_hex($sformatf("tapreg_c%0d.hex", c), TAPS);
        for (int i = 0; i < TAPS; i++) tapreg_data[c][i] = file_words[i][31:0];
        read_hex($sformatf("info_c%0d.hex", c), 2);
        model_status[c] = int'(file_words[0][31:0]);
        model_occupied[c] = int'(file_words[1][31:0]);

        // Cross-check the model's own files
        check_value(packet_data[c][0], header_word(c, 0, model_status[c], model_occupied[c]),
                    $sformatf("case %s channel %0d: packet header against info", name, c));
        for (int i = 0; i < TAPS; i++) begin
          check_value(tapreg_data[c][i], model_status[c] == 2 ? 32'd0 : packet_data[c][1 + i],
                      $sformatf("case %s channel %0d: TAP register %0d against packet", name, c, i));
        end
      end
      note($sformatf("case %s loaded: n = %0d, THRESHOLD = %0d", name, case_n, case_threshold));
    endtask

    task drive_all(drive_t mode);
      for (int c = 0; c < CHANNELS; c++) drive_mode[c] = mode;
    endtask

    // Resume after the sample side has surely left reset
    task resume_samples(int edges);
      repeat (edges) @(posedge sample_clk);
      samples_paused = 1'b0;
    endtask

    // Stop one channel at the end of its current grid frame
    task stop_at_grid_boundary(int channel);
      @(posedge sample_clk);
      while (sample_index[channel] != 0) @(posedge sample_clk);
      drive_mode[channel] = DRIVE_OFF;
    endtask

    // Send one grid frame on each selected channel, starting at the second
    // sample edge from now, and return the edge of the last sample
    task send_frames(logic [3:0] channels, output longint last_edge);
      @(posedge sample_clk);
      last_edge = sample_edges + 2 + FRAME_SAMPLES - 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channels[c]) begin
          schedule_edge[c] = sample_edges + 2;
          schedule_left[c] = FRAME_SAMPLES;
          drive_mode[c] = DRIVE_SCHEDULED;
        end
      end
    endtask

    task reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output access_t result);
      int latency;

      while (reg_busy) @(negedge core_clk);
      reg_busy = 1'b1;
      @(negedge core_clk);
      drive_request(1'b1, write, addr, write ? wdata : junk_word());
      reg_taken++;

      @(negedge core_clk);
      drive_request(1'b0, 1'(junk_word()), 12'(junk_word()), junk_word());

      rdata = '0;
      result = ACCESS_TIMEOUT;
      latency = 1;
      forever begin
        if (!core_rst_n) begin
          result = ACCESS_LOST;
          break;
        end
        if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          result = ACCESS_DONE;
          break;
        end
        if (latency >= 3000) break;
        @(negedge core_clk);
        latency++;
      end
      reg_busy = 1'b0;

      if (result == ACCESS_TIMEOUT) error($sformatf("no reg_ack for address %03h in 3000 cycles", addr));
      if (result == ACCESS_LOST && !lost_allowed) error($sformatf("access to %03h lost to a core reset", addr));
      if (result == ACCESS_DONE && !is_window(addr)) begin
        check(latency <= 4, $sformatf("address %03h acknowledged after %0d cycles, 4 at most", addr, latency));
      end
      if (result == ACCESS_DONE && write) check_value(rdata, 32'd0, $sformatf("reg_rdata of a write to %03h", addr));
    endtask

    task read_register(input logic [11:0] addr, output logic [31:0] data);
      access_t result;
      reg_access(1'b0, addr, 32'd0, data, result);
    endtask

    task write_register(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] ignored;
      access_t     result;
      reg_access(1'b1, addr, data, ignored, result);
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
      logic [31:0] data;
      read_register(addr, data);
      check_value(data & mask, expected & mask, name);
    endtask

    task configure(logic [3:0] enable, logic [3:0] hold, bit solver);
      cfg_enable = enable;
      cfg_hold = hold;
      cfg_solver = solver;
      write_register(ADDR_CONTROL, control_value());
      write_register(ADDR_THRESHOLD, case_threshold);
    endtask

    task set_control(logic [3:0] enable, logic [3:0] hold, bit solver);
      cfg_enable = enable;
      cfg_hold = hold;
      cfg_solver = solver;
      write_register(ADDR_CONTROL, control_value());
    endtask

    // Resets
    // Assert half a nanosecond after the call, so that no falling-edge
    // monitor runs in the same time step as the assertion
    task assert_resets(bit core, bit sample, bit junk);
      #500;
      reset_asserted_ps = now_ps();
      drive_resets(core ? 1'b0 : core_rst_n, sample ? 1'b0 : sample_rst_n);
      if (core) begin
        reg_taken = reg_answered;
        for (int c = 0; c < CHANNELS; c++) begin
          expected_sequence[c] = 0;
          taps_valid[c] = 1'b0;
        end
      end
      samples_paused = 1'b1;
      junk_valid = junk;
      for (int c = 0; c < CHANNELS; c++) sample_index[c] = 0;

      #10;
      if (core && monitors_on) check(tap_valid === 1'b0, "tap_valid falls at once on core reset");
    endtask

    // Release a whole number of core cycles after the assertion, so the
    // release keeps its distance from the core clock edges
    task release_resets(longint length_ps);
      longint release_ps;
      release_ps = reset_asserted_ps + length_ps;
      if (junk_valid) begin
        #(release_ps - 5 * SAMPLE_HALF_PS - now_ps());
        junk_valid = 1'b0;
      end
      #(release_ps - now_ps());
      drive_resets(1'b1, 1'b1);
      reset_released_ps = now_ps();
      for (int c = 0; c < CHANNELS; c++) sample_index[c] = 0;
    endtask

    // The edge counts below hold only when called at the release
    function void check_at_release(string what);
      check(now_ps() - reset_released_ps < core_half_ps,
            $sformatf("%s started %0d ps after the reset release", what, now_ps() - reset_released_ps));
    endfunction

    task pulse_reset(bit core, bit sample, bit junk, bit requests);
      assert_resets(core, sample, junk);

      // Requests sampled in reset are dropped, so none is counted as taken
      if (requests) begin
        while (reg_busy) @(negedge core_clk);
        reg_busy = 1'b1;
        repeat (3) @(negedge core_clk);
        drive_request(1'b1, 1'b0, ADDR_ID, 32'd0);
        @(negedge core_clk);
        drive_request(1'b1, 1'b1, ADDR_CONTROL, 32'd0);
        @(negedge core_clk);
        drive_request(1'b0, 1'b0, ADDR_ID, 32'd0);
        reg_busy = 1'b0;
      end

      release_resets(minimum_reset_ps());
    endtask

    // After a core reset the first request taken is the one sampled at the third edge
    task first_access_after_core_reset(logic [31:0] control);
      logic [31:0] data;
      int          latency;
      bit          answered;

      check_at_release("first access after core reset");
      while (reg_busy) @(negedge core_clk);
      reg_busy = 1'b1;

      // Request at the second edge, dropped
      @(negedge core_clk);
      drive_request(1'b1, 1'b0, ADDR_ID, 32'd0);

      // Request at the third edge, taken
      @(negedge core_clk);
      drive_request(1'b1, 1'b1, ADDR_CONTROL, control);
      reg_taken++;

      @(negedge core_clk);
      drive_request(1'b0, 1'b0, ADDR_ID, 32'd0);
      answered = 1'b0;
      for (latency = 1; latency <= 4 && !answered; latency++) begin
        if (reg_ack === 1'b1) begin
          answered = 1'b1;
          check_value(reg_rdata, 32'd0, "first access after core reset: reg_rdata of the CONTROL write");
        end else begin
          @(negedge core_clk);
        end
      end
      reg_busy = 1'b0;
      check(answered, "first access after core reset: request at the third edge not acknowledged in 4 cycles");
      if (!answered) begin
        wait_cycles(40);
        reg_taken = reg_answered;
      end

      read_register(ADDR_CONTROL, data);
      check_value(data & CONTROL_FIELDS, control & CONTROL_FIELDS, "CONTROL written at the third edge");
    endtask

    // A plain write taken at the third edge after a core reset
    task restore_after_core_reset();
      check_at_release("write at the third edge after core reset");
      @(negedge core_clk);
      write_register(ADDR_CONTROL, control_value());
      write_register(ADDR_THRESHOLD, case_threshold);
    endtask

    task check_reset_values();
      expect_register(ADDR_ID, ID_VALUE, '1, "ID after reset");
      expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD after reset");
      expect_register(ADDR_STATUS, 32'd0, '1, "STATUS after reset");
      expect_register(ADDR_RESTART, 32'd0, '1, "RESTART reads 0");
      for (int c = 0; c < CHANNELS; c++) begin
        expect_register(frames_addr(c), 32'd0, '1, $sformatf("FRAMES(%0d) after reset", c));
        expect_register(grid_span_addr(c), 32'd0, '1, $sformatf("GRID_SPAN(%0d) after reset", c));
        expect_register(max_cycles_addr(c), 32'd0, '1, $sformatf("MAX_CYCLES(%0d) after reset", c));
        expect_register(tap_seq_addr(c), 32'd0, '1, $sformatf("TAP_SEQ(%0d) after reset", c));
        for (int i = 0; i < 16; i++) begin
          expect_register(tap_addr(c, i), 32'd0, '1, $sformatf("TAP(%0d,%0d) after reset", c, i));
        end
      end
    endtask

    task power_up();
      // Let the reset synchronizers come up first, so that the assertion
      // gives every reset net a falling edge even from an all-zero start
      drive_resets(1'b1, 1'b1);
      samples_paused = 1'b1;
      repeat (4) @(posedge sample_clk);
      drive_resets(1'b0, 1'b0);
      wait_cycles(24);
      drive_resets(1'b1, 1'b1);
      monitors_on = 1'b1;
      wait_cycles(4);
    endtask

    // Status reads
    task read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
    endtask

    task read_frames(int channel, output int frames);
      logic [31:0] data;
      read_register(frames_addr(channel), data);
      check(data[31:16] == 0, $sformatf("FRAMES(%0d) upper bits %08h", channel, data));
      frames = int'(data[15:0]);
    endtask

    task wait_frames(int channel, int target, real timeout_us, string why);
      int  frames;
      real deadline;
      deadline = now_ns() + timeout_us * 1000.0;
      read_frames(channel, frames);
      while (frames < target && now_ns() < deadline) begin
        wait_cycles(64);
        read_frames(channel, frames);
      end
      check(frames >= target, $sformatf("%s: FRAMES(%0d) is %0d after %0.0f us, %0d expected",
                                        why, channel, frames, timeout_us, target));
    endtask

    task wait_status_bits(logic [31:0] mask, logic [31:0] value, real timeout_us, string why);
      logic [31:0] status;
      real         deadline;
      deadline = now_ns() + timeout_us * 1000.0;
      read_status(status);
      while ((status & mask) != value && now_ns() < deadline) begin
        wait_cycles(64);
        read_status(status);
      end
      check((status & mask) == value, $sformatf("%s: STATUS %08h after %0.0f us", why, status, timeout_us));
    endtask

    // Wait until the solver is idle and no tap word is pending
    task wait_quiet(real timeout_us);
      logic [31:0] status;
      int          idle_reads;
      real         deadline;
      deadline = now_ns() + timeout_us * 1000.0;
      idle_reads = 0;
      wait_cycles(4400 - 550 * 2 + 200);
      while (idle_reads < 3 && now_ns() < deadline) begin
        read_status(status);
        if (!status[8] && !in_packet && tap_valid !== 1'b1) idle_reads++;
        else idle_reads = 0;
        wait_cycles(300);
      end
      check(idle_reads >= 3, $sformatf("solver and link not quiet after %0.0f us", timeout_us));
    endtask

    task wait_packets(int target [CHANNELS], real timeout_us, string why);
      real deadline;
      bit  done;
      deadline = now_ns() + timeout_us * 1000.0;
      done = 1'b0;
      while (!done && now_ns() < deadline) begin
        done = 1'b1;
        for (int c = 0; c < CHANNELS; c++) if (packets_seen[c] < target[c]) done = 1'b0;
        if (!done) wait_cycles(100);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        check(packets_seen[c] >= target[c], $sformatf("%s: channel %0d sent %0d packets in %0.0f us, %0d expected",
                                                      why, c, packets_seen[c], timeout_us, target[c]));
      end
    endtask

    // Read the four items of a pair in order, then the snapshot count
    task read_pair(int channel, int pair);
      logic [31:0] snap;
      for (int item = 0; item < 4; item++) read_register(stat_addr(channel, pair, item), pair_items[item]);
      read_register(ADDR_SNAP_COUNT, snap);
      check(snap[31:12] == 0, $sformatf("SNAP_COUNT upper bits %08h", snap));
      last_snap_count = int'(snap[11:0]);
    endtask

    task check_pair(int channel, int pair, int passes);
      read_pair(channel, pair);
      compare_pair(channel, pair, passes);
    endtask

    task check_estimates(int channel, bit occupied_none);
      logic [31:0] data;
      int          mismatches;
      mismatches = 0;
      for (int p = 0; p < PAIRS; p++) begin
        read_register(est_addr(channel, p), data);
        checks++;
        if (data !== (occupied_none ? NO_ESTIMATE : est_data[channel][p])) begin
          mismatches++;
          if (mismatches <= 3) begin
            error($sformatf("EST(%0d,%0d): expected %08h, seen %08h", channel, p,
                            occupied_none ? NO_ESTIMATE : est_data[channel][p], data));
          end
        end
      end
      note($sformatf("EST of channel %0d read back, %0d of 128 differ", channel, mismatches));
    endtask

    task check_tap_registers(int channel);
      for (int i = 0; i < 16; i++) begin
        expect_register(tap_addr(channel, i), (i < TAPS && taps_valid[channel]) ? tapreg_data[channel][i] : 32'd0,
                        '1, $sformatf("TAP(%0d,%0d)", channel, i));
      end
    endtask

    task check_tap_seq(int channel);
      logic [31:0] expected;
      expected = packets_seen[channel] == 0 ? 32'd0 :
                 {9'd0, last_header[channel][30:24], 6'd0, last_header[channel][17:16], last_header[channel][15:8]};
      expect_register(tap_seq_addr(channel), expected, '1, $sformatf("TAP_SEQ(%0d)", channel));
    endtask

    task check_taps_valid_bits();
      logic [31:0] status;
      logic [3:0]  expected;
      for (int c = 0; c < CHANNELS; c++) expected[c] = taps_valid[c];
      read_status(status);
      check_value({28'd0, status[7:4]}, {28'd0, expected}, "STATUS taps-valid bits");
    endtask

    task read_capability(output int multipliers);
      logic [31:0] data;
      read_register(ADDR_CAPABILITY, data);
      check_value(data & 32'hFFFF_FF0F, 32'h000C_0804, "CAPABILITY channels, FFT size and taps");
      multipliers = int'(data[7:4]);
      check(multipliers == 2 || multipliers == 4, $sformatf("CAPABILITY multipliers %0d", multipliers));
    endtask

    // Every channel runs the same frame schedule, so the longest frames agree.
    // A statistics read in progress when the transform ends holds the
    // accumulate phase by a cycle or two, hence the tolerance.
    task check_frame_cycles(logic [3:0] channels, int multipliers);
      logic [31:0] data;
      int          cycles [CHANNELS];
      int          shortest;
      int          longest;
      int          least;

      least = FRAME_SAMPLES + 8 * PAIRS * 4 / multipliers + 4 * PAIRS;
      shortest = 4095;
      longest = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channels[c]) begin
          read_register(max_cycles_addr(c), data);
          check(data[31:12] == 0, $sformatf("MAX_CYCLES(%0d) upper bits %08h", c, data));
          cycles[c] = int'(data[11:0]);
          check(cycles[c] >= least && cycles[c] <= 4400 - 550 * multipliers,
                $sformatf("MAX_CYCLES(%0d) is %0d, from %0d to %0d possible", c, cycles[c], least,
                          4400 - 550 * multipliers));
          if (cycles[c] < shortest) shortest = cycles[c];
          if (cycles[c] > longest) longest = cycles[c];
        end
      end
      check(longest - shortest <= 2, $sformatf("MAX_CYCLES of the channels from %0d to %0d", shortest, longest));
      note($sformatf("MAX_CYCLES of the channels from %0d to %0d, at least %0d possible", shortest, longest, least));
    endtask

    task check_throughput(logic [3:0] channels, logic [3:0] every_second, int multipliers);
      int          frames;
      int          span;
      logic [31:0] data;
      real         interval;
      real         bound;

      throughput_cycles = 0;
      throughput_interval = 0.0;
      bound = 4.0 - multipliers / 2.0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channels[c]) begin
          read_frames(c, frames);
          read_register(grid_span_addr(c), data);
          span = int'(data[15:0]);
          read_register(max_cycles_addr(c), data);
          if (int'(data[11:0]) > throughput_cycles) throughput_cycles = int'(data[11:0]);
          if (frames < 2) begin
            error($sformatf("channel %0d accumulated %0d frames, too few for an interval", c, frames));
            continue;
          end
          interval = real'(span) / real'(frames - 1);
          if (interval > throughput_interval) throughput_interval = interval;
          note($sformatf("channel %0d: %0d frames over a grid span of %0d, interval %0.3f, longest frame %0d cycles",
                         c, frames, span, interval, data[11:0]));
          check(interval <= bound, $sformatf("channel %0d frame interval %0.3f above %0.1f", c, interval, bound));
          if (multipliers == 4 && every_second[c]) begin
            check(span == 2 * (frames - 1),
                  $sformatf("channel %0d lost frames: span %0d over %0d frames, every second grid frame expected",
                            c, span, frames));
          end
        end
      end
      check(throughput_cycles <= 4400 - 550 * multipliers,
            $sformatf("longest frame %0d cycles, %0d allowed", throughput_cycles, 4400 - 550 * multipliers));
      check_frame_cycles(channels, multipliers);
    endtask

    // Every pair of a channel, each at the count of its own snapshot
    task check_all_pairs(int channel);
      int errors_before;
      errors_before = errors;
      for (int p = 0; p < PAIRS; p++) check_pair(channel, p, 0);
      note($sformatf("every pair of channel %0d read back at count %0d, %0d errors", channel, last_snap_count,
                     errors - errors_before));
    endtask

    // Traffic with read-back until every channel has sent a number of packets
    task traffic_with_readback(int target, real timeout_us, logic [3:0] channels, bit estimates);
      bit  done;
      bit  estimates_read [CHANNELS];
      int  channel;
      int  pair;
      real deadline;

      deadline = now_ns() + timeout_us * 1000.0;
      estimates_read = '{default: 1'b0};
      channel = 0;
      pair = 0;
      done = 1'b0;
      while (!done && now_ns() < deadline) begin
        done = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (channels[c] && packets_seen[c] < target) done = 1'b0;
          if (estimates && channels[c] && packets_seen[c] >= 1 && !estimates_read[c]) begin
            check_estimates(c, 1'b0);
            check_tap_registers(c);
            estimates_read[c] = 1'b1;
          end
        end

        // Sums of one pair, rotating over channels and pairs
        if (channels[channel]) check_pair(channel, pair, 0);
        channel = (channel + 1) % CHANNELS;
        if (channel == 0) pair = (pair + 37) % PAIRS;
        wait_cycles(100);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (channels[c]) begin
          check(packets_seen[c] >= target, $sformatf("channel %0d sent %0d packets in %0.0f us, %0d expected",
                                                     c, packets_seen[c], timeout_us, target));
        end
      end
    endtask

    // Sustained workload
    task run_workload();
      int          multipliers;
      logic [31:0] status;
      real         peak_start_ns;
      real         peak_end_ns;
      real         deadline;

      watchdog_us = 3500.0;
      load_case("wideband");
      power_up();
      configure(4'hF, 4'h0, 1'b1);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      read_capability(multipliers);
      note($sformatf("%0d multipliers per channel", multipliers));

      note("all four channels at full rate");
      ready_mode = READY_ALWAYS;
      drive_all(DRIVE_FULL);
      resume_samples(8);

      // Peak window opens when the solver first works after every channel has accumulated
      for (int c = 0; c < CHANNELS; c++) wait_frames(c, 1, 100.0, "first frame");
      deadline = now_ns() + 300000.0;
      read_status(status);
      while (!status[8] && now_ns() < deadline) begin
        wait_cycles(32);
        read_status(status);
      end
      check(status[8] == 1'b1, "solver never busy in 300 us of traffic");
      peak_start_ns = now_ns();
      note("solver busy, peak window open");

      traffic_with_readback(2, 1500.0, 4'hF, 1'b1);

      samples_paused = 1'b1;
      peak_end_ns = now_ns();
      note("traffic stopped, peak window closed");

      wait_quiet(1000.0);
      check_throughput(4'hF, 4'hF, multipliers);
      for (int c = 0; c < CHANNELS; c++) begin
        wait_frames(c, 2 * (1 << case_n), 1.0, "two periods");
        check(packets_seen[c] >= 2, $sformatf("channel %0d crossed fewer than two period ends", c));
        check_tap_seq(c);
      end
      check_taps_valid_bits();
      for (int c = 0; c < CHANNELS; c++) check_all_pairs(c);

      $display("FIGURE multipliers %0d", multipliers);
      $display("FIGURE frame_cycles %0d", throughput_cycles);
      $display("FIGURE frame_interval %0.4f", throughput_interval);
      $display("FIGURE peak_start_ns %0.0f", peak_start_ns);
      $display("FIGURE peak_end_ns %0.0f", peak_end_ns);
    endtask

    // One channel idle and one at a quarter of the sample rate
    task run_duty();
      int multipliers;
      int frames;
      int target [CHANNELS];

      watchdog_us = 2500.0;
      load_case("wideband");
      power_up();
      configure(4'hF, 4'h0, 1'b1);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      read_capability(multipliers);

      note("channel 1 without valid samples, channel 2 at 25 % duty, channels 0 and 3 at full rate");
      drive_mode[0] = DRIVE_FULL;
      drive_mode[1] = DRIVE_OFF;
      drive_mode[2] = DRIVE_QUARTER;
      drive_mode[3] = DRIVE_FULL;
      resume_samples(8);

      target = '{2, 0, 1, 2};
      wait_packets(target, 1500.0, "duty traffic");
      check_pair(0, 40, 0);
      check_pair(2, 42, 0);
      check_pair(3, 43, 0);

      samples_paused = 1'b1;
      note("traffic stopped");
      wait_quiet(1000.0);

      check(packets_seen[1] == 0, "channel 1 sent a packet without samples");
      read_frames(1, frames);
      check(frames == 0, $sformatf("channel 1 accumulated %0d frames without samples", frames));
      read_frames(2, frames);
      check(frames >= (1 << case_n), $sformatf("channel 2 accumulated %0d frames, a period expected", frames));
      check_throughput(4'b1101, 4'b1001, multipliers);
      for (int c = 0; c < CHANNELS; c++) check_tap_seq(c);
    endtask

    // A case at full rate, compared with the model
    task run_case(string name, bit random_ready);
      int multipliers;

      watchdog_us = 3500.0;
      load_case(name);
      power_up();
      configure(4'hF, 4'h0, 1'b1);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      read_capability(multipliers);

      if (random_ready) begin
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        note("tap_ready high in 30 % of cycles");
      end
      drive_all(DRIVE_FULL);
      resume_samples(8);
      for (int c = 0; c < CHANNELS; c++) wait_frames(c, 1, 100.0, "first frame");
      traffic_with_readback(2, 1500.0, 4'hF, 1'b1);

      samples_paused = 1'b1;
      wait_quiet(1000.0);
      for (int c = 0; c < CHANNELS; c++) begin
        check_tap_seq(c);
        check_tap_registers(c);
      end
      check_taps_valid_bits();
      for (int c = 0; c < CHANNELS; c++) begin
        check(taps_valid[c] == (model_status[c] == 0),
              $sformatf("channel %0d taps-valid %0d, model status %0d", c, taps_valid[c], model_status[c]));
      end
      check_frame_cycles(4'hF, multipliers);
      for (int c = 0; c < CHANNELS; c++) check_all_pairs(c);
    endtask

    // Case random at full rate with test_mode high and scan_en low from after
    // reset until the link is quiet, and tap_ready high in 30 % of cycles.
    // Every clock gate is then open and every reset synchronizer passes its
    // pin, which stays high, so the link's words, the packets and read-back
    // must equal the model's as in the functional mode.
    task run_gates_open();
      int multipliers;

      watchdog_us = 3500.0;
      load_case("random");
      power_up();
      configure(4'hF, 4'h0, 1'b1);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      read_capability(multipliers);

      // Stall the link at random, so that every waiting tap word must hold while its gates are open
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      note("test_mode high with scan_en low, tap_ready high in 30 % of cycles");
      drive_test(1'b1);
      wait_cycles(4);
      drive_all(DRIVE_FULL);
      resume_samples(8);
      for (int c = 0; c < CHANNELS; c++) wait_frames(c, 1, 100.0, "first frame");
      traffic_with_readback(2, 1500.0, 4'hF, 1'b1);

      samples_paused = 1'b1;
      wait_quiet(1000.0);
      check(test_mode === 1'b1 && scan_en === 1'b0, "test_mode high and scan_en low through the fits");

      // Lower test_mode before the last read-back, which must not see the change
      note("test_mode low again");
      drive_test(1'b0);
      wait_cycles(4);
      for (int c = 0; c < CHANNELS; c++) begin
        check_tap_seq(c);
        check_tap_registers(c);
        check(taps_valid[c] == (model_status[c] == 0),
              $sformatf("channel %0d taps-valid %0d, model status %0d", c, taps_valid[c], model_status[c]));
      end
      check_taps_valid_bits();
      check_frame_cycles(4'hF, multipliers);
      for (int c = 0; c < CHANNELS; c++) check_all_pairs(c);
    endtask

    access_t in_flight_result;

    task read_in_flight();
      logic [31:0] data;
      reg_access(1'b0, stat_addr(1, 77, 0), 32'd0, data, in_flight_result);
    endtask

    task random_register_traffic();
      logic [31:0] data;
      access_t     result;
      random_traffic_running = 1'b1;
      while (!random_traffic_stop) begin
        case (random_below(8))
          0: reg_access(1'b1, ADDR_CONTROL,
                        control_word(4'(random_word() | 4'h9), 4'(random_below(16) & random_below(16)),
                                     2 + random_below(3), random_below(4) != 0), data, result);
          1: reg_access(1'b1, ADDR_THRESHOLD, random_below(2) != 0 ? case_threshold : random_word() % 4096, data, result);
          2: reg_access(1'b1, ADDR_RESTART, 32'(random_below(16)), data, result);
          3: reg_access(1'b0, stat_addr(random_below(4), random_below(128), random_below(4)), 32'd0, data, result);
          4: reg_access(1'b0, est_addr(random_below(4), random_below(128)), 32'd0, data, result);
          5: reg_access(1'b0, tap_addr(random_below(4), random_below(16)), 32'd0, data, result);
          6: reg_access(1'b0, 12'(random_below(32)), 32'd0, data, result);
          default: wait_cycles(random_below(500));
        endcase
      end
      random_traffic_running = 1'b0;
    endtask

    // Each reset alone in mid-traffic, and both at their minimum length
    task run_resets();
      int          target [CHANNELS];
      int          frames_before [CHANNELS];
      int          frames;
      int          frame_cycles;
      int          base;
      logic [31:0] data;
      logic [31:0] status;
      longint      last_edge;
      real         deadline;

      watchdog_us = 5000.0;
      load_case("wideband");
      power_up();
      configure(4'hF, 4'h0, 1'b1);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      drive_all(DRIVE_FULL);
      resume_samples(8);

      // Core reset alone while the solver works
      target = '{1, 0, 0, 0};
      wait_packets(target, 600.0, "traffic before the core reset");
      deadline = now_ns() + 300000.0;
      read_status(status);
      while (!status[8] && now_ns() < deadline) begin
        wait_cycles(16);
        read_status(status);
      end
      check(status[8] == 1'b1, "solver not busy before the core reset");
      note("core reset alone, with the solver busy, and requests during the reset");
      pulse_reset(1'b1, 1'b0, 1'b0, 1'b1);
      first_access_after_core_reset(control_value());
      check_reset_values();
      write_register(ADDR_THRESHOLD, case_threshold);
      for (int c = 0; c < CHANNELS; c++) packets_seen[c] = 0;
      resume_samples(8);
      target = '{1, 1, 1, 1};
      wait_packets(target, 700.0, "after the core reset");
      for (int c = 0; c < CHANNELS; c++) check_pair(c, 3 + 17 * c, 0);

      // Sample reset alone while channel 0 loads a frame, then during its transform
      note("channel 0 stopped at a grid boundary, the others at full rate");
      stop_at_grid_boundary(0);
      wait_us(25.0);
      read_register(max_cycles_addr(0), data);
      frame_cycles = int'(data[11:0]);
      check(frame_cycles > 0, "MAX_CYCLES(0) zero after frames");
      for (int c = 0; c < CHANNELS; c++) read_frames(c, frames_before[c]);
      base = total_packets();

      for (int phase = 0; phase < 2; phase++) begin
        read_frames(0, frames);
        send_frames(4'b0001, last_edge);
        wait_until_negedge_ps(sample_edge_ps(last_edge) + (phase == 0 ? 1000 : 6000) * 1000);
        note(phase == 0 ? "sample reset alone during the load of a frame on channel 0"
                        : "sample reset alone during the transform of a frame on channel 0");
        assert_resets(1'b0, 1'b1, 1'b1);
        read_register(ADDR_ID, data);
        check_value(data, ID_VALUE, "ID read during the sample reset");
        release_resets(minimum_reset_ps());
        read_register(ADDR_ID, data);
        check_value(data, ID_VALUE, "ID read at the first edge after the sample reset");
        drive_mode[0] = DRIVE_OFF;
        resume_samples(8);
        wait_cycles(frame_cycles + 300);
        if (phase == 0) begin
          read_frames(0, base);
          check(base == frames, $sformatf("frame loaded during a sample reset was kept: FRAMES(0) %0d to %0d",
                                           frames, base));
        end else begin
          read_frames(0, base);
          check(base == frames + 1, $sformatf("frame transformed during a sample reset was lost: FRAMES(0) %0d to %0d",
                                              frames, base));
        end
      end

      // Statistics, counts and the solver ran on
      drive_mode[0] = DRIVE_FULL;
      base = total_packets();
      wait_us(80.0);
      for (int c = 0; c < CHANNELS; c++) begin
        read_frames(c, frames);
        check(frames > frames_before[c], $sformatf("FRAMES(%0d) went from %0d to %0d over the sample resets",
                                                   c, frames_before[c], frames));
        check_pair(c, 60 + c, 0);
      end
      deadline = now_ns() + 400000.0;
      while (total_packets() < base + 2 && now_ns() < deadline) wait_cycles(100);
      check(total_packets() >= base + 2, "no packets after the sample resets");

      // Both resets at their minimum length from a random start state
      for (int round = 0; round < 2; round++) begin
        int traffic_us;
        traffic_us = 20 + random_below(100);
        note($sformatf("round %0d: random traffic for %0d us, then both resets at their minimum length",
                       round, traffic_us));
        for (int c = 0; c < CHANNELS; c++) begin
          packet_expect[c] = EXPECT_ANY;
          valid_percent[c] = 25 + random_below(76);
        end
        drive_all(DRIVE_RANDOM);
        ready_mode = READY_RANDOM;
        ready_percent = 20 + random_below(81);
        lost_allowed = 1'b1;
        random_traffic_stop = 1'b0;
        fork
          random_register_traffic();
        join_none
        wait_us(real'(traffic_us));

        random_traffic_stop = 1'b1;
        while (random_traffic_running) @(negedge core_clk);

        // A statistics read still outstanding at the reset is lost
        in_flight_result = ACCESS_TIMEOUT;
        fork
          read_in_flight();
        join_none
        wait_cycles(3);
        #(100 + random_below(int'(core_half_ps) - 800));
        assert_resets(1'b1, 1'b1, 1'b0);
        release_resets(minimum_reset_ps());
        note($sformatf("both resets held for %0.3f ns from %0.3f ns after a core clock falling edge",
                       real'(now_ps() - reset_asserted_ps) / 1000.0,
                       real'(reset_asserted_ps % core_period_ps) / 1000.0));
        check(in_flight_result == ACCESS_LOST, "statistics read outstanding at the reset was answered");
        lost_allowed = 1'b0;

        ready_mode = READY_ALWAYS;
        cfg_enable = 4'hF;
        cfg_hold = 4'h0;
        cfg_solver = 1'b1;
        first_access_after_core_reset(control_value());
        check_reset_values();
        write_register(ADDR_THRESHOLD, case_threshold);
        for (int c = 0; c < CHANNELS; c++) begin
          packet_expect[c] = EXPECT_MODEL;
          packets_seen[c] = 0;
        end
        drive_all(DRIVE_FULL);
        resume_samples(8);
        target = '{1, 1, 1, 1};
        wait_packets(target, 700.0, "after both resets");
        for (int c = 0; c < CHANNELS; c++) check_pair(c, 90 + 9 * c, 0);
      end
    endtask

    // A reset of one kind swept over every cycle of a frame transfer
    task run_sweep(bit core);
      int          frame_cycles;
      int          frames_before [CHANNELS];
      int          frames_middle [CHANNELS];
      int          frames;
      int          counts [CHANNELS];
      int          a_points [CHANNELS];
      int          b_points [CHANNELS];
      longint      starts [CHANNELS];
      longint      last_edge;
      longint      reset_ps;
      longint      lead_ps;
      longint      first_edge;
      logic [31:0] data;
      int          events;
      int          idle_tries;
      int          boundary;
      int          target [CHANNELS];

      watchdog_us = 10000.0;
      load_case("wideband");
      power_up();
      configure(4'hF, 4'h0, 1'b0);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      sweep_a_covered = '{default: 1'b0};
      sweep_b_covered = '{default: 1'b0};
      sweep_b_result = '{default: -1};
      note(core ? "core reset sweep over a frame transfer" : "sample reset sweep over a frame transfer");

      // One frame on every channel gives the frame length
      drive_all(DRIVE_OFF);
      resume_samples(8);
      wait_us(2.0);
      send_frames(4'hF, last_edge);
      for (int c = 0; c < CHANNELS; c++) wait_frames(c, 1, 60.0, "first frame");
      frame_cycles = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        read_register(max_cycles_addr(c), data);
        if (int'(data[11:0]) > frame_cycles) frame_cycles = int'(data[11:0]);
        frames_before[c] = 1;
        counts[c] = 1;
      end
      if (frame_cycles == 0) fatal("MAX_CYCLES zero after the first frame");

      events = 0;
      idle_tries = 0;
      while (sweep_remaining() > 0 && events < 400 && idle_tries < 40) begin
        int assigned;

        // Reach just past the latest of the lowest open points
        lead_ps = 0;
        for (int i = 0; i < FRAME_SAMPLES && lead_ps == 0; i++) begin
          if (!sweep_a_covered[i]) lead_ps = (i + 1) * SAMPLE_PERIOD_PS;
        end
        for (int i = 0; i < SWEEP_CORE_POINTS && lead_ps == 0; i++) begin
          if (!sweep_b_covered[i]) lead_ps = FRAME_SAMPLES * SAMPLE_PERIOD_PS + (i + 1) * core_period_ps;
        end
        // A random part of a sample period moves the reset against the sample grid
        lead_ps += 6 * SAMPLE_PERIOD_PS + random_below(int'(SAMPLE_PERIOD_PS));

        @(posedge sample_clk);
        first_edge = sample_edges + 2;
        reset_ps = next_core_negedge_ps(sample_edge_ps(first_edge) + lead_ps) + 500;

        // Give each channel the nearest open point that it can reach
        assigned = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          starts[c] = -1;
          a_points[c] = -1;
          b_points[c] = -1;
          for (longint edge_index = (reset_ps - SAMPLE_START_PS) / SAMPLE_PERIOD_PS;
               edge_index >= first_edge && starts[c] < 0; edge_index--) begin
            int a_point;
            int b_point;
            bit taken;
            sweep_point(reset_ps, edge_index, a_point, b_point);
            taken = 1'b0;
            for (int other = 0; other < c; other++) begin
              if ((a_point >= 0 && a_point == a_points[other]) || (b_point >= 0 && b_point == b_points[other])) begin
                taken = 1'b1;
              end
            end
            if (!taken && sweep_open(a_point, b_point)) begin
              starts[c] = edge_index;
              a_points[c] = a_point;
              b_points[c] = b_point;
            end
          end
          if (starts[c] >= 0) begin
            schedule_edge[c] = starts[c];
            schedule_left[c] = FRAME_SAMPLES;
            drive_mode[c] = DRIVE_SCHEDULED;
            assigned++;
          end
        end
        if (assigned == 0) begin
          idle_tries++;
          continue;
        end

        // Reset at the planned falling edge of the core clock
        wait_until_negedge_ps(reset_ps - 500);
        check(now_ps() == reset_ps - 500, $sformatf("sweep reset at %0d ps missed its planned edge %0d ps", now_ps(), reset_ps - 500));
        assert_resets(core, !core, 1'b0);
        release_resets(minimum_reset_ps());
        if (core) restore_after_core_reset();
        drive_all(DRIVE_OFF);
        resume_samples(4);
        wait_us(0.4);

        // One frame on every channel after the reset
        send_frames(4'hF, last_edge);
        if (core) begin
          for (int c = 0; c < CHANNELS; c++) begin
            wait_frames(c, 1, 50.0, $sformatf("recovery after core reset at event %0d", events));
            read_frames(c, frames);
            check(frames == 1, $sformatf("event %0d: FRAMES(%0d) %0d after the core reset, 1 expected",
                                         events, c, frames));
            check_pair(c, (events * 7 + 31 * c) % PAIRS, 1);
          end
        end else begin
          wait_until_negedge_ps(reset_ps + longint'(frame_cycles) * core_period_ps + 2000000);
          for (int c = 0; c < CHANNELS; c++) read_frames(c, frames_middle[c]);
          for (int c = 0; c < CHANNELS; c++) begin
            int kept;
            wait_frames(c, frames_middle[c] + 1, 50.0, $sformatf("recovery after sample reset at event %0d", events));
            read_frames(c, frames);
            kept = frames_middle[c] - frames_before[c];
            check(frames == frames_middle[c] + 1, $sformatf("event %0d: FRAMES(%0d) %0d, %0d expected",
                                                           events, c, frames, frames_middle[c] + 1));
            check(kept == 0 || kept == 1, $sformatf("event %0d: channel %0d gained %0d frames before the recovery frame",
                                                    events, c, kept));
            if (starts[c] < 0) check(kept == 0, $sformatf("event %0d: idle channel %0d gained a frame", events, c));
            if (a_points[c] >= 0) begin
              check(kept == 0, $sformatf("event %0d: channel %0d kept a frame cut at capture sample %0d",
                                         events, c, a_points[c]));
            end
            if (b_points[c] >= 0 && a_points[c] < 0) sweep_b_result[b_points[c]] = kept;
            counts[c] = next_count(counts[c], case_n);
            if (kept == 1) counts[c] = next_count(counts[c], case_n);
            frames_before[c] = frames;
            check_pair(c, (events * 7 + 31 * c) % PAIRS, 0);
            check(last_snap_count == counts[c], $sformatf("event %0d: channel %0d count %0d, %0d expected",
                                                         events, c, last_snap_count, counts[c]));
          end
        end

        for (int c = 0; c < CHANNELS; c++) begin
          if (a_points[c] >= 0) sweep_a_covered[a_points[c]] = 1'b1;
          if (b_points[c] >= 0) sweep_b_covered[b_points[c]] = 1'b1;
        end
        events++;
        if (events % 20 == 0) note($sformatf("%0d resets done, %0d sweep points open", events, sweep_remaining()));
      end
      check(sweep_remaining() == 0, $sformatf("%0d sweep points not reached after %0d resets",
                                              sweep_remaining(), events));
      note($sformatf("sweep done with %0d resets", events));

      // A frame survives a sample reset only once its load is over
      if (!core) begin
        boundary = -1;
        for (int i = 0; i < SWEEP_CORE_POINTS; i++) begin
          if (sweep_b_result[i] == 1 && boundary < 0) boundary = i;
          if (sweep_b_result[i] == 0 && boundary >= 0) begin
            error($sformatf("frame dropped by a sample reset %0d core cycles after its last sample, kept at %0d",
                            i, boundary));
          end
        end
        note($sformatf("frames survive a sample reset from %0d core cycles after their last sample", boundary));
        check(boundary >= FRAME_SAMPLES && boundary <= FRAME_SAMPLES + 80,
              $sformatf("frames survive a sample reset from %0d core cycles after the last sample, expected after the 256 reads",
                        boundary));
      end

      // Later periods stay exact
      note("solver on, every channel restarted, full rate");
      set_control(4'hF, 4'h0, 1'b1);
      write_register(ADDR_THRESHOLD, case_threshold);
      write_register(ADDR_RESTART, 32'h0000_000F);
      drive_all(DRIVE_FULL);
      target = '{1, 1, 1, 1};
      wait_packets(target, 700.0, "after the sweep");
      for (int c = 0; c < CHANNELS; c++) check_pair(c, 5 + 11 * c, 0);
    endtask

    // Channels whose periods end at the same edge are served in index order
    function void check_service_order();
      string order;
      order = "";
      foreach (packet_order[i]) order = {order, $sformatf(" %0d", packet_order[i])};
      check(packet_order.size() >= CHANNELS && packet_order[0] == 0 && packet_order[1] == 1 &&
            packet_order[2] == 2 && packet_order[3] == 3,
            $sformatf("channels in lock-step served in the order%s, 0 1 2 3 expected", order));
    endfunction

    // Core reset at each word of a tap packet, and a long stall
    task run_tap_reset();
      int          frames_before [CHANNELS];
      int          frames;
      int          target [CHANNELS];
      logic [31:0] status;
      real         deadline;

      watchdog_us = 7500.0;
      load_case("wideband");
      power_up();
      configure(4'hF, 4'h0, 1'b1);
      for (int c = 0; c < CHANNELS; c++) packet_expect[c] = EXPECT_MODEL;
      drive_all(DRIVE_FULL);
      resume_samples(8);

      for (int word = 0; word < PACKET_WORDS; word++) begin
        ready_stopped = 1'b0;
        ready_stop_word = word;
        deadline = now_ns() + 600000.0;
        while (!ready_stopped && now_ns() < deadline) wait_cycles(20);
        check(ready_stopped, $sformatf("no packet reached word %0d", word));
        note($sformatf("tap_ready low at word %0d of a packet", word));

        if (word == 6) begin
          for (int c = 0; c < CHANNELS; c++) read_frames(c, frames_before[c]);
          wait_cycles(6000);
          read_status(status);
          check(status[8] == 1'b1, "solver not busy while its packet waits");
          for (int c = 0; c < CHANNELS; c++) begin
            read_frames(c, frames);
            check(frames >= frames_before[c] + 2, $sformatf("channel %0d accumulated %0d frames in 6000 cycles of stall",
                                                            c, frames - frames_before[c]));
          end
          note("6000 cycles of tap_ready low held the word and the channels ran on");
        end else begin
          wait_cycles(1 + word);
        end

        pulse_reset(1'b1, 1'b0, 1'b0, 1'b0);
        ready_stop_word = -1;
        restore_after_core_reset();
        resume_samples(8);
      end

      // Status 2 with zero taps until the first fit, then 0, then 1
      note("THRESHOLD above every pair: no fit since reset");
      for (int c = 0; c < CHANNELS; c++) begin
        packet_expect[c] = EXPECT_NO_FIT;
        packets_seen[c] = 0;
      end
      write_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
      packet_order.delete();
      target = '{1, 1, 1, 1};
      wait_packets(target, 800.0, "packets without a fit");
      check_service_order();
      for (int c = 0; c < CHANNELS; c++) check_tap_registers(c);
      check_taps_valid_bits();
      check_estimates(0, 1'b1);

      for (int phase = 0; phase < 2; phase++) begin

        // Drain the solver queue with the traffic stopped, then restart every
        // channel with the solver off, so all periods end at the same edge
        samples_paused = 1'b1;
        wait_quiet(1000.0);
        set_control(4'hF, 4'h0, 1'b0);
        for (int c = 0; c < CHANNELS; c++) begin
          packet_expect[c] = phase == 0 ? EXPECT_MODEL : EXPECT_NO_FIT;
          packets_seen[c] = 0;
        end
        note(phase == 0 ? "THRESHOLD back to the case: taps fitted"
                        : "THRESHOLD above every pair again: previous taps kept");
        write_register(ADDR_THRESHOLD, phase == 0 ? case_threshold : 32'hFFFF_FFFF);
        write_register(ADDR_RESTART, 32'h0000_000F);
        samples_paused = 1'b0;
        wait_us(40.0);
        wait_status_bits(32'h10F, 32'h000, 1.0, "periods restarted with the solver off");
        packet_order.delete();
        set_control(4'hF, 4'h0, 1'b1);
        wait_packets(target, 800.0, phase == 0 ? "packets with a fit" : "packets keeping the taps");
        check_service_order();
        for (int c = 0; c < CHANNELS; c++) check_tap_registers(c);
        check_taps_valid_bits();
      end
      check(packets_cut >= PACKET_WORDS, $sformatf("%0d packets cut by resets, %0d expected", packets_cut, PACKET_WORDS));
    endtask

    // Read-back at a held period end and during accumulation
    task run_readback();
      int          multipliers;
      int          frames;
      int          frames_after;
      int          count;
      logic [31:0] items [4];
      logic [31:0] snap;
      longint      q;

      watchdog_us = 1500.0;
      load_case("random");
      power_up();
      configure(4'hF, 4'b0011, 1'b0);
      read_capability(multipliers);
      drive_all(DRIVE_FULL);
      resume_samples(8);

      note("channels 0 and 1 held at their period end, solver off");
      wait_status_bits(32'h3, 32'h3, 200.0, "period end of channels 0 and 1");
      wait_us(40.0);
      for (int c = 0; c < 2; c++) begin
        read_frames(c, frames);
        check(frames == (1 << case_n), $sformatf("held channel %0d at %0d frames, %0d expected", c, frames, 1 << case_n));
      end
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < PAIRS; p++) check_pair(c, p, 1 << case_n);
      end
      note("every pair of channels 0 and 1 read back at the held count");

      note("pairs of channels 2 and 3 read during accumulation");
      for (int p = 0; p < PAIRS; p += 5) check_pair(2 + p % 2, p, 0);

      // A snapshot holds its frame while the channel accumulates on
      read_register(stat_addr(2, 10, 0), items[0]);
      read_register(ADDR_SNAP_COUNT, snap);
      count = int'(snap[11:0]);
      wait_us(40.0);
      for (int item = 1; item < 4; item++) read_register(stat_addr(2, 10, item), items[item]);
      expect_register(ADDR_SNAP_COUNT, snap, '1, "SNAP_COUNT kept while the snapshot is read");
      for (int item = 0; item < 4; item++) begin
        longint expected;
        q = longint'(signed'(product_data[2][40 + item]));
        if (sum_for_count(q, count, case_n, expected)) begin
          check_value(items[item], 32'(expected), $sformatf("snapshot STAT(2,10,%0d) at count %0d", item, count));
        end
      end
      check_pair(2, 11, 0);
      check(last_snap_count != count, "channel 2 count unchanged over 40 us of accumulation");

      // An item other than PK of another pair reads that pair first
      read_register(stat_addr(3, 20, 2), items[2]);
      read_register(ADDR_SNAP_COUNT, snap);
      read_register(stat_addr(3, 20, 3), items[3]);
      count = int'(snap[11:0]);
      for (int item = 2; item < 4; item++) begin
        longint expected;
        q = longint'(signed'(product_data[3][80 + item]));
        if (sum_for_count(q, count, case_n, expected)) begin
          check_value(items[item], 32'(expected), $sformatf("STAT(3,20,%0d) read without PK at count %0d", item, count));
        end
      end

      // Items 1 to 3 of the same pair in another channel read that channel first
      note("the snapshot of pair 33 taken from channel 0, then items of pair 33 read from channel 1");
      for (int item = 1; item < 4; item++) begin
        check(product_data[0][132 + item] != product_data[1][132 + item],
              $sformatf("case %s: item %0d of pair 33 alike in channels 0 and 1", case_name, item));
      end
      read_register(stat_addr(0, 33, 0), items[0]);
      for (int item = 1; item < 4; item++) begin
        read_register(stat_addr(1, 33, item), items[item]);
        q = longint'(signed'(product_data[1][132 + item]));
        check_value(items[item], 32'(sum_after(q, 1 << case_n, case_n)),
                    $sformatf("STAT(1,33,%0d) after a snapshot of STAT(0,33)", item));
      end
      for (int item = 3; item > 0; item--) begin
        read_register(stat_addr(0, 33, item), items[item]);
        q = longint'(signed'(product_data[0][132 + item]));
        check_value(items[item], 32'(sum_after(q, 1 << case_n, case_n)),
                    $sformatf("STAT(0,33,%0d) after a snapshot of STAT(1,33)", item));
      end

      // Releasing the hold lets channel 0 run on
      set_control(4'hF, 4'b0010, 1'b0);
      wait_us(40.0);
      read_frames(0, frames);
      check(frames > (1 << case_n), $sformatf("channel 0 at %0d frames after its hold was released", frames));
      read_frames(1, frames);
      check(frames == (1 << case_n), $sformatf("channel 1 at %0d frames while still held", frames));

      // Channels 2 and 3 stop once their frames in progress complete
      note("channels 2 and 3 held past their period end, every pair read back");
      set_control(4'hF, 4'b1110, 1'b0);
      wait_us(20.0);
      for (int c = 2; c < CHANNELS; c++) begin
        read_frames(c, frames);
        check_all_pairs(c);
        read_frames(c, frames_after);
        check(frames_after == frames, $sformatf("held channel %0d went from %0d to %0d frames", c, frames, frames_after));
      end
      check_frame_cycles(4'hF, multipliers);
    endtask

    // Full-scale input at the held count and across halve passes
    task run_fullscale();
      int frames_before;
      int frames_after;
      int checked;
      int tries;

      watchdog_us = 1500.0;
      load_case("fullscale");
      power_up();
      configure(4'hF, 4'hF, 1'b0);
      drive_all(DRIVE_FULL);
      resume_samples(8);

      note("all channels held at their period end");
      wait_status_bits(32'hF, 32'hF, 200.0, "period end of every channel");
      wait_us(40.0);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PAIRS; p++) check_pair(c, p, 1 << case_n);
      end
      note("every pair of every channel read back at the held count");

      // Halve passes: frames since the clear are FRAMES while nothing restarts
      note("hold released, solver off, sums followed across halve passes");
      set_control(4'hF, 4'h0, 1'b0);
      checked = 0;
      for (int round = 0; round < 14; round++) begin
        int channel;
        channel = round % CHANNELS;
        wait_us(8.0);
        for (tries = 0; tries < 4; tries++) begin
          read_frames(channel, frames_before);
          read_pair(channel, (round * 23) % PAIRS);
          read_frames(channel, frames_after);
          if (frames_before == frames_after) break;
        end
        if (tries < 4) begin
          compare_pair(channel, (round * 23) % PAIRS, frames_before);
          checked++;
        end
      end
      check(checked >= 10, $sformatf("only %0d pairs read back between frames", checked));
    endtask

    // Register map
    task run_registers();
      logic [31:0] data;
      logic [31:0] previous;
      int          multipliers;
      int          frames;
      int          frames_later;
      int          count;
      logic [11:0] unmapped [16];
      logic [11:0] read_only [12];
      logic [31:0] status;
      real         deadline;

      watchdog_us = 1500.0;
      load_case("wideband");
      power_up();

      note("identity and reset values");
      expect_register(ADDR_CONTROL, CONTROL_RESET, CONTROL_FIELDS, "CONTROL after reset");
      check_reset_values();
      read_capability(multipliers);

      note("CONTROL fields and the clamping of n");
      for (int n = 0; n < 16; n++) begin
        logic [31:0] value;
        value = control_word(4'(n), 4'(15 - n), n, (n % 2) == 1);
        write_register(ADDR_CONTROL, value);
        expect_register(ADDR_CONTROL, control_word(4'(n), 4'(15 - n), clamp_period(n), (n % 2) == 1), CONTROL_FIELDS,
                        $sformatf("CONTROL after writing n = %0d", n));
      end
      for (int i = 0; i < 3; i++) begin
        logic [31:0] value;
        value = i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'hA5A5_5A5A : 32'h0000_0000);
        write_register(ADDR_THRESHOLD, value);
        expect_register(ADDR_THRESHOLD, value, '1, "THRESHOLD write and read");
      end

      note("unmapped addresses");
      unmapped = '{12'h007, 12'h008, 12'h00F, 12'h020, 12'h0FF, 12'h100, 12'h1FF, 12'h20C,
                   12'h20F, 12'h21C, 12'h23F, 12'h240, 12'h3FF, 12'h600, 12'h7FF, 12'h0A5};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'hFFFF_FFFF);
        expect_register(unmapped[i], 32'd0, '1, $sformatf("unmapped %03h", unmapped[i]));
      end

      // Traffic for counters and statistics
      configure(4'hF, 4'h0, 1'b0);
      drive_all(DRIVE_FULL);
      resume_samples(8);
      for (int c = 0; c < CHANNELS; c++) wait_frames(c, 2, 100.0, "frames for the register checks");

      note("writes to read-only registers");
      drive_all(DRIVE_OFF);
      wait_cycles(3000);
      read_only = '{ADDR_ID, ADDR_CAPABILITY, ADDR_STATUS, ADDR_SNAP_COUNT, frames_addr(0), grid_span_addr(1),
                    max_cycles_addr(2), tap_seq_addr(3), tap_addr(1, 3), est_addr(2, 5), stat_addr(3, 7, 0),
                    stat_addr(0, 127, 3)};
      foreach (read_only[i]) begin
        read_register(read_only[i], previous);
        write_register(read_only[i], ~previous);
        expect_register(read_only[i], previous, '1, $sformatf("read-only %03h after a write", read_only[i]));
      end

      note("requests during a core reset and at the edges after it");
      pulse_reset(1'b1, 1'b0, 1'b0, 1'b1);
      first_access_after_core_reset(control_word(4'hF, 4'h0, case_n, 1'b0));
      cfg_enable = 4'hF;
      cfg_hold = 4'h0;
      cfg_solver = 1'b0;
      write_register(ADDR_THRESHOLD, case_threshold);

      note("a request while one is outstanding is ignored");
      drive_all(DRIVE_FULL);
      resume_samples(8);
      wait_frames(0, 1, 100.0, "frames after the reset");
      begin
        bit answered;
        bit second;
        while (reg_busy) @(negedge core_clk);
        reg_busy = 1'b1;
        @(negedge core_clk);
        drive_request(1'b1, 1'b0, stat_addr(0, 33, 0), 32'd0);
        reg_taken++;

        // The second request goes out only while the first is still unanswered
        @(negedge core_clk);
        answered = reg_ack === 1'b1;
        second = !answered;
        if (second) begin
          drive_request(1'b1, 1'b1, ADDR_CONTROL, 32'd0);
          @(negedge core_clk);
        end
        drive_request(1'b0, 1'b0, ADDR_ID, 32'd0);
        for (int cycle = 0; cycle < 3000 && !answered; cycle++) begin
          if (reg_ack === 1'b1) answered = 1'b1;
          else @(negedge core_clk);
        end
        reg_busy = 1'b0;
        check(answered, "statistics read not answered");
        check(second, "statistics read answered after one cycle, no second request could be placed");
        wait_cycles(40);
        check(reg_answered == reg_taken, "second request answered while the first was outstanding");
        expect_register(ADDR_CONTROL, control_value(), CONTROL_FIELDS,
                        "CONTROL after a write issued while a read was outstanding");
      end

      note("RESTART starts a new period at the next frame");
      wait_frames(2, 3, 100.0, "frames before the restart");
      check_pair(2, 50, 0);
      check(last_snap_count >= 3, $sformatf("channel 2 count %0d before the restart", last_snap_count));
      write_register(ADDR_RESTART, 32'h0000_0004);
      expect_register(ADDR_RESTART, 32'd0, '1, "RESTART reads 0");
      wait_us(20.0);
      check_pair(2, 50, 0);
      check(last_snap_count <= 2, $sformatf("channel 2 count %0d one frame after the restart", last_snap_count));

      note("cfg_enable low stops a channel between frames");
      set_control(4'b1101, 4'h0, 1'b0);
      wait_us(40.0);
      read_frames(1, frames);
      wait_us(40.0);
      read_frames(1, frames_later);
      check(frames_later == frames, $sformatf("disabled channel 1 went from %0d to %0d frames", frames, frames_later));
      set_control(4'hF, 4'h0, 1'b0);
      wait_us(40.0);
      read_frames(1, frames_later);
      check(frames_later > frames, "channel 1 did not resume when enabled");

      // A new n applies from the next clear pass
      note("n = 3 written, channel 3 restarted: its period is 8 frames");
      write_register(ADDR_CONTROL, control_word(4'hF, 4'h0, 3, 1'b0));
      write_register(ADDR_RESTART, 32'h0000_0008);
      wait_us(20.0);
      read_register(stat_addr(3, 0, 0), data);
      read_register(ADDR_SNAP_COUNT, data);
      check(data[11:0] <= 2, $sformatf("channel 3 count %0d one frame after its restart", data[11:0]));
      deadline = now_ns() + 250000.0;
      count = 0;
      while (count < 9 && now_ns() < deadline) begin
        read_status(status);
        read_register(stat_addr(3, 0, 0), data);
        read_register(ADDR_SNAP_COUNT, data);
        count = int'(data[11:0]);
        if (status[3]) check(count >= 8, $sformatf("channel 3 done at count %0d with n = 3", count));
        wait_cycles(200);
      end
      check(count >= 9, "channel 3 never passed 8 frames");
      read_status(status);
      check(status[3] == 1'b1, "channel 3 not done after 8 frames with n = 3");
      expect_register(ADDR_CONTROL, control_word(4'hF, 4'h0, 3, 1'b0), CONTROL_FIELDS, "CONTROL with n = 3");
    endtask

  endclass

  // Test selection
  bench_steps steps;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = xorshift(32'h2545_F491 ^ (seed * 32'h9E37_79B9));
    if (random_state == 0) random_state = 32'h2545_F491;
    note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns));
    steps = new();

    case (test_name)
      "workload":     steps.run_workload();
      "duty":         steps.run_duty();
      "mixed":        steps.run_case("mixed", 1'b0);
      "lowlevel":     steps.run_case("lowlevel", 1'b1);
      "resets":       steps.run_resets();
      "sweep_core":   steps.run_sweep(1'b1);
      "sweep_sample": steps.run_sweep(1'b0);
      "tap_reset":    steps.run_tap_reset();
      "readback":     steps.run_readback();
      "fullscale":    steps.run_fullscale();
      "registers":    steps.run_registers();
      "gates_open":   steps.run_gates_open();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
