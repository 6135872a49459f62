--- a/tb/srch_top_tb.sv
+++ b/tb/srch_top_tb.sv
@@ -131,6 +131,7 @@
   logic unit_pk_valid_seen = 1'b0;
   logic unit_pk_ready_seen = 1'b0;
   logic [63:0] unit_transfer_seen = '0;
+  logic [7:0] engine_slot_seen [4] = '{default: '0};
 
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
@@ -154,6 +155,14 @@
       unit_pk_valid_seen = unit_pk_valid;
       unit_pk_ready_seen = unit_pk_ready;
       unit_transfer_seen = {15'd0, unit_pk_end, 5'd0, unit_pk_slot, 2'd0, unit_pk_index, unit_pk_energy};
+      engine_slot_seen[0] = {dut.u_engine0.cmd_valid, dut.u_engine0.cmd_slot, dut.u_engine0.pk_valid,
+                             dut.u_engine0.pk_slot};
+      engine_slot_seen[1] = {dut.u_engine1.cmd_valid, dut.u_engine1.cmd_slot, dut.u_engine1.pk_valid,
+                             dut.u_engine1.pk_slot};
+      engine_slot_seen[2] = {dut.u_engine2.cmd_valid, dut.u_engine2.cmd_slot, dut.u_engine2.pk_valid,
+                             dut.u_engine2.pk_slot};
+      engine_slot_seen[3] = {dut.u_engine3.cmd_valid, dut.u_engine3.cmd_slot, dut.u_engine3.pk_valid,
+                             dut.u_engine3.pk_slot};
       if (!axi_clk) begin
         axi_rst_seen = axi_rst_n;
         core_rst_axi_seen = core_rst_n;
@@ -690,6 +699,30 @@
     end
   end
 
+  // Slot codes at the top's four engines. With two slots the scheduler holds bits 2:1 of
+  // cmd_slot at 0 and each engine those of pk_slot, and neither side reads them, so a code
+  // above 1 would not show in any result. Every command and every pk_slot value is checked.
+  int slot_commands [2] = '{0, 0};
+  int slot_transfers [2] = '{0, 0};
+
+  always @(posedge core_clk) begin
+    bit cmd_valid, pk_valid;
+    logic [2:0] cmd_slot, pk_slot;
+    if (core_armed && core_rst_seen) begin
+      for (int e = 0; e < 4; e++) begin
+        {cmd_valid, cmd_slot, pk_valid, pk_slot} = engine_slot_seen[e];
+        if (cmd_valid && cmd_slot[2:1] !== 2'b00)
+          fail($sformatf("engine %0d: command for slot %b", e, cmd_slot));
+        else if (cmd_valid)
+          slot_commands[cmd_slot[0]]++;
+        if (pk_slot[2:1] !== 2'b00)
+          fail($sformatf("engine %0d: pk_slot %b%s", e, pk_slot, pk_valid ? "" : " while pk_valid is low"));
+        else if (pk_valid)
+          slot_transfers[pk_slot[0]]++;
+      end
+    end
+  end
+
   // Result stream
   localparam int READY_LOW = 0;
   localparam int READY_HIGH = 1;
@@ -1265,7 +1298,8 @@
       fail($sformatf("CONFIG.LANES is %0d, not a multiple of 8 from 16 to 56", lanes));
       lanes = srch_pkg::LANES;
     end
-    slots = (256 / lanes) > 8 ? 8 : 256 / lanes;
+    // two energy slots an engine at the area ECO levels
+    slots = 2;
     if (value !== {13'd0, 3'd4, 4'd4, 4'(slots), 8'(lanes)})
       fail($sformatf("CONFIG reads 0x%08h, expected LANES %0d, SLOTS %0d, 4 engines and 4 peaks",
                      value, lanes, slots));
@@ -2416,6 +2450,8 @@
     if (record_open)
       fail($sformatf("header 0x%016h at the end of the run without all its peak words", results[record_index]));
     note($sformatf("%0d headers checked, survivors %0d to %0d", record_headers, record_least, record_most));
+    note($sformatf("engines of the top: %0d and %0d commands, %0d and %0d transfers in slots 0 and 1",
+                   slot_commands[0], slot_commands[1], slot_transfers[0], slot_transfers[1]));
     finish_bench();
   end
 
