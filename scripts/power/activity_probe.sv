// Activity probe
`timescale 1ps / 1ps

module activity_probe;

  longint start_ns;
  string  dump_file;

  // Open the dump at the window's start. Verilator takes no scope from $dumpvars and
  // ignores $dumpoff, so the build's trace scopes restrict the dump and the reader stops
  // at the window's end.
  initial begin
    if ($value$plusargs("activity_vcd=%s", dump_file)) begin
      if (!$value$plusargs("activity_start_ns=%d", start_ns)) begin
        $fatal(1, "activity probe: +activity_vcd needs +activity_start_ns");
      end
      #(start_ns * 1000);
      $dumpfile(dump_file);
      $dumpvars;
      $display("ACTIVITY dump from %0d ns into %s", start_ns, dump_file);
    end
  end

endmodule

bind sorgue_iqe_tb activity_probe u_activity_probe ();
