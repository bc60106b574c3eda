// Tap link transmitter
module tap_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [31:0] word_data,
  output logic        word_ready,
  input  logic        tap_ready,
  output logic        tap_valid,
  output logic        tap_first,
  output logic        tap_last,
  output logic [31:0] tap_data
);

  logic        skid_valid;
  logic        skid_first;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        word_taken;
  logic        port_free;
  logic        port_load;
  logic        skid_load;
  logic        port_clk;
  logic        skid_clk;

  // Take a word only while the skid register is empty, which keeps word_ready a flop
  assign word_ready = ~skid_valid;
  assign word_taken = word_valid & ~skid_valid;

  // Keep tap_ready to these few gates because it arrives late from the filter
  assign port_free = ~tap_valid | tap_ready;
  assign port_load = port_free & (skid_valid | word_taken);
  assign skid_load = word_taken & ~port_free;

  // Track the port and skid words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tap_valid  <= ~port_free | skid_valid | word_taken;
      skid_valid <= (skid_valid | word_taken) & ~port_free;
    end
  end

  // Port word
  iqe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_first <= 1'b0;
      tap_last  <= 1'b0;
      tap_data  <= '0;
    end else if (port_load) begin
      if (skid_valid) begin
        tap_first <= skid_first;
        tap_last  <= skid_last;
        tap_data  <= skid_data;
      end else begin
        tap_first <= word_first;
        tap_last  <= word_last;
        tap_data  <= word_data;
      end
    end
  end

  // Skid word, held while the port stalls
  iqe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_first <= word_first;
      skid_last  <= word_last;
      skid_data  <= word_data;
    end
  end

endmodule
