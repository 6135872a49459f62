--- a/rtl/top/peak_sort.sv
+++ b/rtl/top/peak_sort.sv
@@ -4,8 +4,9 @@
 // a lookup of its window and chunk, the hypothesis index, a compare against the
 // four held peaks of its window and an insert; the compare stage also looks at
 // the insert below it, so back-to-back survivors of one window need no stall.
-// When every chunk of the oldest window has ended, its record is sent to
-// res_stream and committed, or withdrawn if a discard arrives first.
+// Each window also counts its survivors for the header. When every chunk of
+// the oldest window has ended, its record is sent to res_stream and
+// committed, or withdrawn if a discard arrives first.
 module peak_sort
   import srch_pkg::*;
 (
@@ -266,6 +267,7 @@
   logic [4:0]       chunks [2];
   logic [4:0]       dealt [2];
   logic [4:0]       ended [2];
+  logic [9:0]       survivors [2];
   logic             oldest;
 
   // Stage 3: compare with the held peaks and with the insert below
@@ -389,7 +391,7 @@
     if (!rst_n) begin
       rec_data <= '0;
     end else if (rec_state == REC_IDLE) begin
-      rec_data <= {1'b1, oldest_peaks, entry[oldest], seq[oldest], 36'd0};
+      rec_data <= {1'b1, oldest_peaks, entry[oldest], seq[oldest], 26'd0, survivors[oldest]};
     end else begin
       rec_data <= {1'b0, rec_rank, entry[rec_tag], 8'd0, peak_hyp[rec_tag][rec_rank[1:0]],
                    peak_energy[rec_tag][rec_rank[1:0]]};
@@ -546,6 +548,17 @@
       end
     end
 
+    // Survivors of the window, at most 31 chunks of LANES
+    always_ff @(posedge window_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        survivors[t] <= '0;
+      end else if (win_open && win_tag == 1'(t)) begin
+        survivors[t] <= '0;
+      end else if (s3_insert && s3_tag == 1'(t)) begin
+        survivors[t] <= survivors[t] + 1'b1;
+      end
+    end
+
     always_ff @(posedge window_clk or negedge rst_n) begin
       if (!rst_n) begin
         peak_valid[t] <= '0;
@@ -581,4 +594,7 @@
   end_of_open_window : assert property (@(posedge clk) disable iff (!rst_n)
     s3_valid && s3_last |-> open[s3_tag]);
 
+  // Ten bits of count hold 31 chunks of up to 33 lanes
+  survivor_count_fits : assert property (@(posedge clk) 31 * LANES <= 1023);
+
 endmodule
