// Statistics read port with a gate that misses a load
module stat_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic [6:0]  request_pair,
  input  logic        accumulate_window,
  output logic        busy,
  output logic        read,
  output logic [7:0]  read_addr,
  input  logic [63:0] accum_read_data,
  input  logic [11:0] count,
  output logic        stat_ack,
  output logic [63:0] stat_rdata,
  output logic [11:0] stat_count
);

  logic       pending;
  logic [6:0] pair;
  logic       second;
  logic [3:0] data_line;
  logic       reply_clk;

  // Hold a request until the accumulate phase is over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pair    <= '0;
      second  <= 1'b0;
    end else begin
      second <= read & ~second;
      if (request) begin
        pending <= 1'b1;
        pair    <= request_pair;
      end else if (read && second) begin
        pending <= 1'b0;
      end
    end
  end

  // Read both words of the pair in consecutive cycles
  assign read = pending & (second | ~accumulate_window);
  assign read_addr = {pair, second};
  assign busy = read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_line <= '0;
    end else begin
      data_line <= {data_line[2:0], read};
    end
  end

  // Reply beats, straight from flops to the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= data_line[2];
    end
  end

  // Clock the reply data in the first beat only, which misses the second word
  iqe_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (data_line[2] & ~data_line[3]),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rdata <= '0;
      stat_count <= '0;
    end else begin
      if (data_line[2]) begin
        stat_rdata <= accum_read_data;
      end
      if (data_line[2] && !data_line[3]) begin
        stat_count <= count;
      end
    end
  end

endmodule
