// Capture memory wrapper
module iqe_sram_2p_256x32 (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        test_enable,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_done;
  logic        reset_done;
  logic        read_load;
  logic        read_data_clk;

  // Port A writes on the sample clock, port B reads on the core clock. Port B sets
  // its read data only at an edge with MEN and REN high, which is a read here.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Note the last read and the first cycle out of reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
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
    .clk         (read_clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  // Register read data at the pin edge, because clock to output is over 5 ns
  always_ff @(posedge read_data_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
