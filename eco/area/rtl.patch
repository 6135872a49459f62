--- a/rtl/common/srch_pkg.sv
+++ b/rtl/common/srch_pkg.sv
@@ -3,7 +3,9 @@ package srch_pkg;
   // Lanes per engine, a multiple of 8 from 16 to 56
   localparam int LANES = 24;
   localparam int GROUPS = LANES / 8;
-  localparam int SLOTS = (256 / LANES) > 8 ? 8 : (256 / LANES);
+  // Energy slots of an engine. A chunk is dealt only when the stream before
+  // it is in its last pass, and by then the chunk before that has drained.
+  localparam int SLOTS = 2;
   localparam int FILL_PAIRS = LANES / 4;
 
   localparam int ENGINES = 4;
--- a/rtl/engine/srch_engine.sv
+++ b/rtl/engine/srch_engine.sv
@@ -81,7 +81,7 @@ module srch_engine
   logic        command_pend_i;
   logic [14:0] command_state_q;
   logic        command_pend_q;
-  logic [2:0]  command_slot;
+  logic        command_slot;
   logic [1:0]  command_coh;
   logic [2:0]  command_stage;
   logic        command_last;
@@ -114,7 +114,7 @@ module srch_engine
       command_pend_i <= cmd_pend_i;
       command_state_q <= cmd_state_q;
       command_pend_q <= cmd_pend_q;
-      command_slot <= cmd_slot;
+      command_slot <= cmd_slot[0];
       command_coh <= cmd_coh;
       command_stage <= cmd_stage;
       command_last <= cmd_last;
@@ -128,7 +128,7 @@ module srch_engine
   logic        pass_clk;
   logic        pass_active;
   logic [7:0]  pass_cycle;
-  logic [2:0]  pass_slot;
+  logic        pass_slot;
   logic [1:0]  pass_coh;
   logic [2:0]  pass_stage;
   logic        pass_last;
@@ -165,7 +165,7 @@ module srch_engine
 
   always_ff @(posedge pass_clk or negedge reset_n) begin
     if (!reset_n) begin
-      pass_slot <= '0;
+      pass_slot <= 1'b0;
       pass_coh <= '0;
       pass_stage <= '0;
       pass_last <= 1'b0;
@@ -319,14 +319,14 @@ module srch_engine
     .scan_en        (scan_en),
     .shadow         (shadow),
     .dump_load      (dump_load),
-    .dump_slot      (pass_slot),
+    .dump_slot      ({2'b00, pass_slot}),
     .dump_first     (dump_first),
     .dump_bank      (dump_bank),
     .dump_apply     (dump_apply),
     .dump_stage0    (pass_stage == 3'd0),
     .dump_last      (pass_last),
     .dump_threshold (pass_threshold),
-    .query_slot     (command_slot),
+    .query_slot     ({2'b00, command_slot}),
     .group_alive    (group_alive),
     .permit         (permit),
     .pk_valid       (pk_valid),
@@ -347,4 +347,8 @@ module srch_engine
   command_into_empty : assert property (@(posedge clk) disable iff (!reset_n)
     take |-> !command_full);
 
+  // Only bit 0 of the slot code is kept, so a code above SLOTS - 1 would alias
+  slot_code_kept : assert property (@(posedge clk) disable iff (!reset_n)
+    cmd_valid |-> cmd_slot < 3'(SLOTS));
+
 endmodule
--- a/rtl/top/peak_sort.sv
+++ b/rtl/top/peak_sort.sv
@@ -131,6 +131,10 @@ module peak_sort
   one_arrival_a_cycle : assert property (@(posedge clk) disable iff (!rst_n)
     $onehot0(pk_valid));
 
+  // The slot map has SLOTS entries an engine and reads bit 0 of the code
+  arrival_slot_mapped : assert property (@(posedge clk) disable iff (!rst_n)
+    s0_valid |-> s0_item.slot < 3'(SLOTS));
+
   // Slot map, written by the deal of each chunk
   logic       map_tag [ENGINES][SLOTS];
   logic [4:0] map_chunk [ENGINES][SLOTS];
@@ -173,7 +177,7 @@ module peak_sort
     lookup_chunk = '0;
     for (int e = 0; e < ENGINES; e++) begin
       for (int s = 0; s < SLOTS; s++) begin
-        if (s0_engine == 2'(e) && s0_item.slot == 3'(s)) begin
+        if (s0_engine == 2'(e) && s0_item.slot[0] == 1'(s)) begin
           lookup_tag   = map_tag[e][s];
           lookup_chunk = map_chunk[e][s];
         end
@@ -216,7 +220,7 @@ module peak_sort
       s1_lane     <= s0_item.lane;
       s1_energy   <= s0_item.energy;
       free_engine <= s0_engine;
-      free_slot   <= s0_item.slot;
+      free_slot   <= {2'b00, s0_item.slot[0]};
     end
   end
 
--- a/rtl/top/scheduler.sv
+++ b/rtl/top/scheduler.sv
@@ -415,6 +415,15 @@ module scheduler
     deal_go = (|engine_free) && deal_win_go && phase_valid && !recovering;
   end
 
+  // SLOTS comes from the deal rule: an engine that takes a chunk has at most
+  // one other slot still draining. A deal that waits here for a slot means
+  // that the rule no longer holds and the count must be derived again.
+  for (genvar e = 0; e < ENGINES; e++) begin : g_slot_check
+    deal_finds_slot : assert property (@(posedge clk) disable iff (!rst_n)
+      deal_win_go && phase_valid && !recovering && !job_valid[e] && pairs_left[e] <= 11'(LEAD)
+        |-> !(&slot_busy[e]));
+  end
+
   // Mask unit requests, stage 0 first since a stream waits for it
   logic [ENGINES-1:0] mask_want;
   logic               grant_go;
