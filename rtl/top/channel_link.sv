// Top-level side of one channel
module channel_link #(
  parameter int STAT_STAGES = 2
) (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [15:0] pin_rx_i,
  input  logic [15:0] pin_rx_q,
  input  logic        pin_rx_valid,
  output logic [15:0] rx_i,
  output logic [15:0] rx_q,
  output logic        rx_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        hold,
  input  logic        restart,
  input  logic [3:0]  period,
  output logic        cfg_enable,
  output logic        cfg_hold,
  output logic        cfg_restart,
  output logic [3:0]  cfg_period,
  input  logic        sts_done,
  input  logic [15:0] sts_frames,
  input  logic [15:0] sts_grid_span,
  input  logic [11:0] sts_max_cycles,
  output logic        done,
  output logic [15:0] frames,
  output logic [15:0] grid_span,
  output logic [11:0] max_cycles,
  input  logic        issue_req,
  input  logic [6:0]  issue_pair,
  output logic        stat_req,
  output logic [7:0]  stat_addr,
  input  logic        stat_ack,
  input  logic [63:0] stat_rdata,
  input  logic [11:0] stat_count,
  output logic        reply_valid,
  output logic [63:0] reply_data,
  output logic [11:0] reply_count
);

  // Register the samples
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= pin_rx_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    rx_i <= pin_rx_i;
    rx_q <= pin_rx_q;
  end

  // Register the configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable  <= 1'b1;
      cfg_hold    <= 1'b0;
      cfg_restart <= 1'b0;
      cfg_period  <= 4'd4;
    end else begin
      cfg_enable  <= enable;
      cfg_hold    <= hold;
      cfg_restart <= restart;
      cfg_period  <= period;
    end
  end

  // Register the status
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done       <= 1'b0;
      frames     <= '0;
      grid_span  <= '0;
      max_cycles <= '0;
    end else begin
      done       <= sts_done;
      frames     <= sts_frames;
      grid_span  <= sts_grid_span;
      max_cycles <= sts_max_cycles;
    end
  end

  // Pipeline the statistics port both ways
  stat_pipe #(
    .WIDTH  (7),
    .STAGES (STAT_STAGES)
  ) u_request_pipe (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (issue_req),
    .in_data     (issue_pair),
    .out_valid   (stat_req),
    .out_data    (stat_addr[7:1])
  );

  assign stat_addr[0] = 1'b0;

  stat_pipe #(
    .WIDTH  (76),
    .STAGES (STAT_STAGES)
  ) u_reply_pipe (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (stat_ack),
    .in_data     ({stat_rdata, stat_count}),
    .out_valid   (reply_valid),
    .out_data    ({reply_data, reply_count})
  );

endmodule
