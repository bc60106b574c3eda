// Bench model of a 256 x 48 memory behind its wrapper
module tb_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [47:0] words [256];
  logic [47:0] macro_out;

  // Start from random contents, as a memory does after power-up
  initial begin
    for (int i = 0; i < 256; i++) begin
      words[i] = {$urandom, $urandom} & 48'hffffffffffff;
    end
    macro_out = '0;
    read_data = '0;
  end

  // A read sampled at one edge gives read data after the next one
  always @(posedge clk) begin
    if (enable && write) begin
      words[addr] <= write_data;
    end
    if (enable && !write) begin
      macro_out <= words[addr];
    end
    read_data <= macro_out;
  end

endmodule
