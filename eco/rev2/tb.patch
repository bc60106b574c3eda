diff -ru a/tb/iqe_tb_pkg.sv b/tb/iqe_tb_pkg.sv
--- a/tb/iqe_tb_pkg.sv
+++ b/tb/iqe_tb_pkg.sv
@@ -16,11 +16,12 @@
   localparam logic [11:0] ADDR_RESTART    = 12'h005;
   localparam logic [11:0] ADDR_SNAP_COUNT = 12'h006;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4951_4501;
+  localparam logic [31:0] ID_VALUE        = 32'h4951_4502;
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_140F;
   localparam logic [31:0] CONTROL_FIELDS  = 32'h0000_1FFF;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0100;
   localparam logic [31:0] NO_ESTIMATE     = 32'h0800_0800;
+  localparam int          LINK_WAITING    = 9;
 
   function automatic logic [11:0] frames_addr(int channel);
     return 12'(12'h010 + 4 * channel);
diff -ru a/tb/sorgue_iqe_tb.sv b/tb/sorgue_iqe_tb.sv
--- a/tb/sorgue_iqe_tb.sv
+++ b/tb/sorgue_iqe_tb.sv
@@ -469,6 +469,29 @@
     end
   end
 
+  // Keep the link state of each rising edge for the read that edge answers
+  bit link_valid_at_edge = 1'b0;
+  bit link_ready_at_edge = 1'b0;
+  int status_reads_waiting = 0;
+  int status_reads_moving = 0;
+
+  always @(posedge core_clk) begin
+    link_valid_at_edge = tap_valid === 1'b1;
+    link_ready_at_edge = tap_ready === 1'b1;
+  end
+
+  function automatic void check_link_waiting(logic [31:0] status, bit valid, bit ready);
+    bit waiting;
+    waiting = valid && !ready;
+    if (waiting) status_reads_waiting++;
+    else if (valid) status_reads_moving++;
+    checks++;
+    if (status[LINK_WAITING] !== waiting) begin
+      error($sformatf("STATUS link_waiting with tap_valid %0d and tap_ready %0d at the answering edge: expected %0d, seen %b",
+                      valid, ready, waiting, status[LINK_WAITING]));
+    end
+  endfunction
+
   // Resets
   longint reset_asserted_ps = 0;
   longint reset_released_ps = 0;
@@ -663,6 +686,8 @@
     task reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output access_t result);
       int latency;
+      bit link_valid;
+      bit link_ready;
 
       while (reg_busy) @(negedge core_clk);
       reg_busy = 1'b1;
@@ -683,6 +708,8 @@
         end
         if (reg_ack === 1'b1) begin
           rdata = reg_rdata;
+          link_valid = link_valid_at_edge;
+          link_ready = link_ready_at_edge;
           result = ACCESS_DONE;
           break;
         end
@@ -698,6 +725,7 @@
         check(latency <= 4, $sformatf("address %03h acknowledged after %0d cycles, 4 at most", addr, latency));
       end
       if (result == ACCESS_DONE && write) check_value(rdata, 32'd0, $sformatf("reg_rdata of a write to %03h", addr));
+      if (result == ACCESS_DONE && !write && addr == ADDR_STATUS) check_link_waiting(rdata, link_valid, link_ready);
     endtask
 
     task read_register(input logic [11:0] addr, output logic [31:0] data);
@@ -1213,6 +1241,58 @@
       for (int c = 0; c < CHANNELS; c++) check_tap_seq(c);
     endtask
 
+    bit          link_poll_stop = 1'b0;
+    bit          link_poll_running = 1'b0;
+    logic [11:0] polled [$];
+    int          polled_waiting [$];
+
+    // Read STATUS and the plain registers in turn while a packet is on the link
+    task poll_link_status(int multipliers);
+      logic [31:0] status;
+      logic [31:0] data;
+      logic [31:0] expected;
+      logic [31:0] mask;
+      int          turn;
+
+      polled = '{ADDR_ID, ADDR_CAPABILITY, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_SNAP_COUNT, 12'h007,
+                 frames_addr(0), grid_span_addr(1), tap_seq_addr(2), frames_addr(3)};
+      foreach (polled[i]) polled_waiting.push_back(0);
+      turn = 0;
+      while (!link_poll_stop) begin
+        if (tap_valid !== 1'b1 && !in_packet) begin
+          @(negedge core_clk);
+          continue;
+        end
+        read_status(status);
+
+        // Counts stay below 512 and every fit succeeds in the lowlevel case,
+        // so the upper bits and the TAP_SEQ status must read 0
+        expected = 32'd0;
+        mask = 32'hFFFF_FE00;
+        case (polled[turn])
+          ADDR_ID:         begin expected = ID_VALUE; mask = '1; end
+          ADDR_CAPABILITY: begin expected = 32'h000C_0804 | 32'(multipliers) << 4; mask = '1; end
+          ADDR_CONTROL:    begin expected = control_value(); mask = '1; end
+          ADDR_THRESHOLD:  begin expected = case_threshold; mask = '1; end
+          12'h007:         mask = '1;
+          tap_seq_addr(2): mask = 32'hFF80_FF00;
+          default: ;
+        endcase
+
+        // Move on once a word waited at the answering edge, whose link state
+        // is still held on return
+        read_register(polled[turn], data);
+        check_value(data & mask, expected & mask,
+                    $sformatf("%03h read with tap_valid %0d and tap_ready %0d at the answering edge",
+                              polled[turn], link_valid_at_edge, link_ready_at_edge));
+        if (link_valid_at_edge && !link_ready_at_edge) begin
+          polled_waiting[turn]++;
+          turn = (turn + 1) % polled.size();
+        end
+      end
+      link_poll_running = 1'b0;
+    endtask
+
     // A case at full rate, compared with the model
     task run_case(string name, bit random_ready);
       int multipliers;
@@ -1227,7 +1307,11 @@
       if (random_ready) begin
         ready_mode = READY_RANDOM;
         ready_percent = 30;
-        note("tap_ready high in 30 % of cycles");
+        note("tap_ready high in 30 % of cycles, STATUS and plain registers read while packets cross the link");
+        link_poll_running = 1'b1;
+        fork
+          poll_link_status(multipliers);
+        join_none
       end
       drive_all(DRIVE_FULL);
       resume_samples(8);
@@ -1236,6 +1320,18 @@
 
       samples_paused = 1'b1;
       wait_quiet(1000.0);
+      if (random_ready) begin
+        link_poll_stop = 1'b1;
+        while (link_poll_running) @(negedge core_clk);
+        note($sformatf("STATUS read with a tap word waiting %0d times, with one moving %0d times",
+                       status_reads_waiting, status_reads_moving));
+        check(status_reads_waiting > 0 && status_reads_moving > 0,
+              "STATUS not read both with a tap word waiting and with one moving");
+        foreach (polled[i]) begin
+          note($sformatf("%03h read with a tap word waiting %0d times", polled[i], polled_waiting[i]));
+          check(polled_waiting[i] > 0, $sformatf("%03h never read with a tap word waiting", polled[i]));
+        end
+      end
       for (int c = 0; c < CHANNELS; c++) begin
         check_tap_seq(c);
         check_tap_registers(c);
@@ -1920,6 +2016,9 @@
       power_up();
 
       note("identity and reset values");
+      read_register(ADDR_ID, data);
+      check_value(data, ID_VALUE, "ID");
+      $display("FIGURE id_revision %0d", data[7:0]);
       expect_register(ADDR_CONTROL, CONTROL_RESET, CONTROL_FIELDS, "CONTROL after reset");
       check_reset_values();
       read_capability(multipliers);
