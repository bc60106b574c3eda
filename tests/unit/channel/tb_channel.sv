// Channel unit testbench
`timescale 1ps/1ps

module tb_channel;

  parameter int MULTIPLIERS = 4;
  parameter int SAMPLES = 65536;

  localparam int CORE_HALF = 3636;
  localparam int SAMPLE_HALF = 16276;

  logic        sample_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic        cfg_hold = 1'b0;
  logic        cfg_restart = 1'b0;
  logic [3:0]  cfg_period = 4'd2;
  logic        stat_req = 1'b0;
  logic [7:0]  stat_addr = '0;
  logic [15:0] scan_out;
  logic        sts_done;
  logic [15:0] sts_frames;
  logic [15:0] sts_grid_span;
  logic [11:0] sts_max_cycles;
  logic        stat_ack;
  logic [63:0] stat_rdata;
  logic [11:0] stat_count;

  logic [31:0] samples [SAMPLES];
  int          sample_index = 0;
  bit          stream_on = 1'b0;
  int          valid_every = 1;
  int          valid_phase = 0;
  longint      cycle = 0;
  int          log_file;
  int          frames_target;
  int          dumped_frames = 0;
  bit          reading_previous = 1'b0;
  int          index_on_pins = -1;
  int          index_in_register = -1;
  bit          grid0_logged = 1'b0;
  string       path;
  string       scenario;

  iqe_channel #(.MULTIPLIERS(MULTIPLIERS)) dut (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_valid       (rx_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_hold       (cfg_hold),
    .cfg_restart    (cfg_restart),
    .cfg_period     (cfg_period),
    .sts_done       (sts_done),
    .sts_frames     (sts_frames),
    .sts_grid_span  (sts_grid_span),
    .sts_max_cycles (sts_max_cycles),
    .stat_req       (stat_req),
    .stat_addr      (stat_addr),
    .stat_ack       (stat_ack),
    .stat_rdata     (stat_rdata),
    .stat_count     (stat_count)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SAMPLE_HALF) sample_clk = ~sample_clk;

  // Drive samples away from the sampling edge
  always @(negedge sample_clk) begin
    if (stream_on) begin
      valid_phase = (valid_phase + 1) % valid_every;
      rx_valid <= (valid_phase == 0);
      index_on_pins = -1;
      if (valid_phase == 0) begin
        rx_i <= samples[sample_index % SAMPLES][31:16];
        rx_q <= samples[sample_index % SAMPLES][15:0];
        index_on_pins = sample_index;
        sample_index = sample_index + 1;
      end
    end
  end

  // Log which stream sample starts each grid epoch and each capture
  always @(posedge sample_clk) begin
    if (!dut.sample_reset_n) begin
      grid0_logged = 1'b0;
    end else if (dut.u_capture.sample_valid && (dut.u_capture.sample_number == 8'd0)
                 && (dut.u_capture.grid_count == 16'd0) && !grid0_logged) begin
      $fwrite(log_file, "GRID0 %0d %0d\n", cycle, index_in_register);
      grid0_logged = 1'b1;
    end
    if (dut.u_capture.write_now && (dut.u_capture.sample_number == 8'd0)) begin
      $fwrite(log_file, "CAPTURE %0d %0d %0d\n", cycle, index_in_register, dut.u_capture.grid_count);
    end
    index_in_register <= index_on_pins;
  end

  // Log phase boundaries and the transformed frame
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    reading_previous <= dut.capture_read;
    if (dut.capture_read && !reading_previous) begin
      $fwrite(log_file, "LOAD %0d %0d\n", cycle, dut.u_frame_seq.frame_grid);
    end
    if (dut.fft_start) begin
      $fwrite(log_file, "FFT_START %0d\n", cycle);
    end
    if (dut.fft_done) begin
      $fwrite(log_file, "FFT_DONE %0d\n", cycle);
    end
    if (dut.accumulate_start) begin
      $fwrite(log_file, "ACC_START %0d %0d %0d\n", cycle, dut.u_frame_seq.restart_pending,
              dut.u_frame_seq.count);
      if (dumped_frames < 2) begin
        for (int address = 0; address < 64; address++) begin
          $fwrite(log_file, "BANK %0d %0d %016x %016x\n", dumped_frames, address,
                  dut.g_bank[0].bank_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
                  dut.g_bank[1].bank_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
        end
        dumped_frames = dumped_frames + 1;
      end
    end
    if (dut.accumulate_done) begin
      $fwrite(log_file, "ACC_DONE %0d\n", cycle);
    end
    if (dut.accum_enable && (dut.sts_frames == 16'd0)) begin
      $fwrite(log_file, "ACCUM %0d %0d %0d\n", cycle, dut.accum_write, dut.accum_addr);
    end
    if (dut.stat_read) begin
      $fwrite(log_file, "STAT_READ %0d %0d\n", cycle, dut.u_accumulate.active);
    end
    if (dut.accum_enable && dut.accum_write && dut.stat_read) begin
      $fwrite(log_file, "ERROR statistics read during a write\n");
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_frames(input int target);
    while (sts_frames < 16'(target)) begin
      @(posedge core_clk);
    end
  endtask

  // Read one pair over the statistics port and log it
  task automatic read_pair(input int pair, input string tag);
    logic [63:0] word0;
    @(posedge core_clk);
    stat_req <= 1'b1;
    stat_addr <= 8'(pair * 2);
    @(posedge core_clk);
    stat_req <= 1'b0;
    while (!stat_ack) begin
      @(posedge core_clk);
    end
    word0 = stat_rdata;
    $fwrite(log_file, "STAT %s %0d %0d %0d %016x", tag, pair, stat_count, sts_frames, word0);
    @(posedge core_clk);
    if (!stat_ack) begin
      $fwrite(log_file, " ERROR_NO_BEAT1");
    end
    $fwrite(log_file, " %016x\n", stat_rdata);
    @(posedge core_clk);
    if (stat_ack) begin
      $fwrite(log_file, "ERROR stat_ack longer than two beats\n");
    end
  endtask

  initial begin
    if (!$value$plusargs("samples=%s", path)) begin
      $fatal(1, "no +samples file");
    end
    $readmemh(path, samples);
    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "no +log file");
    end
    log_file = $fopen(path, "w");
    if (!$value$plusargs("frames=%d", frames_target)) begin
      frames_target = 16;
    end
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "run";
    end
    if (scenario == "gaps") begin
      valid_every = 3;
    end
    $fwrite(log_file, "MULTIPLIERS %0d\n", MULTIPLIERS);

    // Reset both domains for ten sample periods
    repeat (10) @(posedge sample_clk);
    sample_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_enable = 1'b1;
    repeat (4) @(posedge sample_clk);
    stream_on = 1'b1;
    $display("reset released, samples streaming");

    // Read a pair during the first accumulate phase
    wait (dut.accumulate_start == 1'b1);
    core_cycles(40);
    $fwrite(log_file, "MIDREAD_REQ %0d\n", cycle);
    read_pair(9, "mid");
    $display("read during accumulate answered, frames %0d", sts_frames);

    if (scenario == "reset") begin
      // Reset the sample side in the middle of a load, then during a transform
      wait_frames(3);
      wait (dut.capture_read == 1'b1);
      core_cycles(100);
      $fwrite(log_file, "SAMPLE_RESET_LOAD %0d\n", cycle);
      $display("sample reset during a load");
      sample_rst_n = 1'b0;
      repeat (5) @(posedge sample_clk);
      sample_rst_n = 1'b1;
      wait (dut.fft_active == 1'b1);
      core_cycles(300);
      $fwrite(log_file, "SAMPLE_RESET_FFT %0d %0d\n", cycle, sts_frames);
      $display("sample reset during a transform");
      sample_rst_n = 1'b0;
      repeat (5) @(posedge sample_clk);
      sample_rst_n = 1'b1;
    end else begin
      // Restart the period right after a frame
      wait_frames(6);
      @(posedge core_clk);
      cfg_restart <= 1'b1;
      @(posedge core_clk);
      cfg_restart <= 1'b0;
      $fwrite(log_file, "RESTART %0d %0d\n", cycle, sts_frames);
      $display("restart after frame %0d", sts_frames);
    end

    wait_frames(frames_target - 4);
    read_pair(17, "run");
    read_pair(0, "run");

    // Hold at the period end, then read every pair
    wait_frames(frames_target);
    cfg_hold <= 1'b1;
    core_cycles(4000);
    $fwrite(log_file, "HOLD %0d %0d\n", cycle, sts_frames);
    $display("held after frame %0d, reading all pairs", sts_frames);
    for (int pair = 0; pair < 128; pair++) begin
      read_pair(pair, "final");
    end
    $fwrite(log_file, "STATUS %0d %0d %0d %0d\n", sts_frames, sts_grid_span, sts_max_cycles, sts_done);
    $fclose(log_file);
    $display("bench finished at cycle %0d", cycle);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "timeout");
  end

endmodule
