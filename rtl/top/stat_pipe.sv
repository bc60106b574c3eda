// Statistics bus pipeline
module stat_pipe #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             valid_in;
    logic [WIDTH-1:0] data_in;
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             data_clk;

    if (stage == 0) begin : g_head
      assign valid_in = in_valid;
      assign data_in  = in_data;
    end else begin : g_body
      assign valid_in = g_stage[stage-1].valid_q;
      assign data_in  = g_stage[stage-1].data_q;
    end

    // Clock the data only with a valid beat
    iqe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in;
      end
    end

    always_ff @(posedge data_clk) begin
      data_q <= data_in;
    end
  end

  assign out_valid = g_stage[STAGES-1].valid_q;
  assign out_data  = g_stage[STAGES-1].data_q;

endmodule
