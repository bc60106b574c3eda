// Shared multiplier datapath
module mult_datapath #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 window_valid,
  input  logic [1:0][15:0]                     window_a,
  input  logic [1:0][15:0]                     window_b,
  input  logic                                 butterfly_valid,
  input  logic [MULTIPLIERS-1:0][15:0]         butterfly_a,
  input  logic [MULTIPLIERS-1:0][15:0]         butterfly_b,
  input  logic                                 accumulate_valid,
  input  logic [MULTIPLIERS-1:0][15:0]         accumulate_a,
  input  logic [MULTIPLIERS-1:0][15:0]         accumulate_b,
  output logic [MULTIPLIERS-1:0][31:0]         product
);

  logic                                 operand_load;
  logic                                 operand_loaded;
  logic                                 operand_clk;
  logic                                 product_clk;
  logic [MULTIPLIERS-1:0][15:0]         operand_a_next;
  logic [MULTIPLIERS-1:0][15:0]         operand_b_next;
  logic [MULTIPLIERS-1:0][15:0]         operand_a;
  logic [MULTIPLIERS-1:0][15:0]         operand_b;

  assign operand_load = window_valid | butterfly_valid | accumulate_valid;

  // Select the operands of the active phase
  always_comb begin
    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      operand_a_next[lane] = ({16{butterfly_valid}} & butterfly_a[lane]) | ({16{accumulate_valid}} & accumulate_a[lane]);
      operand_b_next[lane] = ({16{butterfly_valid}} & butterfly_b[lane]) | ({16{accumulate_valid}} & accumulate_b[lane]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      operand_a_next[lane] = operand_a_next[lane] | ({16{window_valid}} & window_a[lane]);
      operand_b_next[lane] = operand_b_next[lane] | ({16{window_valid}} & window_b[lane]);
    end
  end

  // Gate the operand registers
  iqe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_loaded <= 1'b0;
    end else begin
      operand_loaded <= operand_load;
    end
  end

  // Gate the product registers
  iqe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_loaded),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // Multiply, one stage between registers
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      for (int lane = 0; lane < MULTIPLIERS; lane++) begin
        product[lane] <= 32'($signed(operand_a[lane]) * $signed(operand_b[lane]));
      end
    end
  end

endmodule
