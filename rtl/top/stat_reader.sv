// Statistics reader
module stat_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        solver_req,
  input  logic [1:0]  solver_channel,
  input  logic [6:0]  solver_pair,
  output logic        solver_valid,
  output logic [31:0] solver_pk,
  output logic [31:0] solver_pm,
  output logic [31:0] solver_cr,
  output logic [31:0] solver_ci,
  output logic [11:0] solver_count,
  input  logic        readback_req,
  input  logic [1:0]  readback_channel,
  input  logic [6:0]  readback_pair,
  output logic        readback_valid,
  output logic [31:0] readback_pk,
  output logic [31:0] readback_pm,
  output logic [31:0] readback_cr,
  output logic [31:0] readback_ci,
  output logic [11:0] readback_count,
  output logic [3:0]  issue_req,
  output logic [6:0]  issue_pair [4],
  input  logic [3:0]  reply_valid,
  input  logic [63:0] reply_data [4],
  input  logic [11:0] reply_count [4]
);

  logic       solver_pending;
  logic       solver_issued;
  logic [1:0] solver_channel_q;
  logic [6:0] solver_pair_q;
  logic       solver_grant;
  logic       readback_pending;
  logic       readback_issued;
  logic [1:0] readback_channel_q;
  logic [6:0] readback_pair_q;
  logic       readback_grant;
  logic       same_channel;

  stat_client u_solver_client (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .req          (solver_req),
    .channel      (solver_channel),
    .pair         (solver_pair),
    .grant        (solver_grant),
    .pending      (solver_pending),
    .issued       (solver_issued),
    .channel_q    (solver_channel_q),
    .pair_q       (solver_pair_q),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .reply_count  (reply_count),
    .result_valid (solver_valid),
    .result_pk    (solver_pk),
    .result_pm    (solver_pm),
    .result_cr    (solver_cr),
    .result_ci    (solver_ci),
    .result_count (solver_count)
  );

  stat_client u_readback_client (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .req          (readback_req),
    .channel      (readback_channel),
    .pair         (readback_pair),
    .grant        (readback_grant),
    .pending      (readback_pending),
    .issued       (readback_issued),
    .channel_q    (readback_channel_q),
    .pair_q       (readback_pair_q),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .reply_count  (reply_count),
    .result_valid (readback_valid),
    .result_pk    (readback_pk),
    .result_pm    (readback_pm),
    .result_cr    (readback_cr),
    .result_ci    (readback_ci),
    .result_count (readback_count)
  );

  // Let a read-back overtake the solver's next request, never one in flight
  assign same_channel   = solver_channel_q == readback_channel_q;
  assign readback_grant = readback_pending & ~(solver_issued & same_channel);
  assign solver_grant   = solver_pending & ~((readback_pending | readback_issued) & same_channel);

  // Send each grant to its channel
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      issue_req[channel]  = (readback_grant & (readback_channel_q == 2'(channel)))
                          | (solver_grant & (solver_channel_q == 2'(channel)));
      issue_pair[channel] = (readback_grant & (readback_channel_q == 2'(channel)))
                          ? readback_pair_q : solver_pair_q;
    end
  end

endmodule
