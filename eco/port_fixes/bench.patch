--- a/tb/srch_top_tb.sv
+++ b/tb/srch_top_tb.sv
@@ -1933,6 +1933,9 @@
     run(DO_CHECK_MODEL, 1, .text("after AXI resets"));
     run(DO_PREPARE_CASE, .text("basic"));
     run(DO_SEARCH, 0, 0, 0, 0);
+
+    // a write offered from the first edge after the reset
+    axi_first_beat();
   endtask
 
   task automatic test_smp_reset();
@@ -1981,6 +1984,10 @@
     note($sformatf("sample reset: %0d windows discarded and rerun", discards));
     run(DO_LIVE_FINISH, .text("sample reset"));
     stop_samples();
+
+    // resyncs while windows wait for room or still run
+    resync_ended();
+    resync_running();
   endtask
 
   // A roll is offered while the core reset is held, and the reset is released after the given
@@ -2268,7 +2275,8 @@
   endtask
 
   // Walks over one frozen buffer, repeated, over entries that open nothing and running with an
-  // entry disabled on the way, then a roll out of place
+  // entry disabled on the way, then a roll out of place, and CTRL and STATUS swept across the
+  // end of a walk
   task automatic test_misc();
     int windows, passes, first, words, walk_words, head_words, position, first_entry;
     logic [63:0] expected, word, previous;
@@ -2395,6 +2403,512 @@
     wait_samples_done(100000.0);
     expect_reg(REG_STATUS, ST_PHASE_VALID, "STATUS after the next roll");
     expect_reg(REG_FILL, 50, "FILL after the next roll");
+
+    // CTRL and STATUS at the end of a walk
+    run_race();
+    status_gap();
+  endtask
+
+  // Fresh start
+
+  // A test that follows another in one run begins from every reset and from the bench's start
+  // values, and it forgets the set table, so nothing that ran before it counts. The resets
+  // start on a fixed phase of four core cycles, which keeps the free-running rotation in step
+  // with align_rotation whatever ran before.
+  task automatic fresh_start();
+    stop_samples();
+    live_on = 1'b0;
+    live_jump = -1;
+    live_slow_at = -1;
+    smp_period = smp_fast;
+    smp_gap = 1;
+    pilot_delay = 64 * LIVE_OFFSET + LIVE_START;
+    ready_mode = READY_HIGH;
+    for (int i = 0; i < 256; i++) table_known[i] = 1'b0;
+    clear_survivors_expected();
+    while (cycle % 4 != 0) @(posedge core_clk);
+    run(DO_RESET_ALL);
+    run(DO_CHECK_CONFIG);
+  endtask
+
+  // Short pilot windows
+
+  // The pilot's hypothesis in the window of an entry, for the chips that the driver sends now
+  function automatic int pilot_hypothesis(logic [31:0] entry);
+    return 2 * (pilot_delay - 64 * int'(entry[8:0]) - int'(signed'(entry[18:9])));
+  endfunction
+
+  function automatic void aim_pilot(int first, int last);
+    for (int k = first; k < last; k++) live_hypothesis[k] = pilot_hypothesis(model_table[k]);
+  endfunction
+
+  // A one-stage window with c0 at 0 needs 540 chips held (c0 + 512 + LANES / 2 <= w - 16)
+  localparam int SHORT_FILL = 600;
+
+  // One stage of 128 chips keeps a window to about 450 cycles
+  task automatic pilot_entry(int k, int chunks);
+    int hypothesis;
+    hypothesis = (k % chunks) * lanes + 2 * ((3 * k + 1) % (lanes / 2));
+    model_table[k] = make_entry(LIVE_OFFSET, LIVE_START - hypothesis / 2, chunks, 1, 0, 1'(k % 2), 1'b1);
+    table_known[k] = 1'b1;
+    write_reg(table_addr(k), model_table[k]);
+    live_hypotheses[k] = chunks * lanes;
+    survivors_expected[k] = chunks * lanes;
+    live_energy[k] = 4 * (longint'(PILOT_A * 64) ** 2 + longint'(PILOT_B * 64) ** 2);
+    aim_pilot(k, k + 1);
+  endtask
+
+  task automatic short_pilot_entries(int count);
+    live_count = count;
+    clear_survivors_expected();
+    for (int k = 0; k < count; k++) pilot_entry(k, 1 + k % 2);
+    for (int s = 0; s < 14; s++) begin
+      write_reg(threshold_addr(s), 0);
+      model_threshold[s] = '0;
+    end
+    write_reg(REG_COUNT, count);
+    model_count = count;
+  endtask
+
+  task automatic fill_pilot(int chips);
+    smp_period = smp_fast;
+    smp_gap = 1;
+    live_samples(PHASES - 20, chips + 20);
+    wait_samples_done(real'(chips + 20) * 8.0 * smp_fast + 20000.0);
+  endtask
+
+  // Every walk starts in the same phase of the free-running bank rotation, so walks over one
+  // frozen buffer keep the same timing
+  task automatic align_rotation();
+    axi_tick();
+    if (cycle % 4 >= 2) axi_tick();
+  endtask
+
+  // First write after an AXI reset
+
+  localparam int FIRST_WRITE_EDGES = 64;
+
+  // The AXI reset is held over four edges and released just after one. The write's data is
+  // offered from edge w_edge after the release and its address from edge aw_edge, with BREADY high.
+  task automatic first_write_after_axi_reset(int aw_edge, int w_edge, int target);
+    logic [31:0] data, value;
+    logic [1:0] resp;
+    int aw_taken, w_taken, b_taken_edge;
+    string what;
+    data = $urandom();
+    what = $sformatf("write with data from edge %0d and address from edge %0d after the AXI reset", w_edge, aw_edge);
+    @(posedge axi_clk);
+    #0.3;
+    axi_rst_n = 1'b0;
+    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
+    #0.3;
+    axi_rst_n = 1'b1;
+    s_axi_awaddr = threshold_addr(target);
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hf;
+    s_axi_bready = 1'b1;
+    aw_taken = 0;
+    w_taken = 0;
+    b_taken_edge = 0;
+    resp = 2'bxx;
+    for (int edge_count = 1; edge_count <= FIRST_WRITE_EDGES && b_taken_edge == 0; edge_count++) begin
+      @(posedge axi_clk);
+      #0.5;
+      if (s_axi_awvalid && awready_seen === 1'b1) aw_taken = edge_count;
+      if (s_axi_wvalid && wready_seen === 1'b1) w_taken = edge_count;
+      if (bvalid_seen === 1'b1) begin
+        b_taken_edge = edge_count;
+        resp = bresp_seen;
+      end
+      s_axi_awvalid = aw_taken == 0 && edge_count >= aw_edge;
+      s_axi_wvalid = w_taken == 0 && edge_count >= w_edge;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    note($sformatf("%s: W taken at edge %0d, AW at %0d, B at %0d", what, w_taken, aw_taken, b_taken_edge));
+    if (b_taken_edge == 0)
+      fail($sformatf("%s: no write response in %0d edges", what, FIRST_WRITE_EDGES));
+    else if (resp !== RESP_OKAY)
+      fail($sformatf("%s: response %b", what, resp));
+    read_reg(threshold_addr(target), value);
+    if (value !== data)
+      fail($sformatf("%s: 0x%03h reads 0x%08h, written 0x%08h", what, threshold_addr(target), value, data));
+    model_threshold[target] = data;
+
+    // the next write
+    model_threshold[target + 7] = $urandom();
+    write_reg(threshold_addr(target + 7), model_threshold[target + 7]);
+    expect_reg(threshold_addr(target + 7), model_threshold[target + 7], {what, ", the next write"});
+  endtask
+
+  task automatic axi_first_beat();
+    fresh_start();
+    for (int lag = -2; lag <= 3; lag++)
+      first_write_after_axi_reset(lag > 0 ? 1 + lag : 1, lag < 0 ? 1 - lag : 1, lag + 2);
+    run(DO_CHECK_MODEL, .text("after the writes that followed AXI resets"));
+  endtask
+
+  // CTRL write against the clear of RUN
+
+  localparam int RACE_BEFORE = 14;
+  localparam int RACE_AFTER = 0;
+
+  int race_first_record = 0;
+  int race_walk_cycles = 0;
+
+  task automatic race_calibrate(string what);
+    longint unsigned start;
+    int first, records;
+    first = results.size();
+    records = live_records;
+    align_rotation();
+    start = cycle;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    wait_results(first + 1, 20000, what);
+    run(DO_WAIT_IDLE, 20000, .text(what));
+    race_walk_cycles = int'(cycle - start);
+    core_cycles(100);
+    if (results.size() > first) race_first_record = int'(result_cycles[first] - start);
+    if (live_records != records + live_count)
+      fail($sformatf("%s: %0d records, expected %0d", what, live_records - records, live_count));
+    note($sformatf("%s: first record %0d cycles after the CTRL write was offered, BUSY clear by %0d", what,
+                   race_first_record, race_walk_cycles));
+  endtask
+
+  // CTRL is written with RUN and ONCE, and again delay cycles after the first write was offered.
+  // Wherever the second write lands, one walk or two must follow and RUN must end clear.
+  task automatic race_trial(int delay, output int walks);
+    longint unsigned start;
+    int records, limit;
+    logic [31:0] status, ctrl;
+    records = live_records;
+    limit = 2 * race_walk_cycles + 1000;
+    align_rotation();
+    start = cycle;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    while (cycle - start < delay) axi_tick();
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    forever begin
+      read_status(status);
+      if (!status[2] || cycle - start > limit) break;
+      core_cycles(8);
+    end
+    walks = 0;
+    if (status[2]) begin
+      read_reg(REG_CTRL, ctrl);
+      fail($sformatf("second CTRL write offered %0d cycles after the first: STATUS 0x%08h and CTRL 0x%08h after %0d cycles, %0d records",
+                     delay, status, ctrl, limit, live_records - records));
+      write_reg(REG_CTRL, 0);
+      run(DO_WAIT_IDLE, 20000, .text("run race, RUN cleared"));
+    end else begin
+      core_cycles(100);
+      records = live_records - records;
+      if (records != live_count && records != 2 * live_count)
+        fail($sformatf("second CTRL write offered %0d cycles after the first: %0d records, expected %0d or %0d",
+                       delay, records, live_count, 2 * live_count));
+      else
+        walks = records / live_count;
+      expect_reg(REG_CTRL, CTRL_ONCE, $sformatf("CTRL after a second write offered %0d cycles after the first", delay));
+    end
+    if (parse_index != results.size())
+      fail($sformatf("second CTRL write offered %0d cycles after the first: %0d words after the last whole record",
+                     delay, results.size() - parse_index));
+  endtask
+
+  // Register writes land only on every second core edge, and the end of a walk keeps one parity
+  // against them, set by the free-running rotation and grants. Each group of trials therefore
+  // starts from a core reset released on an edge of its own parity.
+  task automatic race_core_reset(int parity);
+    int periods;
+    periods = int'($ceil(407.0 / core_period));
+    periods += periods % 2 + parity;
+    axi_tick();
+    pulse_core_reset(real'(periods) * core_period);
+    model_core_reset();
+    core_cycles(8);
+  endtask
+
+  task automatic run_race();
+    int walks, one_walk, two_walks;
+    fresh_start();
+    for (int parity = 0; parity < 2; parity++) begin
+      race_core_reset(parity);
+      run(DO_CHECK_CONFIG);
+      short_pilot_entries(3);
+      live_restart();
+      live_on = 1'b1;
+      fill_pilot(SHORT_FILL);
+      expect_reg(REG_STATUS, ST_PHASE_VALID, "STATUS after the fill");
+      race_calibrate($sformatf("run race, reset parity %0d", parity));
+      one_walk = 0;
+      two_walks = 0;
+      for (int delay = race_first_record - RACE_BEFORE; delay <= race_first_record + RACE_AFTER; delay += 2) begin
+        race_trial(delay, walks);
+        if (walks == 1) one_walk++;
+        if (walks == 2) two_walks++;
+      end
+      note($sformatf("run race, reset parity %0d: %0d trials gave one walk and %0d two", parity, one_walk, two_walks));
+      if (one_walk == 0 || two_walks == 0)
+        fail($sformatf("run race, reset parity %0d: the second write did not cross the end of the first walk", parity));
+      run(DO_LIVE_FINISH, .text("run race"));
+    end
+  endtask
+
+  // Resync while ended windows wait for room
+
+  // The list fills while res_ready is low, and the walk stops with two ended windows waiting for
+  // room. Phase-valid then clears, and the fresh chips carry the pilot one chip off, so a record
+  // computed again after the resync shows in its sequence number and its strongest peak.
+  task automatic resync_walk();
+    logic [31:0] passes_before, windows_before, passes, previous, windows, status;
+    int ended, sum, records, total;
+    string what;
+    what = "resync by a roll out of place";
+    records = live_records;
+    total = 0;
+    for (int k = 0; k < live_count; k++) total += entry_chunks(model_table[k]);
+    read_reg(REG_PASSES, passes_before);
+    read_reg(REG_WINDOWS, windows_before);
+    aim_pilot(0, live_count);
+    ready_mode = READY_LOW;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    model_ctrl = CTRL_ONCE;
+
+    // wait for PASSES to stop
+    previous = passes_before;
+    for (int n = 0; n < 40; n++) begin
+      core_cycles(1000);
+      read_reg(REG_PASSES, passes);
+      if (passes == previous && n > 0) break;
+      previous = passes;
+    end
+    passes -= passes_before;
+    ended = 0;
+    sum = 0;
+    while (ended < live_count && sum + entry_chunks(model_table[ended]) <= passes) begin
+      sum += entry_chunks(model_table[ended]);
+      ended++;
+    end
+    read_reg(REG_WINDOWS, windows);
+    windows -= windows_before;
+    read_status(status);
+    note($sformatf("%s: held at %0d passes, %0d windows ended and %0d records written, STATUS 0x%08h", what,
+                   passes, ended, windows, status));
+    if (sum != passes || ended >= live_count || ended != windows + 2 || status[3:0] !== 4'hd)
+      fail($sformatf("%s: held at %0d passes with %0d records written and STATUS 0x%08h, expected two ended windows waiting",
+                     what, passes, windows, status));
+
+    // phase-valid clears, then a new roll and fresh chips
+    pilot_delay--;
+    aim_pilot(ended, live_count);
+    live_samples(0, 1);
+    wait_samples_done(100000.0);
+    read_status(status);
+    if (status[0] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h, PHASE_VALID still set", what, status));
+    live_samples(PHASES - 10, 10 + SHORT_FILL);
+    wait_samples_done(100000.0);
+    expect_reg(REG_FILL, SHORT_FILL, {what, ": FILL after the new roll"});
+
+    ready_mode = READY_HIGH;
+    wait_live_records(records + live_count, 40000, what);
+    run(DO_WAIT_IDLE, 20000, .text(what));
+    core_cycles(100);
+    if (live_records != records + live_count)
+      fail($sformatf("%s: %0d records, expected %0d", what, live_records - records, live_count));
+    expect_reg(REG_PASSES, passes_before + 32'(total), {what, ": PASSES"});
+    expect_reg(REG_CTRL, CTRL_ONCE, {what, ": CTRL"});
+  endtask
+
+  // The walk holds after 28 windows, with 26 records in the list and its read-ahead buffer, so
+  // 30 entries leave two windows for the fresh chips
+  localparam int RESYNC_ENTRIES = 30;
+
+  task automatic resync_ended();
+    fresh_start();
+    short_pilot_entries(RESYNC_ENTRIES);
+    live_restart();
+    live_on = 1'b1;
+    fill_pilot(SHORT_FILL);
+    expect_reg(REG_STATUS, ST_PHASE_VALID, "STATUS after the fill");
+    resync_walk();
+    pilot_delay = 64 * LIVE_OFFSET + LIVE_START;
+    run(DO_LIVE_FINISH, .text("resync of ended windows"));
+  endtask
+
+  // Resync while a window runs
+
+  // Phase-valid clears in a one-entry walk once the chunks of its window are dealt, one to each
+  // engine from engine 0, and committed, while they still stream or drain. The window must be
+  // discarded, so no word may come before the fresh chips, and its rerun computes the record on
+  // them under the next sequence number. The committed chunks still run to their end, so PASSES
+  // counts them twice. Windows of one to four chunks are each cut while their last chunk alone
+  // still runs, so that every engine is once the only one left.
+  int running_header = 0;
+
+  // Counted back from the record of an undisturbed walk. 300 cycles before it every stream runs,
+  // and 80 cycles before it their survivors are still on the way to the sorter. The chunks end
+  // 13 to 21 cycles apart, in the order they were dealt, and the last ends about 25 cycles before
+  // the record, so a sample reset offered 37 cycles before it clears phase-valid while the last
+  // chunk alone runs.
+  localparam int RUNNING_STREAM = 300;
+  localparam int RUNNING_DRAIN = 80;
+  localparam int RUNNING_LAST = 37;
+
+  task automatic resync_while_running(int delay, bit by_reset);
+    logic [31:0] passes_before, status;
+    longint unsigned start;
+    int first, records;
+    string what;
+    what = $sformatf("%s %0d cycles after CTRL", by_reset ? "sample reset" : "roll out of place", delay);
+    first = results.size();
+    records = live_records;
+    read_reg(REG_PASSES, passes_before);
+    align_rotation();
+    start = cycle;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    model_ctrl = CTRL_ONCE;
+    while (cycle - start < delay) @(posedge core_clk);
+    #0.3;
+
+    // phase-valid clears, and the chips that follow carry the pilot one chip off
+    pilot_delay += by_reset ? 1 : -1;
+    aim_pilot(0, live_count);
+    live_gaps = 0;
+    live_gap_allowance = 1;
+    if (by_reset) pulse_smp_reset(407.0);
+    else live_samples(0, 1);
+
+    // a window kept by mistake gives its record by now
+    while (cycle - start < running_header + 200) @(posedge core_clk);
+    read_status(status);
+    if (status[0] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h, PHASE_VALID still set", what, status));
+    if (results.size() != first)
+      fail($sformatf("%s: %0d result words before the fresh chips, so the running window was kept", what,
+                     results.size() - first));
+
+    // fresh chips and the rerun
+    live_samples(PHASES - 10, 10 + SHORT_FILL);
+    wait_samples_done(100000.0);
+    expect_reg(REG_FILL, SHORT_FILL, {what, ": FILL after the new roll"});
+    wait_live_records(records + 1, 20000, what);
+    run(DO_WAIT_IDLE, 20000, .text(what));
+    core_cycles(100);
+    if (live_records != records + 1)
+      fail($sformatf("%s: %0d records, expected 1", what, live_records - records));
+    if (live_gaps != 1)
+      fail($sformatf("%s: the record passed over %0d sequence numbers, expected 1 for the discarded window",
+                     what, live_gaps));
+    live_gap_allowance = 0;
+    expect_reg(REG_PASSES, passes_before + 32'(2 * entry_chunks(model_table[0])), {what, ": PASSES"});
+    expect_reg(REG_CTRL, CTRL_ONCE, {what, ": CTRL"});
+  endtask
+
+  // An undisturbed walk of the one entry, which gives the record's cycle
+  task automatic running_calibration();
+    longint unsigned start;
+    int first;
+    first = results.size();
+    align_rotation();
+    start = cycle;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    model_ctrl = CTRL_ONCE;
+    wait_results(first + 1, 20000, "resync while running");
+    run(DO_WAIT_IDLE, 20000, .text("resync while running"));
+    core_cycles(20);
+    running_header = results.size() > first ? int'(result_cycles[first] - start) : 0;
+    note($sformatf("resync while running, %0d chunks: header %0d cycles after the CTRL write was offered",
+                   entry_chunks(model_table[0]), running_header));
+  endtask
+
+  task automatic resync_running();
+    fresh_start();
+    short_pilot_entries(1);
+    live_restart();
+    live_on = 1'b1;
+    fill_pilot(SHORT_FILL);
+
+    // the last chunk alone running, on each engine in turn
+    for (int chunks = 1; chunks <= 4; chunks++) begin
+      pilot_entry(0, chunks);
+      running_calibration();
+      resync_while_running(running_header - (chunks == 1 ? RUNNING_STREAM : RUNNING_LAST), 1'b1);
+    end
+
+    // every chunk in the drain, by a roll out of place
+    resync_while_running(running_header - RUNNING_DRAIN, 1'b0);
+    pilot_delay = 64 * LIVE_OFFSET + LIVE_START;
+    run(DO_LIVE_FINISH, .text("resync while running"));
+  endtask
+
+  // STATUS near the end of a window
+
+  // STATUS is read delay cycles after CTRL was offered. Once it shows BUSY and RESULTS clear, the
+  // window's record must have left the list, and with res_ready high its header is then taken by
+  // the edge that takes the read response.
+  task automatic status_trial(int delay, output bit busy);
+    longint unsigned start, response;
+    int first, records;
+    logic [31:0] status;
+    logic [1:0] resp;
+    bit done;
+    first = results.size();
+    records = live_records;
+    align_rotation();
+    start = cycle;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+    while (cycle - start < delay) axi_tick();
+    axi_read(REG_STATUS, 0, 0, status, resp, done);
+    response = cycle;
+    busy = status[2];
+    if (!done || resp !== RESP_OKAY) begin
+      fail($sformatf("STATUS read %0d cycles after CTRL: response %b", delay, resp));
+    end else if (!status[2] && !status[3] && results.size() == first) begin
+      wait_results(first + 1, 2000, "status gap");
+      fail($sformatf("STATUS read %0d cycles after CTRL reads 0x%08h, and the header came %0d cycles after its response",
+                     delay, status, results.size() > first ? int'(result_cycles[first] + 1 - response) : -1));
+    end
+    run(DO_WAIT_IDLE, 20000, .text("status gap"));
+    wait_live_records(records + 1, 2000, "status gap");
+    core_cycles(20);
+    if (results.size() != first + 5) fail($sformatf("status gap: %0d result words, expected 5", results.size() - first));
+  endtask
+
+  localparam int STATUS_BEFORE = 20;
+  localparam int STATUS_AFTER = 2;
+
+  task automatic status_gap();
+    longint unsigned start;
+    int first, header, busy_count, idle_count;
+    bit busy;
+    fresh_start();
+    short_pilot_entries(1);
+    live_restart();
+    live_on = 1'b1;
+    fill_pilot(SHORT_FILL);
+    for (int chunks = 1; chunks <= 2; chunks++) begin
+      pilot_entry(0, chunks);
+      first = results.size();
+      align_rotation();
+      start = cycle;
+      write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
+      wait_results(first + 1, 20000, "status gap");
+      run(DO_WAIT_IDLE, 20000, .text("status gap"));
+      core_cycles(20);
+      header = results.size() > first ? int'(result_cycles[first] - start) : 0;
+      note($sformatf("status gap, %0d chunks: header %0d cycles after the CTRL write was offered", chunks, header));
+      busy_count = 0;
+      idle_count = 0;
+      for (int delay = header - STATUS_BEFORE; delay <= header + STATUS_AFTER; delay += 2) begin
+        status_trial(delay, busy);
+        if (busy) busy_count++;
+        else idle_count++;
+      end
+      if (busy_count == 0 || idle_count == 0)
+        fail($sformatf("status gap, %0d chunks: %0d reads with BUSY set and %0d clear, the reads did not cross the window's end",
+                       chunks, busy_count, idle_count));
+    end
+    run(DO_LIVE_FINISH, .text("status gap"));
   endtask
 
   // Run selection and watchdog
