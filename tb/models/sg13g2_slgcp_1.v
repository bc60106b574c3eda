// Clock gate cell model for simulation
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire SCE,
  input  wire CLK
);

  reg enable_latched;

  // Latch the enable while the clock is low, as the cell does
  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
