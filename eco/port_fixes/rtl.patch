diff --git a/rtl/top/axi_slave.sv b/rtl/top/axi_slave.sv
index 7c1866e..02f771b 100644
--- a/rtl/top/axi_slave.sv
+++ b/rtl/top/axi_slave.sv
@@ -71,7 +71,7 @@ module axi_slave (
 
   // Channel acceptance
   assign s_axi_awready = !aw_full && !b_pending && core_up;
-  assign s_axi_wready  = !w_full && !b_pending;
+  assign s_axi_wready  = !w_full && !b_pending && core_up;
   assign s_axi_arready = !ar_full && !r_pending && core_up;
 
   assign aw_take = s_axi_awvalid && s_axi_awready;
diff --git a/rtl/top/peak_sort.sv b/rtl/top/peak_sort.sv
index 1a23e22..f1b3fcf 100644
--- a/rtl/top/peak_sort.sv
+++ b/rtl/top/peak_sort.sv
@@ -440,6 +440,21 @@ module peak_sort
     end
   end
 
+  // A discard keeps a window whose chunks have all ended, unless an older
+  // window is dropped. The scheduler made the same choice a cycle earlier.
+  logic [1:0] finished;
+  logic [1:0] kept;
+
+  always_comb begin
+    for (int t = 0; t < 2; t++) begin
+      finished[t] = open[t] && !dropped[t] && ended[t] == chunks[t];
+    end
+    kept = finished;
+    if (open[oldest] && !dropped[oldest] && !finished[oldest]) begin
+      kept[!oldest] = 1'b0;
+    end
+  end
+
   // Window closing, one a cycle
   logic [1:0] drop_done;
   logic       close;
@@ -487,7 +502,7 @@ module peak_sort
         if (close && close_tag == 1'(t)) begin
           open[t] <= 1'b0;
         end
-        if (discard && open[t] && !(close && close_tag == 1'(t))) begin
+        if (discard && open[t] && !kept[t] && !(close && close_tag == 1'(t))) begin
           dropped[t] <= 1'b1;
         end
         if (deal && deal_tag == 1'(t)) begin
diff --git a/rtl/top/res_stream.sv b/rtl/top/res_stream.sv
index 74ead58..078b424 100644
--- a/rtl/top/res_stream.sv
+++ b/rtl/top/res_stream.sv
@@ -280,7 +280,8 @@ module res_stream (
       end else if (take) begin
         res_valid <= 1'b0;
       end
-      results_pending <= (commit_ptr != read_ptr) || read_half || (read_pipe != '0) || (ahead_count != '0)
+      // Words not yet committed count too, so RESULTS is set before BUSY can fall
+      results_pending <= (write_ptr != read_ptr) || read_half || (read_pipe != '0) || (ahead_count != '0)
                          || (res_valid && !take) || load_out;
     end
   end
diff --git a/rtl/top/scheduler.sv b/rtl/top/scheduler.sv
index f0186a5..f78a01b 100644
--- a/rtl/top/scheduler.sv
+++ b/rtl/top/scheduler.sv
@@ -289,6 +289,12 @@ module scheduler
       run_clear  <= 1'b0;
       resp_valid <= tbl_rvalid;
 
+      // A CTRL write in the cycle of the clear wins and keeps RUN set, so the
+      // hold ends with the clear instead of waiting for RUN to fall
+      if (run_clear) begin
+        walk_hold <= 1'b0;
+      end
+
       if (walk_go) begin
         if ({1'b0, walk_index} >= {1'b0, count}) begin
           walk_index <= '0;
@@ -387,6 +393,7 @@ module scheduler
   logic [ENGINES-1:0]       job_jump_back;
 
   logic [ENGINES-1:0][SLOTS-1:0] slot_busy;
+  logic [ENGINES-1:0][SLOTS-1:0] slot_tag;
   logic [ENGINES-1:0][10:0]      pairs_left;
 
   // Engine and slot for the next chunk
@@ -477,12 +484,52 @@ module scheduler
     end
   end
 
+  // A window whose chunks have all ended waits only for room for its record,
+  // so a discard keeps it open. Records leave in window order, so a newer
+  // window is dropped with an older one that is still running. The flag is
+  // registered so that it counts the same closing transfers as peak_sort's
+  // ended count in the cycle of the discard.
+  logic [1:0] chunks_ended;
+  logic [1:0] win_ended;
+  logic [1:0] win_kept;
+
+  always_comb begin
+    for (int t = 0; t < 2; t++) begin
+      chunks_ended[t] = win_next_chunk[t] == win_n[t];
+      for (int e = 0; e < ENGINES; e++) begin
+        for (int s = 0; s < SLOTS; s++) begin
+          if (slot_busy[e][s] && slot_tag[e][s] == 1'(t)) begin
+            chunks_ended[t] = 1'b0;
+          end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      win_ended <= '0;
+    end else begin
+      for (int t = 0; t < 2; t++) begin
+        win_ended[t] <= chunks_ended[t] && !(open_go && open_tag == 1'(t));
+      end
+    end
+  end
+
+  always_comb begin
+    win_kept = win_ended;
+    if (win_state[older] == WIN_OPEN && !win_ended[older]) begin
+      win_kept[!older] = 1'b0;
+    end
+  end
+
   // Discard, never in the cycles between a stage-0 pick and its deal
   logic discard_go;
   logic drained;
 
   assign discard_go = !recovering && !phase_valid && !issue_valid
-                      && ((win_state[0] == WIN_OPEN) || (win_state[1] == WIN_OPEN));
+                      && ((win_state[0] == WIN_OPEN && !win_kept[0])
+                          || (win_state[1] == WIN_OPEN && !win_kept[1]));
   assign drained    = recovering && !(|job_valid) && !(|slot_busy);
 
   // ---------------------------------------------------------------------
@@ -497,7 +544,7 @@ module scheduler
       if (open_go && open_tag == 1'(t)) begin
         win_state_next[t] = WIN_OPEN;
       end
-      if (discard_go && win_state[t] == WIN_OPEN) begin
+      if (discard_go && win_state[t] == WIN_OPEN && !win_kept[t]) begin
         win_state_next[t] = WIN_DISCARDED;
       end
       if (drained && win_state[t] == WIN_DISCARDED) begin
@@ -764,6 +811,7 @@ module scheduler
     logic [14:0] phase;
     logic [2:0]  buffer_stage;
     logic [31:0] buffer_state;
+    logic [SLOTS-1:0] tags;
 
     assign job_choose[e]    = job_valid[e] && !job_chosen[e] && pick_enough[job_stages[e]]
                               && phase_valid && !recovering;
@@ -796,6 +844,15 @@ module scheduler
       end
     end
 
+    // Window of each slot's chunk
+    always_ff @(posedge deal_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        tags <= '0;
+      end else begin
+        tags[lowest_slot[e]] <= deal_win;
+      end
+    end
+
     srch_clock_gate u_choice_gate (
       .clk       (clk),
       .enable    (job_choose[e] || !rst_n),
@@ -862,6 +919,7 @@ module scheduler
     assign job_phase[e]     = phase;
     assign job_buf_stage[e] = buffer_stage;
     assign job_buf_state[e] = buffer_state;
+    assign slot_tag[e]      = tags;
   end
 
   // ---------------------------------------------------------------------
