// Statistics request and reply holder
module stat_client (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        req,
  input  logic [1:0]  channel,
  input  logic [6:0]  pair,
  input  logic        grant,
  output logic        pending,
  output logic        issued,
  output logic [1:0]  channel_q,
  output logic [6:0]  pair_q,
  input  logic [3:0]  reply_valid,
  input  logic [63:0] reply_data [4],
  input  logic [11:0] reply_count [4],
  output logic        result_valid,
  output logic [31:0] result_pk,
  output logic [31:0] result_pm,
  output logic [31:0] result_cr,
  output logic [31:0] result_ci,
  output logic [11:0] result_count
);

  logic        second_beat;
  logic        reply_seen;
  logic        load_first;
  logic        load_second;
  logic [63:0] selected_data;
  logic        first_clk;
  logic        second_clk;

  assign reply_seen    = issued & reply_valid[channel_q];
  assign load_first    = reply_seen & ~second_beat;
  assign load_second   = reply_seen & second_beat;
  assign selected_data = reply_data[channel_q];

  // Hold the request until granted, then until its second beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      issued       <= 1'b0;
      second_beat  <= 1'b0;
      result_valid <= 1'b0;
      channel_q    <= '0;
      pair_q       <= '0;
    end else begin
      if (req) begin
        pending   <= 1'b1;
        channel_q <= channel;
        pair_q    <= pair;
      end else if (grant) begin
        pending <= 1'b0;
      end
      if (grant) begin
        issued <= 1'b1;
      end else if (load_second) begin
        issued <= 1'b0;
      end
      if (reply_seen) begin
        second_beat <= ~second_beat;
      end
      result_valid <= load_second;
    end
  end

  // Beat 0: PK, PM and the count
  iqe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pk    <= '0;
      result_pm    <= '0;
      result_count <= '0;
    end else if (load_first) begin
      result_pk    <= selected_data[63:32];
      result_pm    <= selected_data[31:0];
      result_count <= reply_count[channel_q];
    end
  end

  // Beat 1: CR and CI
  iqe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_cr <= '0;
      result_ci <= '0;
    end else if (load_second) begin
      result_cr <= selected_data[63:32];
      result_ci <= selected_data[31:0];
    end
  end

endmodule
