--- a/tb/srch_tb_pkg.sv
+++ b/tb/srch_tb_pkg.sv
@@ -77,6 +77,10 @@
     return int'(word[51:36]);
   endfunction
 
+  function automatic int word_survivors(logic [63:0] word);
+    return int'(word[9:0]);
+  endfunction
+
   function automatic int word_hypothesis(logic [63:0] word);
     return int'(word[43:32]);
   endfunction
--- a/tb/srch_top_tb.sv
+++ b/tb/srch_top_tb.sv
@@ -753,6 +753,72 @@
     end
   endtask
 
+  // Records of the result stream
+
+  // Each header is checked as it arrives against the survivor count that the run set up for
+  // its entry (-1 for none). Over a frozen buffer an entry's window gives the same count in
+  // every walk, so one value an entry serves repeated and running walks alike.
+  int survivors_expected [256];
+  int record_index = 0;
+  bit record_open = 1'b0;
+  int record_headers = 0;
+  int record_least = 1024;
+  int record_most = -1;
+
+  function automatic void clear_survivors_expected();
+    for (int i = 0; i < 256; i++) survivors_expected[i] = -1;
+  endfunction
+
+  function automatic int peaks_for(int survivors);
+    return survivors < 4 ? survivors : 4;
+  endfunction
+
+  function automatic void check_header(logic [63:0] header);
+    int survivors, entry;
+    survivors = word_survivors(header);
+    entry = word_entry(header);
+    if (header[35:10] !== '0) fail($sformatf("header 0x%016h: bits 35:10 are not 0", header));
+    if (word_count(header) != peaks_for(survivors))
+      fail($sformatf("header 0x%016h: %0d peaks with %0d survivors", header, word_count(header), survivors));
+    if (survivors_expected[entry] < 0)
+      fail($sformatf("header 0x%016h: entry %0d opens no window in this run", header, entry));
+    else if (survivors != survivors_expected[entry])
+      fail($sformatf("header 0x%016h: entry %0d with %0d survivors, expected %0d", header, entry, survivors,
+                     survivors_expected[entry]));
+    record_headers++;
+    if (survivors < record_least) record_least = survivors;
+    if (survivors > record_most) record_most = survivors;
+  endfunction
+
+  always @(posedge core_clk) begin
+    logic [63:0] header;
+    int count, received;
+    while (record_index < results.size()) begin
+      header = results[record_index];
+      if (!word_is_header(header)) begin
+        fail($sformatf("result word %0d is 0x%016h where a header was due", record_index, header));
+        record_index++;
+        continue;
+      end
+      if (!record_open) check_header(header);
+      record_open = 1'b1;
+      count = word_count(header);
+      if (record_index + count >= results.size()) break;
+      for (received = 0; received < count && !word_is_header(results[record_index + 1 + received]); received++);
+      if (received != count)
+        fail($sformatf("header 0x%016h is followed by %0d peak words", header, received));
+      record_index += received + 1;
+      record_open = 1'b0;
+    end
+
+    // The core reset empties the result stream, so a record that it cuts short stays short
+    if (!core_rst_seen && record_open) begin
+      note($sformatf("record of header 0x%016h cut short by the core reset", results[record_index]));
+      record_index = results.size();
+      record_open = 1'b0;
+    end
+  end
+
   // Resets
 
   // Changes land 0.3 ns after a core edge, never in the same step as a clock
@@ -879,8 +945,7 @@
       if (parse_index + count >= results.size()) break;
       entry = word_entry(header);
       sequence_number = word_sequence(header);
-      if (header[35:0] !== '0 || count != 4)
-        fail($sformatf("live: header 0x%016h, expected 4 peaks and zero low bits", header));
+      if (count != 4) fail($sformatf("live: header 0x%016h, expected 4 peaks", header));
       if (entry != live_next_entry)
         fail($sformatf("live: record of entry %0d at cycle %0d, expected entry %0d", entry,
                        result_cycles[parse_index], live_next_entry));
@@ -1239,6 +1304,7 @@
   task automatic do_load_case(string name);
     string dir;
     int lines [4];
+    int entry, survivors;
     dir = {case_root, "/", name};
     case_name = name;
     lines[0] = count_lines({dir, "/config.hex"});
@@ -1270,6 +1336,19 @@
     end
     $readmemh({dir, "/samples.hex"}, case_samples);
     if (case_expect_count > 0) $readmemh({dir, "/expect.hex"}, case_expect);
+
+    // survivor counts from the case's headers, which a case made without them fails
+    clear_survivors_expected();
+    for (int i = 0; i < case_expect_count; i++) begin
+      if (!word_is_header(case_expect[i])) continue;
+      entry = word_entry(case_expect[i]);
+      survivors = word_survivors(case_expect[i]);
+      if (word_count(case_expect[i]) != peaks_for(survivors) ||
+          survivors > entry_chunks(case_table[entry]) * lanes)
+        fail($sformatf("case %s: header 0x%016h gives %0d peaks and %0d survivors, so the case has no survivor counts",
+                       name, case_expect[i], word_count(case_expect[i]), survivors));
+      survivors_expected[entry] = survivors;
+    end
     case_windows = 0;
     case_passes = 0;
     for (int i = 0; i < case_count; i++) begin
@@ -1352,10 +1431,11 @@
   endtask
 
   // Every entry looks at the one pilot. Its start puts the pilot on an even hypothesis of its own
-  // chunk, and with all thresholds at 0 each record holds four peaks.
+  // chunk, and with all thresholds at 0 every hypothesis survives, so each record holds four peaks.
   task automatic do_live_begin(int count, int first_roll_chips);
     int chunks, stages, coherent, hypothesis, length, dumps;
     live_count = count;
+    clear_survivors_expected();
     for (int k = 0; k < count; k++) begin
       chunks = 4 + k % 4;
       stages = 1 + k % 3;
@@ -1369,6 +1449,7 @@
       dumps = stages * 512 / length;
       live_hypothesis[k] = hypothesis;
       live_hypotheses[k] = chunks * lanes;
+      survivors_expected[k] = chunks * lanes;
       live_energy[k] = longint'(dumps) * (longint'(PILOT_A * length / 2) ** 2 + longint'(PILOT_B * length / 2) ** 2);
     end
     for (int s = 0; s < 14; s++) write_reg(threshold_addr(s), 0);
@@ -2157,7 +2238,8 @@
   // entry disabled on the way, then a roll out of place
   task automatic test_misc();
     int windows, passes, first, words, walk_words, head_words, position, first_entry;
-    logic [63:0] expected;
+    logic [63:0] expected, word, previous;
+    logic [31:0] wide [2];
     logic [31:0] status;
     ready_mode = READY_RANDOM;
     ready_percent = 85;
@@ -2229,10 +2311,47 @@
       // a new walk starts again from entry 0
       write_reg(table_addr(first_entry), case_table[first_entry]);
       run(DO_SEARCH, windows, windows, passes, 0);
+      windows += case_windows;
     end else begin
       fail("misc: the deal case has too few windows for the running walk");
     end
 
+    // Two wide windows with every threshold at 0, so that all their hypotheses survive. 31 chunks,
+    // the most an entry holds, give the largest count (744 with 24 lanes), and 13 chunks set bit 8.
+    wide[0] = make_entry(LIVE_OFFSET, -200, 31, 1, 0, 0, 1);
+    wide[1] = make_entry(200, 40, 13, 2, 1, 1, 1);
+    for (int s = 0; s < 14; s++) begin
+      write_reg(threshold_addr(s), 0);
+      model_threshold[s] = '0;
+    end
+    clear_survivors_expected();
+    for (int i = 0; i < 2; i++) begin
+      write_reg(table_addr(i), wide[i]);
+      model_table[i] = wide[i];
+      survivors_expected[i] = entry_chunks(wide[i]) * lanes;
+    end
+    write_reg(REG_COUNT, 2);
+    first = results.size();
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    run(DO_WAIT_IDLE, 40000, .text("walk of wide windows"));
+    core_cycles(300);
+    if (results.size() != first + 10) fail($sformatf("walk of wide windows: %0d result words, expected 10",
+                                                     results.size() - first));
+    for (int i = 0; i < 2 && first + 5 * i + 4 < results.size(); i++) begin
+      expected = {1'b1, 3'd4, 8'(i), 16'(windows + i), 26'd0, 10'(survivors_expected[i])};
+      if (results[first + 5 * i] !== expected)
+        fail($sformatf("wide window %0d: header 0x%016h, expected 0x%016h", i, results[first + 5 * i], expected));
+      for (int r = 0; r < 4; r++) begin
+        word = results[first + 5 * i + 1 + r];
+        if (word[63] || word_count(word) != r || word_entry(word) != i || word[51:44] !== '0 ||
+            word_hypothesis(word) >= survivors_expected[i] ||
+            (r > 0 && (word_energy(word) > word_energy(previous) ||
+                       (word_energy(word) == word_energy(previous) && word_hypothesis(word) <= word_hypothesis(previous)))))
+          fail($sformatf("wide window %0d: peak word 0x%016h after 0x%016h", i, word, previous));
+        previous = word;
+      end
+    end
+
     // a roll where the writer expects none clears phase-valid, and the next roll starts again
     smp_period = smp_fast;
     live_samples(PHASES - 20, 120);
@@ -2257,6 +2376,7 @@
       table_known[i] = 1'b0;
     end
     for (int s = 0; s < 14; s++) model_threshold[s] = '0;
+    clear_survivors_expected();
     if (!$value$plusargs("test=%s", test_name)) test_name = "axi";
     void'($value$plusargs("cases=%s", case_root));
     // A fill at the rated sample period takes 1.7 ms
@@ -2293,6 +2413,9 @@
       default: fail($sformatf("no run named %s", test_name));
     endcase
     core_cycles(20);
+    if (record_open)
+      fail($sformatf("header 0x%016h at the end of the run without all its peak words", results[record_index]));
+    note($sformatf("%0d headers checked, survivors %0d to %0d", record_headers, record_least, record_most));
     finish_bench();
   end
 
