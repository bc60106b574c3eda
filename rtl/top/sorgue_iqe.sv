// Sorgue-IQE top level
module sorgue_iqe (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [63:0] rx_i,
  input  logic [63:0] rx_q,
  input  logic [3:0]  rx_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        tap_valid,
  output logic        tap_first,
  output logic        tap_last,
  output logic [31:0] tap_data,
  input  logic        tap_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  // Register stages between stat_reader and each channel, each way
  localparam int STAT_STAGES_CH0 = 2;
  localparam int STAT_STAGES_CH1 = 2;
  localparam int STAT_STAGES_CH2 = 2;
  localparam int STAT_STAGES_CH3 = 1;

  logic        core_rst_sync_n;
  logic        sample_rst_sync_n;
  logic        test_enable;

  logic [15:0] channel_rx_i [4];
  logic [15:0] channel_rx_q [4];
  logic [3:0]  channel_rx_valid;
  logic [3:0]  cfg_enable;
  logic [3:0]  cfg_hold;
  logic [3:0]  cfg_restart;
  logic [3:0]  cfg_period [4];
  logic [3:0]  sts_done;
  logic [15:0] sts_frames [4];
  logic [15:0] sts_grid_span [4];
  logic [11:0] sts_max_cycles [4];
  logic [3:0]  stat_req;
  logic [7:0]  stat_addr [4];
  logic [3:0]  stat_ack;
  logic [63:0] stat_rdata [4];
  logic [11:0] stat_count [4];

  logic [3:0]  done;
  logic [15:0] frames [4];
  logic [15:0] grid_span [4];
  logic [11:0] max_cycles [4];
  logic [3:0]  issue_req;
  logic [6:0]  issue_pair [4];
  logic [3:0]  reply_valid;
  logic [63:0] reply_data [4];
  logic [11:0] reply_count [4];

  logic [3:0]  enable;
  logic [3:0]  hold;
  logic [3:0]  period_n;
  logic        solver_enable;
  logic [31:0] threshold;
  logic [3:0]  register_restart;
  logic [3:0]  solver_restart;
  logic [3:0]  restart;

  logic        solver_busy;
  logic [1:0]  solver_serving;
  logic [3:0]  taps_valid;
  logic [22:0] packet_info [4];

  logic        solver_stat_req;
  logic [1:0]  solver_stat_channel;
  logic [6:0]  solver_stat_pair;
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

  logic        solver_est_req;
  logic        solver_est_write;
  logic [7:0]  solver_est_addr;
  logic [47:0] solver_est_wdata;
  logic        solver_est_gnt;
  logic        readback_est_use;
  logic [7:0]  readback_est_addr;
  logic        est_enable;
  logic        est_write;
  logic [7:0]  est_addr;
  logic [47:0] est_rdata;

  logic        solver_tap_req;
  logic        solver_tap_write;
  logic [7:0]  solver_tap_addr;
  logic [47:0] solver_tap_wdata;
  logic        solver_tap_gnt;
  logic        readback_tap_use;
  logic [7:0]  readback_tap_addr;
  logic        tap_enable;
  logic        tap_write;
  logic [7:0]  tap_addr;
  logic [47:0] tap_rdata;

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic        word_ready;

  // Synchronize the resets. The core reset also clears the sample inputs, as it
  // clears the channels' capture side.
  iqe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  iqe_reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .rst_in_n  (core_rst_n & sample_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_sync_n)
  );

  assign test_enable = scan_en | test_mode;

  // Tie the top level's own chains low until stitching
  assign scan_out[71:64] = '0;

  assign restart = register_restart | solver_restart;

  // Channel 0
  channel_link #(
    .STAT_STAGES (STAT_STAGES_CH0)
  ) u_link0 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_sync_n),
    .pin_rx_i       (rx_i[15:0]),
    .pin_rx_q       (rx_q[15:0]),
    .pin_rx_valid   (rx_valid[0]),
    .rx_i           (channel_rx_i[0]),
    .rx_q           (channel_rx_q[0]),
    .rx_valid       (channel_rx_valid[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_enable    (test_enable),
    .enable         (enable[0]),
    .hold           (hold[0]),
    .restart        (restart[0]),
    .period         (period_n),
    .cfg_enable     (cfg_enable[0]),
    .cfg_hold       (cfg_hold[0]),
    .cfg_restart    (cfg_restart[0]),
    .cfg_period     (cfg_period[0]),
    .sts_done       (sts_done[0]),
    .sts_frames     (sts_frames[0]),
    .sts_grid_span  (sts_grid_span[0]),
    .sts_max_cycles (sts_max_cycles[0]),
    .done           (done[0]),
    .frames         (frames[0]),
    .grid_span      (grid_span[0]),
    .max_cycles     (max_cycles[0]),
    .issue_req      (issue_req[0]),
    .issue_pair     (issue_pair[0]),
    .stat_req       (stat_req[0]),
    .stat_addr      (stat_addr[0]),
    .stat_ack       (stat_ack[0]),
    .stat_rdata     (stat_rdata[0]),
    .stat_count     (stat_count[0]),
    .reply_valid    (reply_valid[0]),
    .reply_data     (reply_data[0]),
    .reply_count    (reply_count[0])
  );

  iqe_channel u_channel0 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .rx_i           (channel_rx_i[0]),
    .rx_q           (channel_rx_q[0]),
    .rx_valid       (channel_rx_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[0]),
    .cfg_hold       (cfg_hold[0]),
    .cfg_restart    (cfg_restart[0]),
    .cfg_period     (cfg_period[0]),
    .sts_done       (sts_done[0]),
    .sts_frames     (sts_frames[0]),
    .sts_grid_span  (sts_grid_span[0]),
    .sts_max_cycles (sts_max_cycles[0]),
    .stat_req       (stat_req[0]),
    .stat_addr      (stat_addr[0]),
    .stat_ack       (stat_ack[0]),
    .stat_rdata     (stat_rdata[0]),
    .stat_count     (stat_count[0])
  );

  // Channel 1
  channel_link #(
    .STAT_STAGES (STAT_STAGES_CH1)
  ) u_link1 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_sync_n),
    .pin_rx_i       (rx_i[31:16]),
    .pin_rx_q       (rx_q[31:16]),
    .pin_rx_valid   (rx_valid[1]),
    .rx_i           (channel_rx_i[1]),
    .rx_q           (channel_rx_q[1]),
    .rx_valid       (channel_rx_valid[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_enable    (test_enable),
    .enable         (enable[1]),
    .hold           (hold[1]),
    .restart        (restart[1]),
    .period         (period_n),
    .cfg_enable     (cfg_enable[1]),
    .cfg_hold       (cfg_hold[1]),
    .cfg_restart    (cfg_restart[1]),
    .cfg_period     (cfg_period[1]),
    .sts_done       (sts_done[1]),
    .sts_frames     (sts_frames[1]),
    .sts_grid_span  (sts_grid_span[1]),
    .sts_max_cycles (sts_max_cycles[1]),
    .done           (done[1]),
    .frames         (frames[1]),
    .grid_span      (grid_span[1]),
    .max_cycles     (max_cycles[1]),
    .issue_req      (issue_req[1]),
    .issue_pair     (issue_pair[1]),
    .stat_req       (stat_req[1]),
    .stat_addr      (stat_addr[1]),
    .stat_ack       (stat_ack[1]),
    .stat_rdata     (stat_rdata[1]),
    .stat_count     (stat_count[1]),
    .reply_valid    (reply_valid[1]),
    .reply_data     (reply_data[1]),
    .reply_count    (reply_count[1])
  );

  iqe_channel u_channel1 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .rx_i           (channel_rx_i[1]),
    .rx_q           (channel_rx_q[1]),
    .rx_valid       (channel_rx_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[1]),
    .cfg_hold       (cfg_hold[1]),
    .cfg_restart    (cfg_restart[1]),
    .cfg_period     (cfg_period[1]),
    .sts_done       (sts_done[1]),
    .sts_frames     (sts_frames[1]),
    .sts_grid_span  (sts_grid_span[1]),
    .sts_max_cycles (sts_max_cycles[1]),
    .stat_req       (stat_req[1]),
    .stat_addr      (stat_addr[1]),
    .stat_ack       (stat_ack[1]),
    .stat_rdata     (stat_rdata[1]),
    .stat_count     (stat_count[1])
  );

  // Channel 2
  channel_link #(
    .STAT_STAGES (STAT_STAGES_CH2)
  ) u_link2 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_sync_n),
    .pin_rx_i       (rx_i[47:32]),
    .pin_rx_q       (rx_q[47:32]),
    .pin_rx_valid   (rx_valid[2]),
    .rx_i           (channel_rx_i[2]),
    .rx_q           (channel_rx_q[2]),
    .rx_valid       (channel_rx_valid[2]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_enable    (test_enable),
    .enable         (enable[2]),
    .hold           (hold[2]),
    .restart        (restart[2]),
    .period         (period_n),
    .cfg_enable     (cfg_enable[2]),
    .cfg_hold       (cfg_hold[2]),
    .cfg_restart    (cfg_restart[2]),
    .cfg_period     (cfg_period[2]),
    .sts_done       (sts_done[2]),
    .sts_frames     (sts_frames[2]),
    .sts_grid_span  (sts_grid_span[2]),
    .sts_max_cycles (sts_max_cycles[2]),
    .done           (done[2]),
    .frames         (frames[2]),
    .grid_span      (grid_span[2]),
    .max_cycles     (max_cycles[2]),
    .issue_req      (issue_req[2]),
    .issue_pair     (issue_pair[2]),
    .stat_req       (stat_req[2]),
    .stat_addr      (stat_addr[2]),
    .stat_ack       (stat_ack[2]),
    .stat_rdata     (stat_rdata[2]),
    .stat_count     (stat_count[2]),
    .reply_valid    (reply_valid[2]),
    .reply_data     (reply_data[2]),
    .reply_count    (reply_count[2])
  );

  iqe_channel u_channel2 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .rx_i           (channel_rx_i[2]),
    .rx_q           (channel_rx_q[2]),
    .rx_valid       (channel_rx_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[2]),
    .cfg_hold       (cfg_hold[2]),
    .cfg_restart    (cfg_restart[2]),
    .cfg_period     (cfg_period[2]),
    .sts_done       (sts_done[2]),
    .sts_frames     (sts_frames[2]),
    .sts_grid_span  (sts_grid_span[2]),
    .sts_max_cycles (sts_max_cycles[2]),
    .stat_req       (stat_req[2]),
    .stat_addr      (stat_addr[2]),
    .stat_ack       (stat_ack[2]),
    .stat_rdata     (stat_rdata[2]),
    .stat_count     (stat_count[2])
  );

  // Channel 3
  channel_link #(
    .STAT_STAGES (STAT_STAGES_CH3)
  ) u_link3 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_sync_n),
    .pin_rx_i       (rx_i[63:48]),
    .pin_rx_q       (rx_q[63:48]),
    .pin_rx_valid   (rx_valid[3]),
    .rx_i           (channel_rx_i[3]),
    .rx_q           (channel_rx_q[3]),
    .rx_valid       (channel_rx_valid[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_enable    (test_enable),
    .enable         (enable[3]),
    .hold           (hold[3]),
    .restart        (restart[3]),
    .period         (period_n),
    .cfg_enable     (cfg_enable[3]),
    .cfg_hold       (cfg_hold[3]),
    .cfg_restart    (cfg_restart[3]),
    .cfg_period     (cfg_period[3]),
    .sts_done       (sts_done[3]),
    .sts_frames     (sts_frames[3]),
    .sts_grid_span  (sts_grid_span[3]),
    .sts_max_cycles (sts_max_cycles[3]),
    .done           (done[3]),
    .frames         (frames[3]),
    .grid_span      (grid_span[3]),
    .max_cycles     (max_cycles[3]),
    .issue_req      (issue_req[3]),
    .issue_pair     (issue_pair[3]),
    .stat_req       (stat_req[3]),
    .stat_addr      (stat_addr[3]),
    .stat_ack       (stat_ack[3]),
    .stat_rdata     (stat_rdata[3]),
    .stat_count     (stat_count[3]),
    .reply_valid    (reply_valid[3]),
    .reply_data     (reply_data[3]),
    .reply_count    (reply_count[3])
  );

  iqe_channel u_channel3 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .rx_i           (channel_rx_i[3]),
    .rx_q           (channel_rx_q[3]),
    .rx_valid       (channel_rx_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[3]),
    .cfg_hold       (cfg_hold[3]),
    .cfg_restart    (cfg_restart[3]),
    .cfg_period     (cfg_period[3]),
    .sts_done       (sts_done[3]),
    .sts_frames     (sts_frames[3]),
    .sts_grid_span  (sts_grid_span[3]),
    .sts_max_cycles (sts_max_cycles[3]),
    .stat_req       (stat_req[3]),
    .stat_addr      (stat_addr[3]),
    .stat_ack       (stat_ack[3]),
    .stat_rdata     (stat_rdata[3]),
    .stat_count     (stat_count[3])
  );

  // Registers
  reg_if u_reg_if (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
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

  // Statistics reader
  stat_reader u_stat_reader (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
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

  // Solver
  solver u_solver (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (test_enable),
    .solver_enable (solver_enable),
    .period_n      (period_n),
    .threshold     (threshold),
    .sts_done      (done),
    .restart       (solver_restart),
    .busy          (solver_busy),
    .serving       (solver_serving),
    .taps_valid    (taps_valid),
    .packet_info   (packet_info),
    .stat_req      (solver_stat_req),
    .stat_channel  (solver_stat_channel),
    .stat_pair     (solver_stat_pair),
    .stat_valid    (solver_stat_valid),
    .stat_pk       (solver_stat_pk),
    .stat_pm       (solver_stat_pm),
    .stat_cr       (solver_stat_cr),
    .stat_ci       (solver_stat_ci),
    .stat_count    (solver_stat_count),
    .est_req       (solver_est_req),
    .est_write     (solver_est_write),
    .est_addr      (solver_est_addr),
    .est_wdata     (solver_est_wdata),
    .est_gnt       (solver_est_gnt),
    .est_rdata     (est_rdata),
    .tap_req       (solver_tap_req),
    .tap_write     (solver_tap_write),
    .tap_addr      (solver_tap_addr),
    .tap_wdata     (solver_tap_wdata),
    .tap_gnt       (solver_tap_gnt),
    .tap_rdata     (tap_rdata),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_data     (word_data),
    .word_ready    (word_ready)
  );

  // Estimate memory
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
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (test_enable),
    .enable      (est_enable),
    .write       (est_write),
    .addr        (est_addr),
    .write_data  (solver_est_wdata),
    .read_data   (est_rdata)
  );

  // Tap memory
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
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (test_enable),
    .enable      (tap_enable),
    .write       (tap_write),
    .addr        (tap_addr),
    .write_data  (solver_tap_wdata),
    .read_data   (tap_rdata)
  );

  // Tap link
  tap_tx u_tap_tx (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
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

endmodule
