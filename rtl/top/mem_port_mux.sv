// Memory port arbitration
module mem_port_mux (
  input  logic       readback_use,
  input  logic [7:0] readback_addr,
  input  logic       solver_req,
  input  logic       solver_write,
  input  logic [7:0] solver_addr,
  output logic       solver_gnt,
  output logic       mem_enable,
  output logic       mem_write,
  output logic [7:0] mem_addr
);

  // Give a register read the port for its cycle and hold the solver off
  assign solver_gnt = solver_req & ~readback_use;
  assign mem_enable = solver_req | readback_use;
  assign mem_write  = solver_write & ~readback_use;
  assign mem_addr   = readback_use ? readback_addr : solver_addr;

endmodule
