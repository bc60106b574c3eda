// Accumulator memory wrapper
module iqe_sram_1p_256x64 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              enable,
  input  logic              write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        read_en;
  logic        read_done;
  logic        reset_done;
  logic        read_load;
  logic        read_data_clk;

  // The macro sets its read data only at an edge with MEN and REN high. REN stays
  // low in a write, so the read data hold from one read to the next.
  assign read_en = enable & ~write;

  // Single port: a cycle either reads or writes a whole word
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Note the last read and the first cycle out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done  <= 1'b0;
      reset_done <= 1'b0;
    end else begin
      read_done  <= read_en;
      reset_done <= 1'b1;
    end
  end

  assign read_load = read_done | ~reset_done;

  // Gate the read data between reads
  // The register has no enable of its own, so that the macro's late output meets no
  // multiplexer; the gate alone holds it, and in test mode it loads in every cycle
  // as before.
  iqe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  // Register read data at the pin edge, because clock to output is over 5 ns
  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
