// Frame window
module window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             read_valid,
  input  logic [7:0]       read_addr,
  input  logic [31:0]      capture_data,
  output logic             mult_valid,
  output logic [1:0][15:0] mult_a,
  output logic [1:0][15:0] mult_b,
  input  logic [1:0][31:0] product,
  output logic             point_valid,
  output logic             point_upper,
  output logic [6:0]       point_word,
  output logic [31:0]      point
);

  logic [7:0]  index;
  logic [14:0] rom_coefficient;
  logic [14:0] coefficient;
  logic [3:0]  valid_line;
  logic [3:0]  upper_line;
  logic [3:0][6:0] word_line;
  logic            coefficient_load;
  logic            coefficient_clk;

  // Gate the index and coefficient outside the load
  assign coefficient_load = read_valid | valid_line[0];

  iqe_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load),
    .test_enable (test_enable),
    .gated_clk   (coefficient_clk)
  );

  // Fold the sample number onto the symmetric half
  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (read_valid) begin
      index <= read_addr[7] ? 8'(9'd256 - {1'b0, read_addr}) : read_addr;
    end
  end

  window_rom u_rom (
    .index       (index),
    .coefficient (rom_coefficient)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else if (valid_line[0]) begin
      coefficient <= rom_coefficient;
    end
  end

  // Track each sample to its product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      upper_line <= '0;
      word_line  <= '0;
    end else begin
      valid_line <= {valid_line[2:0], read_valid};
      upper_line <= {upper_line[2:0], read_addr[7]};
      word_line  <= {word_line[2:0], read_addr[6:0]};
    end
  end

  // Multiply both parts by the coefficient
  assign mult_valid = valid_line[1];
  assign mult_a[0] = capture_data[31:16];
  assign mult_a[1] = capture_data[15:0];
  assign mult_b[0] = {1'b0, coefficient};
  assign mult_b[1] = {1'b0, coefficient};

  // Round by 2^15, the result always fits 16 bits

  assign point_valid = valid_line[3];
  assign point_upper = upper_line[3];
  assign point_word  = word_line[3];
  assign point[31:16] = 16'((signed'(product[0]) + 32'sd16384) >>> 15);
  assign point[15:0]  = 16'((signed'(product[1]) + 32'sd16384) >>> 15);

endmodule
