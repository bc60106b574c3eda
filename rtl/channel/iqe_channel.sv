// Channel partition
module iqe_channel #(parameter int MULTIPLIERS = iqe_pkg::MULTIPLIERS) (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        rx_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_enable,
  input  logic        cfg_hold,
  input  logic        cfg_restart,
  input  logic [3:0]  cfg_period,
  output logic        sts_done,
  output logic [15:0] sts_frames,
  output logic [15:0] sts_grid_span,
  output logic [11:0] sts_max_cycles,
  input  logic        stat_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  stat_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        stat_ack,
  output logic [63:0] stat_rdata,
  output logic [11:0] stat_count
);

  if ((MULTIPLIERS != 2) && (MULTIPLIERS != 4)) begin : g_multipliers_check
    $fatal(1, "iqe_channel: MULTIPLIERS must be 2 or 4");
  end

  logic                         test_enable;
  logic                         core_reset_n;
  logic                         sample_reset_n;
  logic                         handshake_reset_n;
  logic                         enable_reg;
  logic                         hold_reg;
  logic                         restart_reg;
  logic [3:0]                   period_reg;
  logic                         stat_req_reg;
  logic [6:0]                   stat_pair_reg;
  logic                         request;
  logic                         acknowledge;
  logic [15:0]                  grid_index;
  logic                         capture_write_en;
  logic [7:0]                   capture_write_addr;
  logic [31:0]                  capture_write_data;
  logic                         capture_read;
  logic [7:0]                   capture_addr;
  logic [31:0]                  capture_data;
  logic                         fft_start;
  logic                         fft_active;
  logic                         fft_done;
  logic                         stat_busy;
  logic                         accumulate_window;
  logic                         accumulate_start;
  logic                         clear_pass;
  logic                         halve_pass;
  logic [3:0]                   shift;
  logic                         accumulate_done;
  logic [11:0]                  count;
  logic                         window_mult_valid;
  logic [1:0][15:0]             window_mult_a;
  logic [1:0][15:0]             window_mult_b;
  logic                         point_valid;
  logic                         point_upper;
  logic [6:0]                   point_word;
  logic [31:0]                  point;
  logic                         load_bank;
  logic                         pair_valid;
  logic [63:0]                  pair_word0;
  logic [63:0]                  pair_word1;
  logic                         pair_swap;
  logic                         pair_last_stage;
  logic signed [15:0]           twiddle_re;
  logic signed [15:0]           twiddle_im;
  logic                         butterfly_mult_valid;
  logic [MULTIPLIERS-1:0][15:0] butterfly_mult_a;
  logic [MULTIPLIERS-1:0][15:0] butterfly_mult_b;
  logic                         accumulate_mult_valid;
  logic [MULTIPLIERS-1:0][15:0] accumulate_mult_a;
  logic [MULTIPLIERS-1:0][15:0] accumulate_mult_b;
  logic [MULTIPLIERS-1:0][31:0] product;
  logic                         bin_read;
  logic [6:0]                   bin_pair;
  logic                         bin_k_valid;
  logic [31:0]                  bin_k;
  logic                         bin_m_valid;
  logic [31:0]                  bin_m;
  logic [1:0]                   bank_enable;
  logic [1:0]                   bank_write;
  logic [1:0][5:0]              bank_addr;
  logic [1:0][63:0]             bank_write_data;
  logic [1:0][63:0]             bank_read_data;
  logic                         stat_read;
  logic [7:0]                   stat_read_addr;
  logic                         accum_enable;
  logic                         accum_write;
  logic [7:0]                   accum_addr;
  logic [63:0]                  accum_write_data;
  logic [63:0]                  accum_read_data;

  assign test_enable = scan_en | test_mode;

  // Chains are stitched after the floorplan
  assign scan_out = '0;

  // Resets
  iqe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  iqe_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_in_n  (sample_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sample_reset_n)
  );

  iqe_reset_sync u_handshake_reset (
    .clk       (core_clk),
    .rst_in_n  (sample_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_reset_n)
  );

  // Core port registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable_reg    <= 1'b0;
      hold_reg      <= 1'b0;
      restart_reg   <= 1'b0;
      period_reg    <= '0;
      stat_req_reg  <= 1'b0;
      stat_pair_reg <= '0;
    end else begin
      enable_reg    <= cfg_enable;
      hold_reg      <= cfg_hold;
      restart_reg   <= cfg_restart;
      period_reg    <= cfg_period;
      stat_req_reg  <= stat_req;
      stat_pair_reg <= stat_addr[7:1];
    end
  end

  capture u_capture (
    .sample_clk  (sample_clk),
    .rst_n       (sample_reset_n),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .request     (request),
    .acknowledge (acknowledge),
    .grid_index  (grid_index),
    .write_en    (capture_write_en),
    .write_addr  (capture_write_addr),
    .write_data  (capture_write_data)
  );

  iqe_sram_2p_256x32 capture_mem (
    .write_clk   (sample_clk),
    .write_en    (capture_write_en),
    .write_addr  (capture_write_addr),
    .write_data  (capture_write_data),
    .read_clk    (core_clk),
    .read_rst_n  (core_reset_n),
    .test_enable (test_enable),
    .read_en     (capture_read),
    .read_addr   (capture_addr),
    .read_data   (capture_data)
  );

  frame_seq u_frame_seq (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .handshake_rst_n   (handshake_reset_n),
    .test_enable       (test_enable),
    .cfg_enable        (enable_reg),
    .cfg_hold          (hold_reg),
    .cfg_restart       (restart_reg),
    .cfg_period        (period_reg),
    .request           (request),
    .acknowledge       (acknowledge),
    .grid_index        (grid_index),
    .capture_read      (capture_read),
    .capture_addr      (capture_addr),
    .fft_start         (fft_start),
    .fft_done          (fft_done),
    .stat_busy         (stat_busy),
    .accumulate_window (accumulate_window),
    .accumulate_start  (accumulate_start),
    .clear_pass        (clear_pass),
    .halve_pass        (halve_pass),
    .shift             (shift),
    .accumulate_done   (accumulate_done),
    .count             (count),
    .sts_done          (sts_done),
    .sts_frames        (sts_frames),
    .sts_grid_span     (sts_grid_span),
    .sts_max_cycles    (sts_max_cycles)
  );

  window u_window (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .read_valid   (capture_read),
    .read_addr    (capture_addr),
    .capture_data (capture_data),
    .mult_valid   (window_mult_valid),
    .mult_a       (window_mult_a),
    .mult_b       (window_mult_b),
    .product      (product[1:0]),
    .point_valid  (point_valid),
    .point_upper  (point_upper),
    .point_word   (point_word),
    .point        (point)
  );

  fft_agu #(.MULTIPLIERS(MULTIPLIERS)) u_fft_agu (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .point_valid     (point_valid),
    .point_upper     (point_upper),
    .point_word      (point_word),
    .load_bank       (load_bank),
    .fft_start       (fft_start),
    .fft_active      (fft_active),
    .fft_done        (fft_done),
    .pair_valid      (pair_valid),
    .pair_word0      (pair_word0),
    .pair_word1      (pair_word1),
    .pair_swap       (pair_swap),
    .pair_last_stage (pair_last_stage),
    .twiddle_re      (twiddle_re),
    .twiddle_im      (twiddle_im),
    .bin_read        (bin_read),
    .bin_pair        (bin_pair),
    .bin_k_valid     (bin_k_valid),
    .bin_k           (bin_k),
    .bin_m_valid     (bin_m_valid),
    .bin_m           (bin_m),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .bank_read_data  (bank_read_data)
  );

  butterfly #(.MULTIPLIERS(MULTIPLIERS)) u_butterfly (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .fft_active       (fft_active),
    .point_valid      (point_valid),
    .point_upper      (point_upper),
    .point_bank       (load_bank),
    .point            (point),
    .pair_valid       (pair_valid),
    .pair_word0       (pair_word0),
    .pair_word1       (pair_word1),
    .pair_swap        (pair_swap),
    .pair_last_stage  (pair_last_stage),
    .twiddle_re       (twiddle_re),
    .twiddle_im       (twiddle_im),
    .mult_valid       (butterfly_mult_valid),
    .mult_a           (butterfly_mult_a),
    .mult_b           (butterfly_mult_b),
    .product          (product),
    .bank0_write_data (bank_write_data[0]),
    .bank1_write_data (bank_write_data[1])
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    iqe_sram_1p_64x64 bank_mem (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .test_enable (test_enable),
      .enable      (bank_enable[bank]),
      .write       (bank_write[bank]),
      .addr        (bank_addr[bank]),
      .write_data  (bank_write_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  mult_datapath #(.MULTIPLIERS(MULTIPLIERS)) u_mult_datapath (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .window_valid     (window_mult_valid),
    .window_a         (window_mult_a),
    .window_b         (window_mult_b),
    .butterfly_valid  (butterfly_mult_valid),
    .butterfly_a      (butterfly_mult_a),
    .butterfly_b      (butterfly_mult_b),
    .accumulate_valid (accumulate_mult_valid),
    .accumulate_a     (accumulate_mult_a),
    .accumulate_b     (accumulate_mult_b),
    .product          (product)
  );

  accumulate #(.MULTIPLIERS(MULTIPLIERS)) u_accumulate (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .start            (accumulate_start),
    .clear_pass       (clear_pass),
    .halve_pass       (halve_pass),
    .shift            (shift),
    .done             (accumulate_done),
    .bin_read         (bin_read),
    .bin_pair         (bin_pair),
    .bin_k_valid      (bin_k_valid),
    .bin_k            (bin_k),
    .bin_m_valid      (bin_m_valid),
    .bin_m            (bin_m),
    .mult_valid       (accumulate_mult_valid),
    .mult_a           (accumulate_mult_a),
    .mult_b           (accumulate_mult_b),
    .product          (product),
    .stat_read        (stat_read),
    .stat_addr        (stat_read_addr),
    .accum_enable     (accum_enable),
    .accum_write      (accum_write),
    .accum_addr       (accum_addr),
    .accum_write_data (accum_write_data),
    .accum_read_data  (accum_read_data)
  );

  iqe_sram_1p_256x64 accum_mem (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .enable      (accum_enable),
    .write       (accum_write),
    .addr        (accum_addr),
    .write_data  (accum_write_data),
    .read_data   (accum_read_data)
  );

  stat_port u_stat_port (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .request           (stat_req_reg),
    .request_pair      (stat_pair_reg),
    .accumulate_window (accumulate_window),
    .busy              (stat_busy),
    .read              (stat_read),
    .read_addr         (stat_read_addr),
    .accum_read_data   (accum_read_data),
    .count             (count),
    .stat_ack          (stat_ack),
    .stat_rdata        (stat_rdata),
    .stat_count        (stat_count)
  );

endmodule
