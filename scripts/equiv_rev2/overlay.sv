// Revision 2 read data over revision 1
module rev2_overlay (
  input  logic        answer_clk,
  input  logic        rst_n,
  input  logic        finish,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic        tap_valid,
  input  logic        tap_ready,
  input  logic [31:0] rev1_rdata,
  output logic [31:0] rev2_rdata
);

  logic id_read;
  logic status_read;
  logic link_waiting;

  // Note the read at the edge that loads reg_rdata
  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_read      <= 1'b0;
      status_read  <= 1'b0;
      link_waiting <= 1'b0;
    end else begin
      id_read      <= finish & ~req_write & (req_addr == 12'h000);
      status_read  <= finish & ~req_write & (req_addr == 12'h004);
      link_waiting <= tap_valid & ~tap_ready;
    end
  end

  // Replace the revision bits of ID and bit 9 of STATUS
  assign rev2_rdata = {
    rev1_rdata[31:10],
    status_read ? link_waiting : rev1_rdata[9],
    rev1_rdata[8:2],
    id_read ? 2'b10 : rev1_rdata[1:0]
  };

endmodule
