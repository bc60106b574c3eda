// Solver multiply-accumulate unit
module solver_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               issue,
  input  logic signed [25:0] operand_a,
  input  logic signed [24:0] operand_b,
  input  logic [1:0]         target,
  input  logic               subtract,
  input  logic               load,
  input  logic               add_external,
  input  logic               dual,
  input  logic [3:0]         tag,
  output logic [3:0]         tag_now,
  input  logic signed [53:0] external,
  input  logic [1:0]         read_select,
  output logic signed [53:0] read_value,
  output logic signed [25:0] product_rounded,
  output logic               idle
);

  logic signed [25:0] operand_a_q;
  logic signed [24:0] operand_b_q;
  logic               valid_1;
  logic [1:0]         target_1;
  logic               subtract_1;
  logic               load_1;
  logic               add_external_1;
  logic               dual_1;
  logic [3:0]         tag_1;

  logic signed [50:0] product;
  logic               valid_2;
  logic [1:0]         target_2;
  logic               subtract_2;
  logic               load_2;
  logic               add_external_2;
  logic               dual_2;
  logic [3:0]         tag_2;

  logic signed [53:0] accumulator [4];
  logic signed [53:0] base;
  logic signed [53:0] addend;
  logic signed [53:0] sum;
  logic [1:0]         partner;
  logic signed [53:0] partner_sum;
  logic signed [35:0] product_high;
  logic [3:0]         accumulator_load;
  logic [3:0]         accumulator_clk;

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_q    <= '0;
      operand_b_q    <= '0;
      valid_1        <= 1'b0;
      target_1       <= '0;
      subtract_1     <= 1'b0;
      load_1         <= 1'b0;
      add_external_1 <= 1'b0;
      dual_1         <= 1'b0;
      tag_1          <= '0;
    end else begin
      operand_a_q    <= operand_a;
      operand_b_q    <= operand_b;
      valid_1        <= issue;
      target_1       <= target;
      subtract_1     <= subtract;
      load_1         <= load;
      add_external_1 <= add_external;
      dual_1         <= dual;
      tag_1          <= tag;
    end
  end

  // Multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product        <= '0;
      valid_2        <= 1'b0;
      target_2       <= '0;
      subtract_2     <= 1'b0;
      load_2         <= 1'b0;
      add_external_2 <= 1'b0;
      dual_2         <= 1'b0;
      tag_2          <= '0;
    end else begin
      product        <= operand_a_q * operand_b_q;
      valid_2        <= valid_1;
      target_2       <= target_1;
      subtract_2     <= subtract_1;
      load_2         <= load_1;
      add_external_2 <= add_external_1;
      dual_2         <= dual_1;
      tag_2          <= tag_1;
    end
  end

  // Accumulate into the target, from the external value on a load
  assign base   = load_2 ? external : accumulator[target_2];
  assign addend = add_external_2 ? external : 54'(product);
  assign sum    = subtract_2 ? base - addend : base + addend;

  // A dual step also adds the product to the odd partner of an even target
  assign partner     = {target_2[1], 1'b1};
  assign partner_sum = (load_2 ? external : accumulator[partner]) + 54'(product);

  // Gate each accumulator outside the steps that write it. One gate for all four would be
  // open in almost every cycle of a fit pass.
  for (genvar i = 0; i < 4; i++) begin : g_accumulator
    assign accumulator_load[i] = valid_2 & ((target_2 == 2'(i)) | (dual_2 & (partner == 2'(i))));

    iqe_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulator_load[i]),
      .test_enable (test_enable),
      .gated_clk   (accumulator_clk[i])
    );

    always_ff @(posedge accumulator_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[i] <= '0;
      end else if (valid_2) begin
        if (target_2 == 2'(i)) begin
          accumulator[i] <= sum;
        end
        if (dual_2 && partner == 2'(i)) begin
          accumulator[i] <= partner_sum;
        end
      end
    end
  end

  // Round the product to 2^-15, for operands that come straight back
  assign product_high    = product[50:15];
  assign product_rounded = 26'(product_high + 36'(product[14]));

  assign tag_now    = tag_2;
  assign read_value = accumulator[read_select];
  assign idle       = ~valid_1 & ~valid_2;

endmodule
