// Solver divider
module solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [57:0] numerator,
  input  logic [32:0] denominator,
  input  logic [1:0]  length,
  output logic        done,
  output logic [25:0] quotient
);

  // Quotient lengths
  localparam logic [1:0] LENGTH_12 = 2'd0;
  localparam logic [1:0] LENGTH_24 = 2'd1;

  logic [57:0] work;
  logic [32:0] divisor;
  logic [32:0] remainder;
  logic [1:0]  length_q;
  logic [3:0]  count;
  logic        prepare;
  logic        running;
  logic        overflow;

  logic [45:0] high;
  logic [57:0] aligned;
  logic [3:0]  pairs;
  logic        high_overflow;
  logic [33:0] first_trial;
  logic [33:0] first_difference;
  logic [32:0] first_remainder;
  logic [33:0] second_trial;
  logic [33:0] second_difference;
  logic [32:0] second_remainder;
  logic [25:0] mask;
  logic        operand_clk;
  logic        step_load;
  logic        step_clk;

  // Split the numerator at the quotient length
  always_comb begin
    case (length_q)
      LENGTH_12: begin
        high    = work[57:12];
        aligned = {work[11:0], 46'd0};
        pairs   = 4'd6;
        mask    = 26'h0000fff;
      end
      LENGTH_24: begin
        high    = {12'd0, work[57:24]};
        aligned = {work[23:0], 34'd0};
        pairs   = 4'd12;
        mask    = 26'h0ffffff;
      end
      default: begin
        high    = {14'd0, work[57:26]};
        aligned = {work[25:0], 32'd0};
        pairs   = 4'd13;
        mask    = 26'h3ffffff;
      end
    endcase
  end

  // The quotient does not fit when the high part reaches the divisor
  assign high_overflow = (high[45:33] != 13'd0) || (high[32:0] >= divisor);

  // Two restoring steps a cycle. The remainder stays below the divisor, so a trial is below
  // twice the divisor and its difference fits 34 bits with the sign on top.
  assign first_trial       = {remainder, work[57]};
  assign first_difference  = first_trial - {1'b0, divisor};
  assign first_remainder   = first_difference[33] ? first_trial[32:0] : first_difference[32:0];
  assign second_trial      = {first_remainder, work[56]};
  assign second_difference = second_trial - {1'b0, divisor};
  assign second_remainder  = second_difference[33] ? second_trial[32:0] : second_difference[32:0];

  // Sequence the division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare  <= 1'b0;
      running  <= 1'b0;
      overflow <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        prepare  <= 1'b1;
        running  <= 1'b0;
        overflow <= 1'b0;
      end else if (prepare) begin
        prepare  <= 1'b0;
        overflow <= high_overflow;
        running  <= ~high_overflow;
        done     <= high_overflow;
      end else if (running) begin
        if (count == 4'd1) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // Gate the divisor outside a start
  iqe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor  <= '0;
      length_q <= '0;
    end else if (start) begin
      divisor  <= denominator;
      length_q <= length;
    end
  end

  // Gate the working registers outside a division
  assign step_load = start | prepare | running;

  iqe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      work      <= '0;
      remainder <= '0;
      count     <= '0;
    end else begin
      if (start) begin
        work <= numerator;
      end else if (prepare) begin
        remainder <= high[32:0];
        work      <= aligned;
        count     <= pairs;
      end else if (running) begin
        remainder <= second_remainder;
        work      <= {work[55:0], ~first_difference[33], ~second_difference[33]};
        count     <= count - 4'd1;
      end
    end
  end

  // Saturate to all ones when the quotient does not fit
  assign quotient = overflow ? mask : (work[25:0] & mask);

endmodule
