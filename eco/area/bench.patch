--- a/tb/srch_top_tb.sv
+++ b/tb/srch_top_tb.sv
@@ -1102,7 +1102,9 @@
 
   task automatic engine_unit_run();
     string dir;
-    int command_index, pair_index, stages, pairs, first_drain;
+    int command_index, pair_index, stages, pairs, first_drain, chunk, placed;
+    int first_command [8], first_pair [8], first_transfer [9];
+    logic [63:0] in_case_order [256];
     dir = {case_root, "/engine"};
     if (count_lines({dir, "/config.hex"}) != 3 + 2 * srch_pkg::SLOTS || count_lines({dir, "/command.hex"}) < 1 ||
         count_lines({dir, "/stream.hex"}) < 1 || count_lines({dir, "/expect.hex"}) < 1) begin
@@ -1124,6 +1126,24 @@
     end
     first_drain = 0;
     while (first_drain < unit_expect_count && !unit_expect[first_drain][48]) first_drain++;
+
+    // where each chunk's commands, pairs and transfers begin
+    command_index = 0;
+    pair_index = 0;
+    placed = 0;
+    for (int k = 0; k < unit_chunks; k++) begin
+      first_command[k] = command_index;
+      first_pair[k] = pair_index;
+      first_transfer[k] = placed;
+      command_index += int'(unit_config[3 + 2 * k]);
+      pair_index += int'(unit_config[4 + 2 * k]);
+      while (placed < unit_expect_count && !unit_expect[placed][48]) placed++;
+      placed++;
+    end
+    first_transfer[unit_chunks] = placed;
+    if (placed != unit_expect_count)
+      fail($sformatf("engine unit: the expected transfers do not hold one closing transfer for each of %0d chunks",
+                     unit_chunks));
     note($sformatf("engine unit: %0d chunks, %0d transfers", unit_chunks, unit_expect_count));
 
     // test_mode takes the reset past the synchronizer, which otherwise delays cmd_ready by two edges
@@ -1146,16 +1166,29 @@
 
     // The second walk holds every transfer until all chunks have ended, so that every slot waits
     // for its drain at once. The drain order is still the order in which the chunks ended.
-    for (int walk = 0; walk < 2; walk++) begin
+    // With two slots only the first chunk's slot waits to drain through the other slot's
+    // thresholds, so a third walk holds the transfers in the same way with the chunks in the
+    // opposite order.
+    for (int walk = 0; walk < 3; walk++) begin
       repeat (4) unit_tick();
       unit_pk_ready = 1'b0;
       unit_received = 0;
+      if (walk == 2) begin
+        in_case_order = unit_expect;
+        placed = 0;
+        for (int k = unit_chunks - 1; k >= 0; k--)
+          for (int index = first_transfer[k]; index < first_transfer[k + 1]; index++) begin
+            unit_expect[placed] = in_case_order[index];
+            placed++;
+          end
+      end
       unit_active = 1'b1;
-      command_index = 0;
-      pair_index = 0;
       for (int k = 0; k < unit_chunks; k++) begin
-        stages = int'(unit_config[3 + 2 * k]);
-        pairs = int'(unit_config[4 + 2 * k]);
+        chunk = walk == 2 ? unit_chunks - 1 - k : k;
+        command_index = first_command[chunk];
+        pair_index = first_pair[chunk];
+        stages = int'(unit_config[3 + 2 * chunk]);
+        pairs = int'(unit_config[4 + 2 * chunk]);
         unit_pairs_sent = 0;
         if (k == unit_chunks - 1 && walk == 0) begin
           fork
@@ -1167,12 +1200,10 @@
           unit_stream(pair_index, pairs);
           for (int stage = 1; stage < stages; stage++) unit_send_command(unit_commands[command_index + stage]);
         join
-        command_index += stages;
-        pair_index += pairs;
         unit_tick();
       end
 
-      if (walk == 1) begin
+      if (walk > 0) begin
         repeat (300) unit_tick();
         if (unit_received != 0) fail($sformatf("engine unit: %0d transfers while pk_ready was low", unit_received));
         for (int n = 0; n < 20000 && unit_received < unit_expect_count; n++) begin
@@ -1265,7 +1296,8 @@
       fail($sformatf("CONFIG.LANES is %0d, not a multiple of 8 from 16 to 56", lanes));
       lanes = srch_pkg::LANES;
     end
-    slots = (256 / lanes) > 8 ? 8 : 256 / lanes;
+    // two energy slots an engine at the area ECO levels
+    slots = 2;
     if (value !== {13'd0, 3'd4, 4'd4, 4'(slots), 8'(lanes)})
       fail($sformatf("CONFIG reads 0x%08h, expected LANES %0d, SLOTS %0d, 4 engines and 4 peaks",
                      value, lanes, slots));
