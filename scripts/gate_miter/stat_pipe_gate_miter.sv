// Statistics pipeline against a copy whose gates take the inverted test enable
module stat_pipe_gate_miter #(
  parameter bit BREAK_COPY = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       in_valid,
  input  logic [3:0] in_data
);

  logic       valid_ref;
  logic       valid_inv;
  logic [3:0] data_ref;
  logic [3:0] data_inv;
  logic       started;

  stat_pipe #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (valid_ref),
    .out_data    (data_ref)
  );

  stat_pipe #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_inv (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (~test_enable),
    .in_valid    (in_valid),
    .in_data     (in_data ^ {3'd0, BREAK_COPY}),
    .out_valid   (valid_inv),
    .out_data    (data_inv)
  );

  // Start with both copies in reset and the clock low
  initial assume (!rst_n);
  initial assume (!clk);
  initial started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // Compare the valid bit always, and the data while valid
  always @* begin
    if (started) begin
      assert (valid_ref == valid_inv);
      if (valid_ref) begin
        assert (data_ref == data_inv);
      end
    end
  end

endmodule
