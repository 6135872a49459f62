// Self-checking testbench of srch_top, one run for each +test=NAME
`timescale 1ns / 1ps

module srch_top_tb;

  import srch_tb_pkg::*;

  // Run control
  string test_name = "";
  string case_root = "tests/cases";
  int errors = 0;
  longint unsigned cycle = 0;
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  bit finished = 1'b0;

  // Clocks
  real core_period = 8.0;
  real smp_fast = 5.3;
  real smp_live = 80.0;
  real smp_rated = SMP_PERIOD;
  real smp_period = SMP_PERIOD;
  bit smp_exact = 1'b0;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic smp_clk = 1'b0;

  // Ports
  logic core_rst_n;
  logic axi_rst_n;
  logic smp_rst_n;
  logic [15:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_pn_roll = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  srch_top dut (.*);

  // One more engine, driven at its own ports with every slot in use
  logic unit_rst_n;
  logic unit_smp_valid = 1'b0;
  logic [63:0] unit_smp_data = '0;
  logic unit_cmd_valid = 1'b0;
  logic unit_cmd_ready;
  logic [127:0] unit_command = '0;
  logic unit_pk_valid;
  logic unit_pk_ready = 1'b0;
  logic unit_pk_end;
  logic [2:0] unit_pk_slot;
  logic [5:0] unit_pk_index;
  logic [31:0] unit_pk_energy;
  logic [3:0] unit_scan_out;
  logic unit_test_mode = 1'b0;

  srch_engine engine_unit (
    .clk           (core_clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .test_mode     (unit_test_mode),
    .scan_in       (4'd0),
    .scan_out      (unit_scan_out),
    .smp_valid     (unit_smp_valid),
    .smp_data      (unit_smp_data),
    .cmd_valid     (unit_cmd_valid),
    .cmd_ready     (unit_cmd_ready),
    .cmd_state_i   (unit_command[14:0]),
    .cmd_pend_i    (unit_command[15]),
    .cmd_state_q   (unit_command[30:16]),
    .cmd_pend_q    (unit_command[31]),
    .cmd_threshold (unit_command[63:32]),
    .cmd_slot      (unit_command[66:64]),
    .cmd_coh       (unit_command[68:67]),
    .cmd_stage     (unit_command[71:69]),
    .cmd_last      (unit_command[72]),
    .pk_valid      (unit_pk_valid),
    .pk_ready      (unit_pk_ready),
    .pk_end        (unit_pk_end),
    .pk_slot       (unit_pk_slot),
    .pk_index      (unit_pk_index),
    .pk_energy     (unit_pk_energy)
  );

  // Port values a quarter nanosecond before each rising edge, which are the values that the edge
  // takes. Every check reads these, and the bench drives its inputs half a nanosecond after the
  // edge, so the order in which a simulator runs processes at an edge never matters. A checker
  // arms at the first edge that it sees in reset.
  logic core_rst_seen = 1'b0;
  logic res_valid_seen = 1'b0;
  logic res_ready_seen = 1'b0;
  logic [63:0] res_data_seen = '0;
  logic axi_rst_seen = 1'b0;
  logic core_rst_axi_seen = 1'b0;
  logic awvalid_seen = 1'b0;
  logic awready_seen = 1'b0;
  logic wvalid_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic bready_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic arvalid_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic rready_seen = 1'b0;
  logic [1:0] rresp_seen = '0;
  logic [31:0] rdata_seen = '0;
  logic unit_rst_seen = 1'b0;
  logic unit_cmd_ready_seen = 1'b0;
  logic unit_pk_valid_seen = 1'b0;
  logic unit_pk_ready_seen = 1'b0;
  logic [63:0] unit_transfer_seen = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("smp_fast_ns=%f", smp_fast));
    void'($value$plusargs("smp_live_ns=%f", smp_live));
    // One sample period for the whole run, so that a power run sees smp_clk only at its rated period
    if ($value$plusargs("smp_ns=%f", smp_rated)) begin
      smp_exact = 1'b1;
      smp_fast = smp_rated;
      smp_live = smp_rated;
      smp_period = smp_rated;
    end
    forever begin
      #(core_period / 2.0 - 0.25);
      core_rst_seen = core_rst_n;
      res_valid_seen = res_valid;
      res_ready_seen = res_ready;
      res_data_seen = res_data;
      unit_rst_seen = unit_rst_n;
      unit_cmd_ready_seen = unit_cmd_ready;
      unit_pk_valid_seen = unit_pk_valid;
      unit_pk_ready_seen = unit_pk_ready;
      unit_transfer_seen = {15'd0, unit_pk_end, 5'd0, unit_pk_slot, 2'd0, unit_pk_index, unit_pk_energy};
      if (!axi_clk) begin
        axi_rst_seen = axi_rst_n;
        core_rst_axi_seen = core_rst_n;
        awvalid_seen = s_axi_awvalid;
        awready_seen = s_axi_awready;
        wvalid_seen = s_axi_wvalid;
        wready_seen = s_axi_wready;
        bvalid_seen = s_axi_bvalid;
        bready_seen = s_axi_bready;
        bresp_seen = s_axi_bresp;
        arvalid_seen = s_axi_arvalid;
        arready_seen = s_axi_arready;
        rvalid_seen = s_axi_rvalid;
        rready_seen = s_axi_rready;
        rresp_seen = s_axi_rresp;
        rdata_seen = s_axi_rdata;
      end
      #0.25;
      // Both rising edges in one assignment, so no process sees one clock ahead of the other
      {core_clk, axi_clk} = {1'b1, ~axi_clk};
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Each half is rounded to the 1 ps time step, which makes 101.725 ns a cycle of 101.726 ns. With
  // +smp_ns the low half takes the spare picosecond instead, so the cycle is exact. The default
  // runs keep the rounded halves, so their sample edges and cycle counts stay as they were.
  initial begin
    longint period_ps;
    #1.37;
    forever begin
      period_ps = longint'(smp_period * 1000.0);
      if (smp_exact) #(real'(smp_clk ? period_ps / 2 : period_ps - period_ps / 2) / 1000.0);
      else #(smp_period / 2.0);
      smp_clk = ~smp_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // A reset that powers up low gives no falling edge, so a flip-flop behind a synchronized reset
  // clears only at its first clock edge, and an assertion sampled there sees the power-up state.
  // Assertions therefore start once the first reset has seen three edges of each clock.
  initial begin
    $assertoff;
    #0.6;
    repeat (3) @(posedge smp_clk);
    repeat (3) @(posedge core_clk);
    $asserton;
  end

  // Reporting
  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("ERROR run %s, cycle %0d, %0.1f ns: %s", test_name, cycle, $realtime, text);
    if (errors >= 25) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // After an AXI edge, at the time the bench drives
  task automatic axi_tick();
    @(posedge axi_clk);
    #0.5;
  endtask

  // Short codes and the live pilot

  // The pilot lies at a half-chip delay of 2 * pilot_delay. The on-time sample of a chip carries
  // the code chip pilot_delay phases back, and the late one the mean of that chip and the next,
  // which is exact because two opposite chips average to zero.
  localparam int PILOT_A = 6;
  localparam int PILOT_B = 4;
  localparam int LIVE_OFFSET = 7;
  localparam int LIVE_START = 150;
  int pilot_delay = 64 * LIVE_OFFSET + LIVE_START;

  function automatic logic [15:0] pilot_sample(int phase, bit late);
    int p, i0, q0, i1, q1, ci, cq;
    logic [15:0] word;
    p = (phase - pilot_delay + 2 * PHASES) % PHASES;
    ci = code_sign(code_i[p]);
    cq = code_sign(code_q[p]);
    if (late) begin
      ci = (ci + code_sign(code_i[(p + 1) % PHASES])) / 2;
      cq = (cq + code_sign(code_q[(p + 1) % PHASES])) / 2;
    end
    i0 = PILOT_A * ci;
    q0 = PILOT_A * cq;
    i1 = -PILOT_B * cq;
    q1 = PILOT_B * ci;
    word = {q1[3:0], i1[3:0], q0[3:0], i0[3:0]};
    return word;
  endfunction

  initial begin
    logic [14:0] mask_i, mask_q;
    make_codes();
    for (int j = 0; j < 15; j++) begin
      mask_i[j] = code_i[j];
      mask_q[j] = code_q[j];
    end
    if (mask_i !== srch_pkg::MASK_I || mask_q !== srch_pkg::MASK_Q)
      fail($sformatf("package masks %h %h, the short codes give %h %h", srch_pkg::MASK_I,
                     srch_pkg::MASK_Q, mask_i, mask_q));
  end

  // Sample driver
  localparam int SMP_IDLE = 0;
  localparam int SMP_CASE = 1;
  localparam int SMP_LIVE = 2;
  localparam int MAX_SAMPLES = 1 << 17;

  logic [15:0] case_samples [MAX_SAMPLES];
  int smp_mode = SMP_IDLE;
  int smp_gap = 1;
  int smp_gap_left = 0;
  int smp_index = 0;
  int smp_count = 0;
  bit smp_stop = 1'b0;
  int live_phase = 0;
  bit live_late = 1'b0;
  int live_jump = -1;
  int live_budget = -1;
  int live_since_roll = 0;
  int live_slow_at = -1;
  longint live_chips = 0;
  real late_time = 0.0;

  always @(posedge smp_clk) begin
    #0.5;
    smp_valid = 1'b0;
    smp_pn_roll = 1'b0;
    if (smp_mode != SMP_IDLE) begin
      if (smp_gap_left > 0) begin
        smp_gap_left--;
      end else if (smp_mode == SMP_CASE) begin
        smp_gap_left = smp_gap;
        smp_data = case_samples[smp_index];
        smp_valid = 1'b1;
        smp_pn_roll = smp_index == 0;
        smp_index++;
        if (smp_index >= smp_count) smp_mode = SMP_IDLE;
      end else begin
        smp_gap_left = smp_gap;
        if (!live_late && live_jump >= 0) begin
          live_phase = live_jump;
          live_jump = -1;
        end
        smp_data = pilot_sample(live_phase, live_late);
        smp_valid = 1'b1;
        smp_pn_roll = !live_late && live_phase == 0;
        if (!live_late) live_since_roll = live_phase == 0 ? 1 : live_since_roll + 1;
        if (!live_late && live_since_roll == live_slow_at) begin
          smp_period = smp_live;
          live_slow_at = -1;
        end
        if (live_late) begin
          live_phase = (live_phase + 1) % PHASES;
          live_chips++;
          late_time = $realtime;
          if (live_budget > 0) live_budget--;
          if (live_budget == 0 || smp_stop) smp_mode = SMP_IDLE;
        end
        live_late = !live_late;
      end
    end
  end

  task automatic live_samples(int phase, int chips);
    smp_stop = 1'b0;
    live_phase = phase;
    live_late = 1'b0;
    live_jump = -1;
    live_budget = chips;
    smp_gap_left = 0;
    smp_mode = SMP_LIVE;
  endtask

  // Live samples run fast until 3,900 chips have come after the next roll, and slowly after that.
  // The scheduler chooses c0 up to about 51 cycles before a stream starts and allows only two
  // more chips to arrive in that time, which the fast rate breaks once the buffer is nearly full.
  task automatic go_fast_until_full();
    smp_period = smp_fast;
    live_since_roll = PHASES;
    live_slow_at = 3900;
  endtask

  task automatic stop_samples();
    smp_stop = 1'b1;
    while (smp_mode != SMP_IDLE) @(posedge smp_clk);
    smp_stop = 1'b0;
  endtask

  // Waits until every chip word sent has passed the FIFO and the writer
  task automatic wait_samples_done(real limit_ns);
    real start;
    start = $realtime;
    while (smp_mode != SMP_IDLE) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail("sample driver did not finish");
        return;
      end
    end
    repeat (8) @(posedge smp_clk);
    core_cycles(40);
  endtask

  // AXI write channel
  localparam int AXI_WAIT = 4000;

  always @(negedge axi_rst_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  bit write_job_go = 1'b0;
  logic [11:0] write_job_addr = '0;
  logic [31:0] write_job_data = '0;
  logic [3:0] write_job_strobe = '0;
  int write_job_aw_delay = 0;
  int write_job_w_delay = 0;
  int write_job_b_delay = 0;
  logic [1:0] write_job_resp = '0;
  bit write_job_done = 1'b0;

  initial forever begin
    bit cut;
    wait (write_job_go);
    cut = 1'b0;
    write_job_resp = 2'bxx;
    fork
      begin
        repeat (write_job_aw_delay) axi_tick();
        s_axi_awaddr = write_job_addr;
        s_axi_awvalid = 1'b1;
        for (int n = 0; ; n++) begin
          axi_tick();
          if (!axi_rst_seen || !s_axi_awvalid) begin
            cut = 1'b1;
            break;
          end
          if (awready_seen) break;
          if (n == AXI_WAIT) begin
            fail($sformatf("write address 0x%03h never taken", write_job_addr));
            cut = 1'b1;
            break;
          end
        end
        s_axi_awvalid = 1'b0;
      end
      begin
        repeat (write_job_w_delay) axi_tick();
        s_axi_wdata = write_job_data;
        s_axi_wstrb = write_job_strobe;
        s_axi_wvalid = 1'b1;
        for (int n = 0; ; n++) begin
          axi_tick();
          if (!axi_rst_seen || !s_axi_wvalid) begin
            cut = 1'b1;
            break;
          end
          if (wready_seen) break;
          if (n == AXI_WAIT) begin
            fail($sformatf("write data for 0x%03h never taken", write_job_addr));
            cut = 1'b1;
            break;
          end
        end
        s_axi_wvalid = 1'b0;
      end
    join
    if (!cut) begin
      repeat (write_job_b_delay) begin
        axi_tick();
        if (!axi_rst_seen) cut = 1'b1;
      end
    end
    if (!cut) begin
      s_axi_bready = 1'b1;
      for (int n = 0; ; n++) begin
        axi_tick();
        if (!axi_rst_seen || !s_axi_bready) begin
          cut = 1'b1;
          break;
        end
        if (bvalid_seen) break;
        if (n == AXI_WAIT) begin
          fail($sformatf("no write response for 0x%03h", write_job_addr));
          cut = 1'b1;
          break;
        end
      end
      write_job_resp = bresp_seen;
      s_axi_bready = 1'b0;
    end
    write_job_done = !cut;
    write_job_go = 1'b0;
  end

  // One write with a delay for each channel. done is low when an AXI reset cut it.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output logic [1:0] resp, output bit done);
    write_job_addr = addr;
    write_job_data = data;
    write_job_strobe = strobe;
    write_job_aw_delay = aw_delay;
    write_job_w_delay = w_delay;
    write_job_b_delay = b_delay;
    write_job_go = 1'b1;
    wait (!write_job_go);
    resp = write_job_resp;
    done = write_job_done;
  endtask

  // AXI read channel
  bit read_job_go = 1'b0;
  logic [11:0] read_job_addr = '0;
  int read_job_ar_delay = 0;
  int read_job_r_delay = 0;
  logic [31:0] read_job_data = '0;
  logic [1:0] read_job_resp = '0;
  bit read_job_done = 1'b0;

  initial forever begin
    bit cut;
    wait (read_job_go);
    cut = 1'b0;
    read_job_resp = 2'bxx;
    read_job_data = 'x;
    repeat (read_job_ar_delay) axi_tick();
    s_axi_araddr = read_job_addr;
    s_axi_arvalid = 1'b1;
    for (int n = 0; ; n++) begin
      axi_tick();
      if (!axi_rst_seen || !s_axi_arvalid) begin
        cut = 1'b1;
        break;
      end
      if (arready_seen) break;
      if (n == AXI_WAIT) begin
        fail($sformatf("read address 0x%03h never taken", read_job_addr));
        cut = 1'b1;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (!cut) begin
      repeat (read_job_r_delay) begin
        axi_tick();
        if (!axi_rst_seen) cut = 1'b1;
      end
    end
    if (!cut) begin
      s_axi_rready = 1'b1;
      for (int n = 0; ; n++) begin
        axi_tick();
        if (!axi_rst_seen || !s_axi_rready) begin
          cut = 1'b1;
          break;
        end
        if (rvalid_seen) break;
        if (n == AXI_WAIT) begin
          fail($sformatf("no read response for 0x%03h", read_job_addr));
          cut = 1'b1;
          break;
        end
      end
      read_job_data = rdata_seen;
      read_job_resp = rresp_seen;
      s_axi_rready = 1'b0;
    end
    read_job_done = !cut;
    read_job_go = 1'b0;
  end

  task automatic axi_read(input logic [11:0] addr, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output logic [1:0] resp, output bit done);
    read_job_addr = addr;
    read_job_ar_delay = ar_delay;
    read_job_r_delay = r_delay;
    read_job_go = 1'b1;
    wait (!read_job_go);
    data = read_job_data;
    resp = read_job_resp;
    done = read_job_done;
  endtask

  // Register accesses that expect OKAY, with random channel delays while axi_jitter is set
  localparam int REG_WRITE = 1;
  localparam int REG_READ = 2;
  localparam int REG_EXPECT = 3;

  bit axi_jitter = 1'b0;
  int reg_op = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_data = '0;
  logic [3:0] reg_strobe = '0;
  string reg_what = "";

  initial forever begin
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    int delay [3];
    wait (reg_op != 0);
    for (int k = 0; k < 3; k++) delay[k] = axi_jitter ? $urandom_range(3) : 0;
    if (reg_op == REG_WRITE) begin
      axi_write(reg_addr, reg_data, reg_strobe, delay[0], delay[1], delay[2], resp, done);
      if (!done || resp !== RESP_OKAY)
        fail($sformatf("write of 0x%08h to 0x%03h: response %b%s", reg_data, reg_addr, resp,
                       done ? "" : ", cut"));
    end else begin
      axi_read(reg_addr, delay[0], delay[1], data, resp, done);
      if (!done || resp !== RESP_OKAY)
        fail($sformatf("read of 0x%03h: response %b%s", reg_addr, resp, done ? "" : ", cut"));
      else if (reg_op == REG_EXPECT && data !== reg_data)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", reg_what, reg_addr, data, reg_data));
      reg_data = data;
    end
    reg_op = 0;
  end

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hf);
    reg_addr = addr;
    reg_data = data;
    reg_strobe = strobe;
    reg_op = REG_WRITE;
    wait (reg_op == 0);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    reg_addr = addr;
    reg_op = REG_READ;
    wait (reg_op == 0);
    data = reg_data;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    reg_addr = addr;
    reg_data = value;
    reg_what = what;
    reg_op = REG_EXPECT;
    wait (reg_op == 0);
  endtask

  // AXI checker
  int axi_edges = 0;
  int core_low_edges = 0;
  int aw_accepted = 0;
  int w_accepted = 0;
  int b_taken = 0;
  int ar_accepted = 0;
  int r_taken = 0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_hold_resp = '0;
  logic [1:0] r_hold_resp = '0;
  logic [31:0] r_hold_data = '0;

  always @(posedge axi_clk) begin
    bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
    core_low_edges = core_rst_axi_seen ? 0 : core_low_edges + 1;
    if (!axi_rst_seen) begin
      if (axi_armed && (bvalid_seen !== 1'b0 || rvalid_seen !== 1'b0))
        fail("AXI response valid during the AXI reset");
      axi_armed = 1'b1;
      axi_edges = 0;
      aw_accepted = 0;
      w_accepted = 0;
      b_taken = 0;
      ar_accepted = 0;
      r_taken = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
    end else if (axi_armed) begin
      axi_edges++;
      if ($isunknown({awready_seen, wready_seen, bvalid_seen, arready_seen, rvalid_seen}))
        fail("AXI ready or valid unknown");
      if (b_hold && !(bvalid_seen === 1'b1 && bresp_seen === b_hold_resp))
        fail("write response withdrawn or changed before it was taken");
      if (r_hold && !(rvalid_seen === 1'b1 && rresp_seen === r_hold_resp && rdata_seen === r_hold_data))
        fail("read response withdrawn or changed before it was taken");
      if (bvalid_seen === 1'b1 && (b_taken >= aw_accepted || b_taken >= w_accepted))
        fail("write response with no write accepted");
      if (rvalid_seen === 1'b1 && r_taken >= ar_accepted)
        fail("read response with no read accepted");
      if (bvalid_seen === 1'b1 && $isunknown(bresp_seen)) fail("write response unknown");
      if (rvalid_seen === 1'b1 && $isunknown({rresp_seen, rdata_seen})) fail("read data unknown");
      aw_fire = awvalid_seen && awready_seen === 1'b1;
      w_fire = wvalid_seen && wready_seen === 1'b1;
      ar_fire = arvalid_seen && arready_seen === 1'b1;
      b_fire = bvalid_seen === 1'b1 && bready_seen;
      r_fire = rvalid_seen === 1'b1 && rready_seen;
      if ((aw_fire || w_fire || ar_fire) && axi_edges <= 2)
        fail($sformatf("AXI transfer taken at edge %0d after the AXI reset", axi_edges));
      if ((aw_fire || ar_fire) && core_low_edges >= 4)
        fail("AXI address taken while the core reset is asserted");
      if (aw_fire) aw_accepted++;
      if (w_fire) w_accepted++;
      if (ar_fire) ar_accepted++;
      if (b_fire) b_taken++;
      if (r_fire) r_taken++;
      b_hold = bvalid_seen === 1'b1 && !bready_seen;
      b_hold_resp = bresp_seen;
      r_hold = rvalid_seen === 1'b1 && !rready_seen;
      r_hold_resp = rresp_seen;
      r_hold_data = rdata_seen;
    end
  end

  // Result stream
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode = READY_HIGH;
  int ready_percent = 60;
  logic [63:0] results [$];
  longint unsigned result_cycles [$];
  real last_result_ns = 0.0;
  int core_edges = 0;
  bit res_hold = 1'b0;
  logic [63:0] res_hold_data = '0;

  always @(posedge core_clk) begin
    #0.5;
    case (ready_mode)
      READY_LOW: res_ready = 1'b0;
      READY_HIGH: res_ready = 1'b1;
      default: res_ready = $urandom_range(99) < ready_percent;
    endcase
  end

  always @(posedge core_clk) begin
    if (!core_rst_seen) begin
      if (core_armed && res_valid_seen !== 1'b0) fail("res_valid high during the core reset");
      core_armed = 1'b1;
      core_edges = 0;
      res_hold = 1'b0;
    end else if (core_armed) begin
      core_edges++;
      if ($isunknown(res_valid_seen)) begin
        fail("res_valid unknown");
      end else begin
        if (res_hold && !(res_valid_seen === 1'b1 && res_data_seen === res_hold_data))
          fail($sformatf("result word 0x%016h withdrawn or changed to 0x%016h before it was taken",
                         res_hold_data, res_data_seen));
        if (res_valid_seen) begin
          if ($isunknown(res_data_seen)) fail("result word unknown");
          if (core_edges <= 2) fail($sformatf("result offered at edge %0d after the core reset", core_edges));
          if (res_ready_seen) begin
            results.push_back(res_data_seen);
            result_cycles.push_back(cycle);
            last_result_ns = $realtime;
          end
        end
        res_hold = res_valid_seen && !res_ready_seen;
        res_hold_data = res_data_seen;
      end
    end
  end

  task automatic wait_results(int count, int limit_cycles, string what);
    for (int n = 0; results.size() < count; n++) begin
      if (n == limit_cycles) begin
        fail($sformatf("%s: %0d result words after %0d cycles, expected %0d", what, results.size(),
                       limit_cycles, count));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Resets

  // Changes land 0.3 ns after a core edge, never in the same step as a clock
  task automatic reset_all(real length = 600.0);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #(length);
    smp_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(8);
  endtask

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(real length);
    axi_rst_n = 1'b0;
    #(length);
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_smp_reset(real length);
    smp_rst_n = 1'b0;
    #(length);
    smp_rst_n = 1'b1;
  endtask

  // Register model
  int lanes = 24;
  logic [31:0] model_threshold [14];
  logic [31:0] model_count = '0;
  logic [31:0] model_ctrl = '0;
  logic [31:0] model_table [256];
  bit table_known [256];

  function automatic logic [11:0] threshold_addr(int index);
    return index < 7 ? REG_THRESHOLD_A + 12'(4 * index) : REG_THRESHOLD_N + 12'(4 * (index - 7));
  endfunction

  function automatic logic [11:0] table_addr(int index);
    return REG_SET_TABLE + 12'(4 * index);
  endfunction

  function automatic void model_core_reset();
    for (int s = 0; s < 14; s++) model_threshold[s] = '0;
    model_count = '0;
    model_ctrl = '0;
  endfunction

  task automatic read_status(output logic [31:0] value);
    read_reg(REG_STATUS, value);
  endtask

  // Exact cases
  logic [31:0] case_table [256];
  logic [31:0] case_config [32];
  logic [63:0] case_expect [8192];
  string case_name = "";
  int case_count = 0;
  int case_chips = 0;
  int case_expect_count = 0;
  int case_windows = 0;
  int case_passes = 0;
  longint unsigned search_start = 0;

  function automatic int count_lines(string path);
    int fd, lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(line, fd) > 0) if (line.len() > 1) lines++;
    $fclose(fd);
    return lines;
  endfunction

  function automatic int search_limit();
    return case_passes * 300 + case_windows * 600 + 20000;
  endfunction

  // Live pilot windows
  int live_count = 0;
  int live_hypothesis [256];
  int live_hypotheses [256];
  longint live_energy [256];
  bit live_on = 1'b0;
  int parse_index = 0;
  int live_next_entry = 0;
  int live_next_sequence = 0;
  int live_records = 0;
  int live_gap_allowance = 0;
  int live_gaps = 0;

  function automatic void live_restart();
    parse_index = results.size();
    live_next_entry = 0;
    live_next_sequence = 0;
    live_records = 0;
    live_gaps = 0;
    live_gap_allowance = 0;
  endfunction

  // Every complete record not yet seen is checked as soon as it has arrived
  always @(posedge core_clk) begin
    logic [63:0] header, word;
    int count, entry, sequence_number, gap, rank, hypothesis, previous_hypothesis;
    longint energy, previous_energy;
    bit seen [4096];
    while (live_on && parse_index < results.size()) begin
      header = results[parse_index];
      if (!word_is_header(header)) begin
        fail($sformatf("live: word %0d is 0x%016h where a header was due", parse_index, header));
        parse_index++;
        continue;
      end
      count = word_count(header);
      if (parse_index + count >= results.size()) break;
      entry = word_entry(header);
      sequence_number = word_sequence(header);
      if (header[35:0] !== '0 || count != 4)
        fail($sformatf("live: header 0x%016h, expected 4 peaks and zero low bits", header));
      if (entry != live_next_entry)
        fail($sformatf("live: record of entry %0d at cycle %0d, expected entry %0d", entry,
                       result_cycles[parse_index], live_next_entry));
      gap = (sequence_number - live_next_sequence + 65536) % 65536;
      if (gap != 0) begin
        if (gap <= live_gap_allowance) begin
          live_gap_allowance = 0;
          live_gaps = gap;
          note($sformatf("live: %0d sequence numbers passed over after a discard", gap));
        end else begin
          fail($sformatf("live: sequence number %0d at cycle %0d, expected %0d", sequence_number,
                         result_cycles[parse_index], live_next_sequence));
        end
      end
      live_next_sequence = (sequence_number + 1) % 65536;
      previous_energy = 0;
      previous_hypothesis = -1;
      for (int h = 0; h < 4096; h++) seen[h] = 1'b0;
      for (int r = 0; r < count; r++) begin
        word = results[parse_index + 1 + r];
        rank = word_count(word);
        hypothesis = word_hypothesis(word);
        energy = word_energy(word);
        if (word[63] || rank != r || word_entry(word) != entry || word[51:44] !== '0)
          fail($sformatf("live: peak word 0x%016h, expected rank %0d of entry %0d", word, r, entry));
        if (entry < live_count && hypothesis >= live_hypotheses[entry])
          fail($sformatf("live: hypothesis %0d outside the window of entry %0d", hypothesis, entry));
        if (seen[hypothesis]) fail($sformatf("live: hypothesis %0d reported twice", hypothesis));
        seen[hypothesis] = 1'b1;
        if (r > 0 && (energy > previous_energy || (energy == previous_energy && hypothesis < previous_hypothesis)))
          fail($sformatf("live: peak %0d (h %0d, E %0d) out of order after h %0d, E %0d", r, hypothesis,
                         energy, previous_hypothesis, previous_energy));
        if (r == 0 && entry < live_count &&
            (hypothesis != live_hypothesis[entry] || energy != live_energy[entry]))
          fail($sformatf("live: entry %0d strongest peak at h %0d with E %0d (cycle %0d), pilot at h %0d with E %0d",
                         entry, hypothesis, energy, result_cycles[parse_index + 1], live_hypothesis[entry],
                         live_energy[entry]));
        previous_energy = energy;
        previous_hypothesis = hypothesis;
      end
      live_next_entry = (entry + 1) % live_count;
      live_records++;
      parse_index += count + 1;
    end
  end

  task automatic wait_live_records(int count, int limit_cycles, string what);
    for (int n = 0; live_records < count; n++) begin
      if (n == limit_cycles) begin
        fail($sformatf("%s: %0d live records after %0d cycles, expected %0d", what, live_records,
                       limit_cycles, count));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Engine at its own ports

  // A case holds chunks that one engine runs back to back, each chunk's pass commands, its
  // stream pairs and the transfers expected in drain order.
  logic [31:0] unit_config [32];
  logic [127:0] unit_commands [64];
  logic [63:0] unit_pairs [8192];
  logic [63:0] unit_expect [256];
  int unit_chunks = 0;
  int unit_expect_count = 0;
  int unit_received = 0;
  int unit_ready_low = 0;
  int unit_pairs_sent = 0;
  bit unit_armed = 1'b0;
  bit unit_active = 1'b0;
  bit unit_done = 1'b0;

  always @(posedge core_clk) begin
    if (!unit_rst_seen) begin
      if (unit_armed && (unit_cmd_ready_seen !== 1'b0 || unit_pk_valid_seen !== 1'b0))
        fail("engine unit: cmd_ready or pk_valid high in reset");
      unit_armed = 1'b1;
    end else if (unit_armed) begin
      if ($isunknown({unit_cmd_ready_seen, unit_pk_valid_seen})) begin
        fail("engine unit: cmd_ready or pk_valid unknown");
      end else if (!unit_pk_valid_seen) begin
        if (unit_transfer_seen !== '0)
          fail($sformatf("engine unit: pk_ fields 0x%013h while pk_valid is low", unit_transfer_seen));
      end else begin
        if (unit_ready_low > 4)
          fail($sformatf("engine unit: transfer %0d cycles after pk_ready fell", unit_ready_low));
        if (!unit_active || unit_received >= unit_expect_count)
          fail($sformatf("engine unit: transfer 0x%013h not expected", unit_transfer_seen));
        else if (unit_transfer_seen !== unit_expect[unit_received])
          fail($sformatf("engine unit: transfer %0d is 0x%013h, expected 0x%013h", unit_received,
                         unit_transfer_seen, unit_expect[unit_received]));
        unit_received++;
      end
    end
    unit_ready_low = unit_pk_ready_seen ? 0 : unit_ready_low + 1;
  end

  // The command and stream fields carry nothing while their valid is low, so they change then
  always @(posedge core_clk) begin
    #0.6;
    if (unit_active && !unit_cmd_valid) unit_command = {$urandom(), $urandom(), $urandom(), $urandom()};
    if (unit_active && !unit_smp_valid) unit_smp_data = {$urandom(), $urandom()};
  end

  task automatic unit_tick();
    @(posedge core_clk);
    #0.5;
  endtask

  task automatic unit_send_command(logic [127:0] command);
    int n;
    for (n = 0; n < 2000 && !unit_cmd_ready_seen; n++) unit_tick();
    if (n == 2000) fail("engine unit: cmd_ready stays low");
    unit_command = command;
    unit_cmd_valid = 1'b1;
    unit_tick();
    unit_cmd_valid = 1'b0;
    for (n = 0; n < 20 && unit_cmd_ready_seen; n++) unit_tick();
    if (n == 20) fail("engine unit: command not taken");
  endtask

  task automatic unit_stream(int first, int count);
    for (int k = 0; k < count; k++) begin
      unit_smp_data = unit_pairs[first + k];
      unit_smp_valid = 1'b1;
      unit_pairs_sent++;
      unit_tick();
    end
    unit_smp_valid = 1'b0;
  endtask

  // Transfers are held back until every slot holds a chunk. While the last chunk runs, the drain
  // is stopped again after the first transfer of the second slot to drain and stays stopped
  // beyond the last chunk's first threshold, which turns another slot's drop flags.
  task automatic unit_permission(int first_drain);
    int hold_at;
    unit_pk_ready = 1'b1;
    while (unit_received <= first_drain) unit_tick();
    hold_at = unit_pairs_sent;
    unit_pk_ready = 1'b0;
    note($sformatf("engine unit: drain held from pair %0d of the last stream", hold_at));
    if (hold_at > 280)
      fail($sformatf("engine unit: second drain started at pair %0d of the last stream, after its first threshold",
                     hold_at));
    while (unit_pairs_sent < 400 && unit_smp_valid) unit_tick();
    while (unit_received < unit_expect_count) begin
      unit_pk_ready = $urandom_range(99) < 40;
      unit_tick();
    end
    unit_pk_ready = 1'b1;
  endtask

  task automatic engine_unit_run();
    string dir;
    int command_index, pair_index, stages, pairs, first_drain;
    dir = {case_root, "/engine"};
    if (count_lines({dir, "/config.hex"}) != 3 + 2 * srch_pkg::SLOTS || count_lines({dir, "/command.hex"}) < 1 ||
        count_lines({dir, "/stream.hex"}) < 1 || count_lines({dir, "/expect.hex"}) < 1) begin
      fail($sformatf("engine unit: missing or short files in %s", dir));
      unit_done = 1'b1;
      return;
    end
    $readmemh({dir, "/config.hex"}, unit_config);
    $readmemh({dir, "/command.hex"}, unit_commands);
    $readmemh({dir, "/stream.hex"}, unit_pairs);
    $readmemh({dir, "/expect.hex"}, unit_expect);
    unit_chunks = int'(unit_config[1]);
    unit_expect_count = int'(unit_config[2]);
    if (unit_config[0] != srch_pkg::LANES || unit_chunks != srch_pkg::SLOTS || unit_expect_count > 256) begin
      fail($sformatf("engine unit: case made for LANES %0d with %0d chunks, the package gives %0d and %0d slots",
                     unit_config[0], unit_chunks, srch_pkg::LANES, srch_pkg::SLOTS));
      unit_done = 1'b1;
      return;
    end
    first_drain = 0;
    while (first_drain < unit_expect_count && !unit_expect[first_drain][48]) first_drain++;
    note($sformatf("engine unit: %0d chunks, %0d transfers", unit_chunks, unit_expect_count));

    // test_mode takes the reset past the synchronizer, which otherwise delays cmd_ready by two edges
    for (int mode = 1; mode >= 0; mode--) begin
      int edges;
      @(posedge core_clk);
      #0.3;
      unit_rst_n = 1'b0;
      unit_test_mode = 1'(mode);
      #600.0;
      unit_rst_n = 1'b1;
      for (edges = 1; edges <= 6; edges++) begin
        @(posedge core_clk);
        if (unit_cmd_ready_seen) break;
      end
      note($sformatf("engine unit: cmd_ready high at edge %0d after the reset with test_mode %0d", edges, mode));
      if (mode == 1 ? edges > 2 : edges < 3)
        fail($sformatf("engine unit: cmd_ready high at edge %0d after the reset with test_mode %0d", edges, mode));
    end

    // The second walk holds every transfer until all chunks have ended, so that every slot waits
    // for its drain at once. The drain order is still the order in which the chunks ended.
    for (int walk = 0; walk < 2; walk++) begin
      repeat (4) unit_tick();
      unit_pk_ready = 1'b0;
      unit_received = 0;
      unit_active = 1'b1;
      command_index = 0;
      pair_index = 0;
      for (int k = 0; k < unit_chunks; k++) begin
        stages = int'(unit_config[3 + 2 * k]);
        pairs = int'(unit_config[4 + 2 * k]);
        unit_pairs_sent = 0;
        if (k == unit_chunks - 1 && walk == 0) begin
          fork
            unit_permission(first_drain);
          join_none
        end
        unit_send_command(unit_commands[command_index]);
        fork
          unit_stream(pair_index, pairs);
          for (int stage = 1; stage < stages; stage++) unit_send_command(unit_commands[command_index + stage]);
        join
        command_index += stages;
        pair_index += pairs;
        unit_tick();
      end

      if (walk == 1) begin
        repeat (300) unit_tick();
        if (unit_received != 0) fail($sformatf("engine unit: %0d transfers while pk_ready was low", unit_received));
        for (int n = 0; n < 20000 && unit_received < unit_expect_count; n++) begin
          unit_pk_ready = $urandom_range(99) < 40;
          unit_tick();
        end
        unit_pk_ready = 1'b1;
      end

      for (int n = 0; unit_received < unit_expect_count; n++) begin
        if (n == 20000) begin
          fail($sformatf("engine unit: %0d of %0d transfers after the last stream", unit_received,
                         unit_expect_count));
          break;
        end
        unit_tick();
      end
      core_cycles(50);
      if (unit_received != unit_expect_count)
        fail($sformatf("engine unit: %0d transfers, expected %0d in walk %0d", unit_received,
                       unit_expect_count, walk));
      unit_active = 1'b0;
    end
    unit_done = 1'b1;
  endtask

  // Procedures, each written once and run by one process, so that their bodies are not copied
  // into every caller
  localparam int DO_RESET_ALL = 1;
  localparam int DO_CHECK_CONFIG = 2;
  localparam int DO_RESET_VALUES = 3;
  localparam int DO_CHECK_MODEL = 4;
  localparam int DO_WAIT_IDLE = 5;
  localparam int DO_PREPARE_CASE = 6;
  localparam int DO_SEARCH = 7;
  localparam int DO_LIVE_BEGIN = 8;
  localparam int DO_LIVE_FINISH = 9;

  int procedure_op = 0;
  int procedure_arg [4];
  string procedure_text = "";

  initial forever begin
    wait (procedure_op != 0);
    case (procedure_op)
      DO_RESET_ALL: begin
        reset_all();
        model_core_reset();
      end
      DO_CHECK_CONFIG: do_check_config();
      DO_RESET_VALUES: do_reset_values(procedure_text);
      DO_CHECK_MODEL: do_check_model(procedure_text, procedure_arg[0] != 0);
      DO_WAIT_IDLE: do_wait_idle(procedure_arg[0], procedure_text);
      DO_PREPARE_CASE: begin
        do_load_case(procedure_text);
        do_program_case();
        do_send_case_samples();
      end
      DO_SEARCH: do_search(procedure_arg[0], procedure_arg[1], procedure_arg[2], procedure_arg[3] != 0);
      DO_LIVE_BEGIN: begin
        reset_all();
        model_core_reset();
        do_check_config();
        do_live_begin(procedure_arg[0], procedure_arg[1]);
      end
      DO_LIVE_FINISH: do_live_finish(procedure_text);
      default: fail($sformatf("no procedure %0d", procedure_op));
    endcase
    procedure_op = 0;
  end

  task automatic run(int op, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, string text = "");
    procedure_arg[0] = a0;
    procedure_arg[1] = a1;
    procedure_arg[2] = a2;
    procedure_arg[3] = a3;
    procedure_text = text;
    procedure_op = op;
    wait (procedure_op == 0);
  endtask

  task automatic do_check_config();
    logic [31:0] value;
    int slots;
    read_reg(REG_CONFIG, value);
    lanes = int'(value[7:0]);
    if (lanes != srch_pkg::LANES)
      fail($sformatf("CONFIG.LANES is %0d, the package gives %0d", lanes, srch_pkg::LANES));
    if (lanes < 16 || lanes > 56 || lanes % 8 != 0) begin
      fail($sformatf("CONFIG.LANES is %0d, not a multiple of 8 from 16 to 56", lanes));
      lanes = srch_pkg::LANES;
    end
    slots = (256 / lanes) > 8 ? 8 : 256 / lanes;
    if (value !== {13'd0, 3'd4, 4'd4, 4'(slots), 8'(lanes)})
      fail($sformatf("CONFIG reads 0x%08h, expected LANES %0d, SLOTS %0d, 4 engines and 4 peaks",
                     value, lanes, slots));
  endtask

  task automatic do_reset_values(string what);
    logic [11:0] addr [7];
    addr = '{REG_CTRL, REG_STATUS, REG_COUNT, REG_FILL, REG_WINDOWS, REG_PASSES, REG_PASS_CYCLES};
    foreach (addr[k]) expect_reg(addr[k], 0, what);
    for (int s = 0; s < 14; s++) expect_reg(threshold_addr(s), 0, what);
  endtask

  task automatic do_check_model(string what, bit whole_table);
    expect_reg(REG_CTRL, model_ctrl, what);
    expect_reg(REG_COUNT, model_count, what);
    for (int s = 0; s < 14; s++) expect_reg(threshold_addr(s), model_threshold[s], what);
    for (int i = 0; i < 256; i++)
      if (table_known[i] && (whole_table || i < 8 || i >= 248)) expect_reg(table_addr(i), model_table[i], what);
  endtask

  task automatic do_wait_idle(int limit_cycles, string what);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[2]) return;
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("%s: STATUS.BUSY still set after %0d cycles", what, limit_cycles));
        return;
      end
      core_cycles(8);
    end
  endtask

  task automatic do_load_case(string name);
    string dir;
    int lines [4];
    dir = {case_root, "/", name};
    case_name = name;
    lines[0] = count_lines({dir, "/config.hex"});
    lines[1] = count_lines({dir, "/table.hex"});
    lines[2] = count_lines({dir, "/samples.hex"});
    lines[3] = count_lines({dir, "/expect.hex"});
    if (lines[0] < 19 || lines[1] != 256 || lines[2] < 0 || lines[3] < 0) begin
      fail($sformatf("case %s: missing or short files in %s (lines %0d %0d %0d %0d)", name, dir,
                     lines[0], lines[1], lines[2], lines[3]));
      finish_bench();
    end
    $readmemh({dir, "/config.hex"}, case_config);
    $readmemh({dir, "/table.hex"}, case_table);
    case_count = int'(case_config[1]);
    case_chips = int'(case_config[16]);
    case_expect_count = int'(case_config[17]);
    smp_count = int'(case_config[18]);
    if (case_config[0] != lanes) begin
      fail($sformatf("case %s was made for LANES = %0d and CONFIG.LANES is %0d: remake the cases",
                     name, case_config[0], lanes));
      finish_bench();
    end
    if (smp_count != lines[2] || smp_count != 2 * case_chips || smp_count > MAX_SAMPLES ||
        case_expect_count != lines[3] || case_expect_count > 8192 || case_count > 256 ||
        case_chips < BUFFER_CHIPS || case_chips % 2 != 0) begin
      fail($sformatf("case %s: config does not match its files (chips %0d, samples %0d of %0d, words %0d of %0d)",
                     name, case_chips, smp_count, lines[2], case_expect_count, lines[3]));
      finish_bench();
    end
    $readmemh({dir, "/samples.hex"}, case_samples);
    if (case_expect_count > 0) $readmemh({dir, "/expect.hex"}, case_expect);
    case_windows = 0;
    case_passes = 0;
    for (int i = 0; i < case_count; i++) begin
      if (entry_opens(case_table[i])) begin
        case_windows++;
        case_passes += entry_chunks(case_table[i]) * entry_stages(case_table[i]);
      end
    end
    note($sformatf("case %s: %0d entries, %0d windows, %0d passes, %0d chips, %0d words", name,
                   case_count, case_windows, case_passes, case_chips, case_expect_count));
  endtask

  task automatic do_program_case();
    for (int i = 0; i < case_count; i++) begin
      write_reg(table_addr(i), case_table[i]);
      model_table[i] = case_table[i];
      table_known[i] = 1'b1;
    end
    for (int s = 0; s < 14; s++) begin
      write_reg(threshold_addr(s), case_config[2 + s]);
      model_threshold[s] = case_config[2 + s];
    end
    write_reg(REG_COUNT, case_count);
    model_count = case_count;
  endtask

  task automatic do_send_case_samples();
    smp_period = smp_fast;
    smp_gap = 1;
    smp_index = 0;
    smp_count = int'(case_config[18]);
    smp_gap_left = 0;
    smp_mode = SMP_CASE;
    wait_samples_done(real'(smp_count) * 4.0 * smp_fast + 20000.0);
    expect_reg(REG_FILL, case_chips > BUFFER_CHIPS ? BUFFER_CHIPS : case_chips, "FILL after the samples");
    expect_reg(REG_STATUS, ST_PHASE_VALID | ST_FILLED, "STATUS after the samples");
  endtask

  // One walk of the loaded table over the frozen buffer, every word compared
  task automatic do_search(int sequence_offset, int windows_before, int passes_before, bit hold);
    int first, mismatches;
    logic [31:0] value, pass_cycles_before;
    logic [63:0] expected;
    first = results.size();
    read_reg(REG_PASS_CYCLES, pass_cycles_before);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
    model_ctrl = CTRL_ONCE;
    search_start = cycle;
    if (hold) begin
      wait_results(first + 1, search_limit(), {case_name, ", first word"});
      ready_mode = READY_LOW;
      core_cycles(10000);
      read_status(value);
      if (value[3] !== 1'b1 && results.size() + 1 < first + case_expect_count)
        fail($sformatf("STATUS 0x%08h at the end of the hold: RESULTS clear", value));
      ready_mode = READY_RANDOM;
    end
    wait_results(first + case_expect_count, search_limit(), case_name);
    do_wait_idle(20000, case_name);
    core_cycles(300);
    if (results.size() != first + case_expect_count)
      fail($sformatf("case %s: %0d result words, expected %0d", case_name, results.size() - first,
                     case_expect_count));
    mismatches = 0;
    for (int i = 0; i < case_expect_count && first + i < results.size(); i++) begin
      expected = shift_sequence(case_expect[i], sequence_offset);
      if (results[first + i] !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("case %s word %0d at cycle %0d: 0x%016h, expected 0x%016h", case_name, i,
                         result_cycles[first + i], results[first + i], expected));
      end
    end
    if (mismatches > 0) note($sformatf("case %s: %0d words differ", case_name, mismatches));
    expect_reg(REG_STATUS, ST_PHASE_VALID | ST_FILLED, {case_name, ": STATUS after the walk"});
    expect_reg(REG_CTRL, CTRL_ONCE, {case_name, ": CTRL after the walk"});
    expect_reg(REG_WINDOWS, 32'((windows_before + case_windows) % 65536), {case_name, ": WINDOWS"});
    expect_reg(REG_PASSES, 32'(passes_before + case_passes), {case_name, ": PASSES"});
    expect_reg(REG_PASS_CYCLES, pass_cycles_before + 32'(256 * case_passes), {case_name, ": PASS_CYCLES"});
  endtask

  // Every entry looks at the one pilot. Its start puts the pilot on an even hypothesis of its own
  // chunk, and with all thresholds at 0 each record holds four peaks.
  task automatic do_live_begin(int count, int first_roll_chips);
    int chunks, stages, coherent, hypothesis, length, dumps;
    live_count = count;
    for (int k = 0; k < count; k++) begin
      chunks = 4 + k % 4;
      stages = 1 + k % 3;
      coherent = k % 3;
      hypothesis = (k % chunks) * lanes + 2 * ((3 * k + 1) % (lanes / 2));
      model_table[k] = make_entry(LIVE_OFFSET, LIVE_START - hypothesis / 2, chunks, stages, coherent,
                                  1'(k % 2), 1'b1);
      table_known[k] = 1'b1;
      write_reg(table_addr(k), model_table[k]);
      length = 128 << coherent;
      dumps = stages * 512 / length;
      live_hypothesis[k] = hypothesis;
      live_hypotheses[k] = chunks * lanes;
      live_energy[k] = longint'(dumps) * (longint'(PILOT_A * length / 2) ** 2 + longint'(PILOT_B * length / 2) ** 2);
    end
    for (int s = 0; s < 14; s++) write_reg(threshold_addr(s), 0);
    write_reg(REG_COUNT, count);
    model_count = count;
    live_restart();
    live_on = 1'b1;
    smp_gap = 1;
    go_fast_until_full();
    live_samples(PHASES - first_roll_chips, -1);
    write_reg(REG_CTRL, CTRL_RUN);
    model_ctrl = CTRL_RUN;
  endtask

  // Clears RUN, lets the open windows close and checks the last records and WINDOWS
  task automatic do_live_finish(string what);
    logic [31:0] windows;
    write_reg(REG_CTRL, 0);
    model_ctrl = '0;
    ready_mode = READY_HIGH;
    do_wait_idle(40000, what);
    core_cycles(200);
    if (parse_index != results.size())
      fail($sformatf("%s: %0d words left after the last whole record", what, results.size() - parse_index));
    read_reg(REG_WINDOWS, windows);
    if (windows != 32'(live_records))
      fail($sformatf("%s: WINDOWS reads %0d, %0d records seen since the core reset", what, windows, live_records));
    note($sformatf("%s: %0d live records checked", what, live_records));
    live_on = 1'b0;
  endtask

  task automatic run_case(string name);
    run(DO_RESET_ALL);
    run(DO_CHECK_CONFIG);
    run(DO_PREPARE_CASE, .text(name));
    run(DO_SEARCH, 0, 0, 0, 0);
  endtask

  // Runs

  task automatic test_workload();
    logic [31:0] passes, pass_cycles;
    longint unsigned elapsed;
    real sustained;
    ready_mode = READY_HIGH;
    run(DO_RESET_ALL);
    run(DO_CHECK_CONFIG);
    run(DO_PREPARE_CASE, .text("workload"));
    smp_period = smp_rated;
    @(posedge smp_clk);
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    run(DO_SEARCH, 0, 0, 0, 0);
    read_reg(REG_PASSES, passes);
    read_reg(REG_PASS_CYCLES, pass_cycles);
    if (passes == 0 || results.size() == 0) begin
      fail("workload: no passes or no results");
      return;
    end
    elapsed = result_cycles[results.size() - 1] - search_start;
    sustained = 4.0 * real'(elapsed) / real'(passes);
    $display("FIGURE power_to_ns %0d", longint'(last_result_ns));
    $display("FIGURE cycles %0d", elapsed);
    $display("FIGURE pass_cycles %0d", (pass_cycles + passes / 2) / passes);
    $display("FIGURE sustained_pass_cycles %0d", longint'(sustained + 0.5));
    $display("workload: %0d passes, %0.2f cycles a pass within the passes, %0.2f cycles a pass sustained over %0d cycles",
             passes, real'(pass_cycles) / real'(passes), sustained, elapsed);
  endtask

  task automatic test_axi();
    logic [31:0] data, value, old_value, read_data, read_expect;
    logic [1:0] read_resp, write_resp;
    logic [3:0] strobe;
    logic [11:0] addr, read_addr;
    bit read_done, write_done;
    int index;
    logic [11:0] reserved [$];
    logic [11:0] read_only [6];

    ready_mode = READY_RANDOM;
    run(DO_RESET_ALL);
    run(DO_RESET_VALUES, .text("after reset"));
    run(DO_CHECK_CONFIG);
    axi_jitter = 1'b1;

    // thresholds and COUNT, random strobes and channel order
    for (int k = 0; k < 80; k++) begin
      index = $urandom_range(14);
      data = $urandom();
      strobe = 4'($urandom());
      if (index == 14) begin
        data[31:9] = '0;
        value = merge_bytes(model_count, data, strobe);
        if (value[8:0] > 256) begin
          if (strobe[1]) data[8] = 1'b0;
          else data[7:0] = 8'd0;
          value = merge_bytes(model_count, data, strobe);
        end
        axi_write(REG_COUNT, data, strobe, $urandom_range(4), $urandom_range(4), $urandom_range(3),
                  write_resp, write_done);
        model_count = value;
      end else begin
        axi_write(threshold_addr(index), data, strobe, $urandom_range(4), $urandom_range(4),
                  $urandom_range(3), write_resp, write_done);
        model_threshold[index] = merge_bytes(model_threshold[index], data, strobe);
      end
      if (!write_done || write_resp !== RESP_OKAY)
        fail($sformatf("threshold or COUNT write: response %b", write_resp));
      if (k % 5 == 0) run(DO_CHECK_MODEL, .text("thresholds and COUNT"));
    end
    write_reg(REG_COUNT, 32'h0000_01ff);
    expect_reg(REG_COUNT, 256, "COUNT written with 511");
    write_reg(REG_COUNT, 32'hffff_ff00, 4'h2);
    expect_reg(REG_COUNT, 256, "COUNT after a write of byte 1");
    write_reg(REG_COUNT, 32'hffff_ff05, 4'h1);
    expect_reg(REG_COUNT, 256, "COUNT with bit 8 and 5 written");
    write_reg(REG_COUNT, 32'h0000_00c3);
    expect_reg(REG_COUNT, 32'hc3, "COUNT written with 195");
    model_count = 32'hc3;

    // CTRL and BUSY, with no phase so no window opens. The set table is not reset, and an entry
    // read while RUN is set waits for phase-valid as a window and keeps BUSY set, so every entry
    // that the walk can reach is disabled first.
    for (int i = 0; i < 256; i++) begin
      write_reg(table_addr(i), 0);
      model_table[i] = '0;
      table_known[i] = 1'b1;
    end
    write_reg(REG_CTRL, 32'hffff_fffe);
    model_ctrl = CTRL_ONCE;
    expect_reg(REG_CTRL, CTRL_ONCE, "CTRL with ONCE alone");
    expect_reg(REG_STATUS, 0, "STATUS with ONCE alone");
    write_reg(REG_CTRL, CTRL_RUN, 4'h1);
    model_ctrl = CTRL_RUN;
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL with RUN");
    expect_reg(REG_STATUS, ST_BUSY, "STATUS with RUN and no phase");
    write_reg(REG_CTRL, 32'h0000_0100, 4'h2);
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL after a write of byte 1");
    write_reg(REG_CTRL, 0);
    model_ctrl = '0;
    expect_reg(REG_STATUS, 0, "STATUS after RUN clears");
    write_reg(REG_COUNT, 0);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
    core_cycles(20);
    expect_reg(REG_CTRL, CTRL_ONCE, "CTRL after RUN with ONCE and COUNT 0");
    expect_reg(REG_STATUS, 0, "STATUS after RUN with ONCE and COUNT 0");
    write_reg(REG_CTRL, CTRL_RUN);
    core_cycles(20);
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL with RUN and COUNT 0");
    expect_reg(REG_STATUS, ST_BUSY, "STATUS with RUN and COUNT 0");
    write_reg(REG_CTRL, 0);
    write_reg(REG_COUNT, model_count);

    // set table, whole then bytes
    for (int i = 0; i < 256; i++) begin
      data = $urandom() & 32'hbfff_ffff;
      axi_write(table_addr(i), data, 4'hf, $urandom_range(3), $urandom_range(3), $urandom_range(2),
                write_resp, write_done);
      if (!write_done || write_resp !== RESP_OKAY) fail($sformatf("table write: response %b", write_resp));
      model_table[i] = data;
      table_known[i] = 1'b1;
    end
    for (int k = 0; k < 120; k++) begin
      index = $urandom_range(255);
      data = $urandom() & 32'hbfff_ffff;
      strobe = 4'($urandom());
      axi_write(table_addr(index), data, strobe, $urandom_range(4), $urandom_range(4), $urandom_range(3),
                write_resp, write_done);
      if (!write_done || write_resp !== RESP_OKAY) fail($sformatf("table write: response %b", write_resp));
      model_table[index] = merge_bytes(model_table[index], data, strobe);
      if (k % 4 == 0) expect_reg(table_addr(index), model_table[index], "set table after a byte write");
    end
    run(DO_CHECK_MODEL, 1, .text("set table read-back"));

    // read and write offered together, read served first
    for (int k = 0; k < 24; k++) begin
      index = $urandom_range(255);
      if (k % 3 == 0) begin
        index = $urandom_range(13);
        addr = threshold_addr(index);
        read_addr = addr;
        read_expect = model_threshold[index];
      end else if (k % 3 == 1) begin
        addr = table_addr(index);
        read_addr = addr;
        read_expect = model_table[index];
      end else begin
        addr = table_addr(index);
        read_addr = table_addr((index + 1) % 256);
        read_expect = model_table[(index + 1) % 256];
      end
      data = $urandom() & 32'hbfff_ffff;
      axi_tick();
      fork
        axi_read(read_addr, 0, $urandom_range(2), read_data, read_resp, read_done);
        axi_write(addr, data, 4'hf, 0, 0, $urandom_range(2), write_resp, write_done);
      join
      if (!read_done || read_resp !== RESP_OKAY || !write_done || write_resp !== RESP_OKAY)
        fail($sformatf("read of 0x%03h and write of 0x%03h together: responses %b and %b", read_addr, addr,
                       read_resp, write_resp));
      if (read_data !== read_expect)
        fail($sformatf("read of 0x%03h offered with a write of 0x%03h: 0x%08h, expected 0x%08h",
                       read_addr, addr, read_data, read_expect));
      if (k % 3 == 0) model_threshold[index] = data;
      else model_table[index] = data;
      expect_reg(addr, data, "register after a write offered with a read");
    end

    // reserved and read-only addresses
    for (int a = 32; a < 64; a += 4) reserved.push_back(12'(a));
    reserved.push_back(12'h05c);
    reserved.push_back(12'h07c);
    for (int k = 0; k < 12; k++) reserved.push_back(12'h080 + 12'(4 * $urandom_range(223)));
    reserved.push_back(12'h3fc);
    for (int k = 0; k < 12; k++) reserved.push_back(12'h800 + 12'(4 * $urandom_range(511)));
    reserved.push_back(12'hffc);
    foreach (reserved[k]) begin
      axi_write(reserved[k], $urandom(), 4'hf, $urandom_range(2), $urandom_range(2), 0, write_resp, write_done);
      if (!write_done || write_resp !== RESP_OKAY)
        fail($sformatf("write to reserved 0x%03h: response %b", reserved[k], write_resp));
      expect_reg(reserved[k], 0, "reserved address");
    end
    read_only = '{REG_STATUS, REG_FILL, REG_WINDOWS, REG_CONFIG, REG_PASSES, REG_PASS_CYCLES};
    foreach (read_only[k]) begin
      read_reg(read_only[k], old_value);
      axi_write(read_only[k], ~old_value, 4'hf, 0, 0, 0, write_resp, write_done);
      if (!write_done || write_resp !== RESP_OKAY)
        fail($sformatf("write to read-only 0x%03h: response %b", read_only[k], write_resp));
      expect_reg(read_only[k], old_value, "read-only register after a write");
    end
    run(DO_CHECK_MODEL, 1, .text("after reserved writes"));
    axi_jitter = 1'b0;

    // the basic case over the same reset
    run(DO_PREPARE_CASE, .text("basic"));
    run(DO_SEARCH, 0, 0, 0, 0);
  endtask

  task automatic test_pair(string first, string second);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_case(first);
    ready_percent = 40;
    run_case(second);
  endtask

  // Chunks whose one survivor is the first lane of its group, on every engine and group, and
  // alongside them one engine at its own ports with a chunk in every slot
  task automatic test_deal();
    fork
      engine_unit_run();
    join_none
    test_pair("deal", "empty");
    ready_percent = 70;
    run_case("gating");
    wait (unit_done);
  endtask

  task automatic test_backpressure();
    longint chips_before;
    logic [31:0] status;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    run(DO_RESET_ALL);
    run(DO_CHECK_CONFIG);
    run(DO_PREPARE_CASE, .text("workload"));
    run(DO_SEARCH, 0, 0, 0, 1);

    // a long hold while fresh samples arrive
    ready_mode = READY_HIGH;
    run(DO_LIVE_BEGIN, 6, 300);
    wait_live_records(2, 60000, "before the hold");
    ready_mode = READY_LOW;
    chips_before = live_chips;
    for (int n = 0; n < 6; n++) begin
      core_cycles(10000);
      read_status(status);
      if ((status & 32'hd) !== 32'hd) fail($sformatf("STATUS 0x%08h during the hold", status));
    end
    note($sformatf("hold over, %0d chips arrived during it", live_chips - chips_before));
    ready_mode = READY_RANDOM;
    wait_live_records(live_records + 30, 150000, "after the hold");
    run(DO_LIVE_FINISH, .text("backpressure"));
    stop_samples();
  endtask

  task automatic test_core_reset();
    logic [31:0] old_value, value, status, passes;
    logic [1:0] resp;
    bit done;
    int aw_before, words_at_reset;
    longint roll_chips;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    run(DO_LIVE_BEGIN, 6, 300);
    old_value = 32'h0123_4567;
    write_reg(table_addr(250), old_value);
    wait_live_records(4, 60000, "before the core reset");
    core_cycles($urandom_range(300));

    // the address of a write taken before the reset falls, its data offered while it lasts
    aw_before = aw_accepted;
    fork
      axi_write(table_addr(250), ~old_value, 4'hf, 0, 12, 0, resp, done);
      begin
        for (int n = 0; n < 10 && aw_accepted == aw_before; n++) begin
          @(posedge axi_clk);
          #0.2;
        end
        words_at_reset = results.size();
        go_fast_until_full();
        pulse_core_reset(600.0);
        live_jump = PHASES - 10000;
      end
    join
    if (!done || resp !== RESP_SLVERR)
      fail($sformatf("write whose data came during the core reset: response %b, expected SLVERR", resp));

    // an access in the first cycle after the reset
    @(posedge axi_clk);
    expect_reg(table_addr(250), old_value, "set-table entry after the write cut by the core reset");
    model_core_reset();
    run(DO_RESET_VALUES, .text("after the core reset"));
    write_reg(REG_COUNT, live_count);
    model_count = live_count;
    write_reg(REG_CTRL, CTRL_RUN);
    model_ctrl = CTRL_RUN;
    if (results.size() != words_at_reset) fail("result words taken during the core reset");
    live_restart();

    // nothing starts before the roll
    roll_chips = live_chips + 9000;
    while (live_chips < roll_chips) begin
      core_cycles(1000);
      read_status(status);
      read_reg(REG_PASSES, passes);
      read_reg(REG_FILL, value);
      if (status !== ST_BUSY || passes !== 0 || value !== 0)
        fail($sformatf("before the roll: STATUS 0x%08h, PASSES %0d, FILL %0d", status, passes, value));
      if (results.size() != parse_index) fail("result word before the roll");
    end
    wait_live_records(8, 80000, "after the roll");
    run(DO_LIVE_FINISH, .text("core reset"));
    stop_samples();
  endtask

  // Core cycles from offering a register write or read to taking its response
  int write_span = 0;
  int read_span = 0;

  task automatic measure_spans();
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    longint unsigned start;
    axi_tick();
    start = cycle;
    axi_write(threshold_addr(13), model_threshold[13], 4'hf, 0, 0, 0, resp, done);
    write_span = int'(cycle - start);
    if (!done || resp !== RESP_OKAY) fail($sformatf("write of 0x%03h: response %b", threshold_addr(13), resp));
    axi_tick();
    start = cycle;
    axi_read(threshold_addr(13), 0, 0, value, resp, done);
    read_span = int'(cycle - start);
    if (!done || resp !== RESP_OKAY || value !== model_threshold[13])
      fail($sformatf("read of 0x%03h: 0x%08h with response %b, expected 0x%08h", threshold_addr(13), value,
                     resp, model_threshold[13]));
    note($sformatf("a register write takes %0d core cycles and a read %0d", write_span, read_span));
  endtask

  // An AXI reset falls a given number of core cycles after a write or read is offered
  task automatic cut_by_axi_reset(int kind, int delay, int target);
    logic [11:0] addr;
    logic [31:0] old_value, data, value, merged;
    logic [3:0] strobe;
    logic [1:0] resp;
    bit done;
    if (kind == 1) begin
      addr = table_addr(target);
      old_value = model_table[target];
    end else if (target < 14) begin
      addr = threshold_addr(target);
      old_value = model_threshold[target];
    end else begin
      addr = REG_COUNT;
      old_value = model_count;
    end
    for (int b = 0; b < 4; b++) data[8*b +: 8] = old_value[8*b +: 8] ^ 8'($urandom_range(255, 1));
    strobe = delay % 3 == 0 ? 4'hf : 4'($urandom_range(15, 1));
    if (addr == REG_COUNT) begin
      data = {23'd0, ~old_value[8], 8'($urandom_range(255, 1)) ^ old_value[7:0]};
      if (data[8]) data[7:0] = 0;
      strobe = 4'h3;
    end
    merged = merge_bytes(old_value, data, strobe);
    axi_tick();
    fork
      if (kind == 2) axi_read(addr, 0, 0, value, resp, done);
      else axi_write(addr, data, strobe, 0, 0, 0, resp, done);
      begin
        repeat (delay) @(posedge core_clk);
        #0.4;
        pulse_axi_reset(64.0 + real'($urandom_range(40)));
      end
    join
    if (done && resp !== RESP_OKAY) fail($sformatf("access done before the AXI reset: response %b", resp));
    if (done && kind == 2 && value !== old_value)
      fail($sformatf("read done before the AXI reset: 0x%08h, expected 0x%08h", value, old_value));

    // an access in the first cycle after the reset
    axi_tick();
    read_reg(addr, value);
    if (kind == 2 || !done) begin
      if (value !== old_value && !(kind != 2 && value === merged))
        fail($sformatf("%s cut by the AXI reset %0d cycles in: 0x%03h reads 0x%08h, expected 0x%08h%s",
                       kind == 2 ? "read" : "write", delay, addr, value, old_value,
                       kind == 2 ? "" : $sformatf(" or 0x%08h", merged)));
    end else if (value !== merged) begin
      fail($sformatf("write done before the AXI reset: 0x%03h reads 0x%08h, expected 0x%08h", addr, value, merged));
    end
    if (kind == 1) model_table[target] = value;
    else if (addr == REG_COUNT) model_count = value;
    else if (kind == 0) model_threshold[target] = value;
  endtask

  task automatic test_axi_reset();
    int target;
    ready_mode = READY_HIGH;
    run(DO_RESET_ALL);
    run(DO_CHECK_CONFIG);
    for (int s = 0; s < 14; s++) begin
      model_threshold[s] = $urandom();
      write_reg(threshold_addr(s), model_threshold[s]);
    end
    for (int i = 0; i < 8; i++) begin
      model_table[i] = $urandom() & 32'hbfff_ffff;
      table_known[i] = 1'b1;
      write_reg(table_addr(i), model_table[i]);
    end
    model_count = 17;
    write_reg(REG_COUNT, model_count);
    measure_spans();
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= (kind == 2 ? read_span : write_span) + 2; delay++) begin
        target = kind == 0 ? (delay % 5 == 4 ? 14 : (delay * 5) % 14) : delay % 8;
        cut_by_axi_reset(kind, delay, target);
        run(DO_CHECK_MODEL, .text("after an AXI reset"));
      end
    end
    run(DO_CHECK_MODEL, 1, .text("after AXI resets"));
    run(DO_PREPARE_CASE, .text("basic"));
    run(DO_SEARCH, 0, 0, 0, 0);
  endtask

  task automatic test_smp_reset();
    logic [31:0] status;
    int discards;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run(DO_LIVE_BEGIN, 6, 300);
    wait_live_records(4, 60000, "before the sample reset");
    wait_live_records(live_records + 1, 20000, "before the sample reset");
    core_cycles(100 + $urandom_range(200));
    live_gap_allowance = 2;
    go_fast_until_full();
    pulse_smp_reset(500.0);
    live_jump = PHASES - 300;

    // an access in the first cycle after the reset
    axi_tick();
    read_status(status);
    if (status[0] !== 1'b0) fail($sformatf("STATUS 0x%08h after the sample reset: PHASE_VALID set", status));
    wait_live_records(live_records + 6, 120000, "after the sample reset");
    if (live_gaps == 0) fail("sample reset: no window was discarded");
    discards = live_gaps;

    // more discards at random moments, the last from a roll where the writer expects none
    for (int k = 0; k < 3; k++) begin
      core_cycles($urandom_range(1500));
      live_gap_allowance = 2;
      live_gaps = 0;
      go_fast_until_full();
      if (k < 2) begin
        pulse_smp_reset(407.0 + real'($urandom_range(200)));
        live_jump = PHASES - 200;
      end else begin
        live_jump = 0;
        while (live_jump >= 0) @(posedge smp_clk);
        live_jump = PHASES - 200;
      end
      core_cycles(40);
      read_status(status);
      if (status[0] !== 1'b0)
        fail($sformatf("STATUS 0x%08h after %s: PHASE_VALID set", status, k < 2 ? "a sample reset" : "a roll out of place"));
      wait_live_records(live_records + 6, 120000, "after a discard");
      discards += live_gaps;
    end
    note($sformatf("sample reset: %0d windows discarded and rerun", discards));
    run(DO_LIVE_FINISH, .text("sample reset"));
    stop_samples();
  endtask

  // A roll is offered while the core reset is held, and the reset is released after the given
  // number of sample edges. The roll's chip word reaches the FIFO at a fixed edge, so the last
  // release that still lets the writer take it shows how long the FIFO's write side stays in
  // reset after the core side leaves it.
  task automatic roll_across_core_reset(bit bypass, int release_edges, output bit stored);
    logic [31:0] status, fill;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    test_mode = bypass;
    #407.0;
    @(posedge smp_clk);
    #1.0;
    live_samples(0, 8);
    repeat (release_edges + 1) @(posedge smp_clk);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_samples_done(100000.0);
    read_status(status);
    read_reg(REG_FILL, fill);
    stored = status[0] === 1'b1;
    if (stored ? fill !== 8 : (status[0] !== 1'b0 || fill !== 0))
      fail($sformatf("roll %0d sample edges before the core reset's release, test_mode %0d: STATUS 0x%08h, FILL %0d",
                     release_edges, bypass, status, fill));
  endtask

  // Both synchronizers of the FIFO's write side are passed over by test_mode, so without it the
  // last release that keeps the roll comes exactly two sample edges earlier
  task automatic fifo_release_sweep();
    int last_kept [2];
    int gap;
    bit stored;
    gap = smp_gap;
    smp_gap = 1;
    for (int bypass = 0; bypass < 2; bypass++) begin
      last_kept[bypass] = -1;
      for (int edges = 0; edges <= 6; edges++) begin
        roll_across_core_reset(1'(bypass), edges, stored);
        if (stored && last_kept[bypass] != edges - 1)
          fail($sformatf("roll kept with a release %0d sample edges after it, lost with an earlier one", edges));
        if (stored) last_kept[bypass] = edges;
      end
      note($sformatf("FIFO write side: roll kept up to a release %0d sample edges after it, test_mode %0d",
                     last_kept[bypass], bypass));
    end
    test_mode = 1'b0;
    smp_gap = gap;
    if (last_kept[0] < 0 || last_kept[1] >= 6 || last_kept[1] - last_kept[0] != 2)
      fail($sformatf("FIFO write side: last release keeping the roll at edge %0d, %0d with test_mode; expected two edges apart",
                     last_kept[0], last_kept[1]));
  endtask

  task automatic test_reset_min();
    ready_mode = READY_HIGH;
    smp_period = smp_rated;

    // all together from the state the flip-flops power up in, each released at its minimum
    fork
      #64.0 axi_rst_n = 1'b1;
      #407.0 core_rst_n = 1'b1;
      #407.0 smp_rst_n = 1'b1;
    join
    axi_tick();
    model_core_reset();
    run(DO_RESET_VALUES, .text("after all resets at their minimum"));
    run(DO_CHECK_CONFIG);

    // AXI alone
    write_reg(threshold_addr(3), 32'h5a5a_1234);
    model_threshold[3] = 32'h5a5a_1234;
    #(real'($urandom_range(30)) + 0.1);
    pulse_axi_reset(64.0);
    axi_tick();
    expect_reg(threshold_addr(3), 32'h5a5a_1234, "threshold after the AXI reset alone");

    // samples at their own rate, then the sample reset alone
    smp_gap = 3;
    live_samples(PHASES - 4, 24);
    wait_samples_done(100000.0);
    expect_reg(REG_STATUS, ST_PHASE_VALID, "STATUS with 20 chips");
    expect_reg(REG_FILL, 20, "FILL with 20 chips");
    live_samples(live_phase, 30);
    #(4000.0 + real'($urandom_range(2000)));
    pulse_smp_reset(407.0);
    wait_samples_done(100000.0);
    expect_reg(REG_STATUS, 0, "STATUS after the sample reset alone");
    live_samples(PHASES - 6, 16);
    wait_samples_done(100000.0);
    expect_reg(REG_STATUS, ST_PHASE_VALID, "STATUS after a new roll");
    expect_reg(REG_FILL, 10, "FILL after a new roll");

    // core alone, first across a roll on its way to the FIFO
    fifo_release_sweep();
    #(real'($urandom_range(30)) + 0.1);
    pulse_core_reset(407.0);
    axi_tick();
    model_core_reset();
    run(DO_RESET_VALUES, .text("after the core reset alone"));

    // then a short search
    smp_gap = 1;
    run(DO_PREPARE_CASE, .text("basic"));
    run(DO_SEARCH, 0, 0, 0, 0);
  endtask

  // A core reset falls a given number of core cycles after a register access is offered, with
  // the AXI reset or without it
  task automatic cut_by_core_reset(int kind, int delay, bit with_axi, int target);
    logic [11:0] addr;
    logic [31:0] old_value, data, value;
    logic [1:0] resp;
    bit done;
    addr = kind == 0 ? threshold_addr(target % 14) : table_addr(target);
    old_value = kind == 0 ? model_threshold[target % 14] : model_table[target];
    data = ~old_value & 32'hbfff_ffff;
    axi_tick();
    fork
      if (kind == 2) axi_read(addr, 0, 0, value, resp, done);
      else axi_write(addr, data, 4'hf, 0, 0, 0, resp, done);
      begin
        repeat (delay) @(posedge core_clk);
        #0.4;
        fork
          pulse_core_reset(407.0);
          if (with_axi) pulse_axi_reset(64.0);
        join
      end
    join
    if (done && resp !== RESP_OKAY && resp !== RESP_SLVERR)
      fail($sformatf("access cut by the core reset %0d cycles in: response %b", delay, resp));
    if (!done && !with_axi) fail($sformatf("access cut by the core reset %0d cycles in: no response", delay));
    if (kind == 2 && done && resp === RESP_OKAY && value !== old_value)
      fail($sformatf("read answered OKAY across the core reset: 0x%08h, expected 0x%08h", value, old_value));

    // an access in the first cycle after the reset
    axi_tick();
    read_reg(addr, value);
    model_core_reset();
    if (kind == 0) begin
      if (value !== 0)
        fail($sformatf("threshold write cut by the core reset %0d cycles in acted later: 0x%08h", delay, value));
    end else begin
      if (kind == 2 && value !== old_value)
        fail($sformatf("set-table read cut by the core reset: entry reads 0x%08h, was 0x%08h", value, old_value));
      if (kind == 1 && done && value !== (resp === RESP_OKAY ? data : old_value))
        fail($sformatf("set-table write answered %b after the core reset %0d cycles in: reads 0x%08h, old 0x%08h, new 0x%08h",
                       resp, delay, value, old_value, data));
      if (kind == 1 && !done && value !== old_value && value !== data)
        fail($sformatf("set-table write cut by both resets: reads 0x%08h, old 0x%08h, new 0x%08h",
                       value, old_value, data));
      model_table[target] = value;
    end
  endtask

  // A core reset falls a given number of core cycles after a read and a write of one set-table
  // entry are offered together, so that the write waits behind the read on the register link
  task automatic cut_pair_by_core_reset(int delay, int target);
    logic [11:0] addr;
    logic [31:0] old_value, data, read_data, value;
    logic [1:0] read_resp, write_resp;
    bit read_done, write_done;
    longint unsigned read_cycle, write_cycle;
    addr = table_addr(target);
    old_value = model_table[target];
    data = ~old_value & 32'hbfff_ffff;
    axi_tick();
    fork
      begin
        axi_read(addr, 0, 0, read_data, read_resp, read_done);
        read_cycle = cycle;
      end
      begin
        axi_write(addr, data, 4'hf, 0, 0, 0, write_resp, write_done);
        write_cycle = cycle;
      end
      begin
        repeat (delay) @(posedge core_clk);
        #0.4;
        pulse_core_reset(407.0);
      end
    join
    if (!read_done || !write_done)
      fail($sformatf("read and write cut by the core reset %0d cycles in: %s unanswered", delay,
                     read_done ? "write" : "read"));
    if (read_resp !== RESP_OKAY && read_resp !== RESP_SLVERR)
      fail($sformatf("read cut by the core reset %0d cycles in: response %b", delay, read_resp));
    if (write_resp !== RESP_OKAY && write_resp !== RESP_SLVERR)
      fail($sformatf("write cut by the core reset %0d cycles in: response %b", delay, write_resp));
    if (read_resp === RESP_OKAY && read_data !== old_value)
      fail($sformatf("read served before the write, %0d cycles before the core reset: 0x%08h, expected 0x%08h",
                     delay, read_data, old_value));
    if (read_resp === RESP_SLVERR && write_resp !== RESP_SLVERR)
      fail($sformatf("write behind a read cut by the core reset %0d cycles in: response %b, expected SLVERR",
                     delay, write_resp));
    if (read_resp === RESP_SLVERR && write_resp === RESP_SLVERR && read_cycle != write_cycle)
      fail($sformatf("read and write cut by one core reset %0d cycles in answered %0d cycles apart", delay,
                     int'(write_cycle) - int'(read_cycle)));

    // an access in the first cycle after the reset
    axi_tick();
    read_reg(addr, value);
    model_core_reset();
    if (value !== (write_resp === RESP_OKAY ? data : old_value))
      fail($sformatf("set-table write answered %b behind a read, core reset %0d cycles in: reads 0x%08h, old 0x%08h, new 0x%08h",
                     write_resp, delay, value, old_value, data));
    model_table[target] = value;
    core_cycles(60);
    expect_reg(addr, value, "set-table entry well after a write cut behind a read");
  endtask

  // A sample or core reset falls a given number of core cycles after a chip word's late sample
  task automatic cut_sample_word(bit core, int delay);
    logic [31:0] status, fill;
    real capture;
    live_samples(live_phase, 1);
    wait (smp_mode == SMP_IDLE);
    capture = late_time + smp_period;
    while ($realtime < capture) @(posedge core_clk);
    repeat (delay) @(posedge core_clk);
    #0.4;
    if (core) pulse_core_reset(407.0);
    else pulse_smp_reset(407.0);
    core_cycles(3);
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("%s reset %0d cycles into a word's trip: STATUS 0x%08h", core ? "core" : "sample", delay, status));
    if (core) begin
      model_core_reset();
      expect_reg(REG_FILL, 0, "FILL after the core reset");
    end
    live_samples(PHASES - 40, 40);
    wait_samples_done(100000.0);
    read_status(status);
    if (status[0] !== 1'b0) fail($sformatf("STATUS 0x%08h after 40 chips with no roll", status));
    if (core) expect_reg(REG_FILL, 0, "FILL after 40 chips with no roll");
    live_samples(0, 100);
    wait_samples_done(100000.0);
    read_status(status);
    read_reg(REG_FILL, fill);
    if (status[0] !== 1'b1 || fill !== 100)
      fail($sformatf("%s reset %0d cycles into a word's trip: after a roll and 100 chips STATUS 0x%08h, FILL %0d",
                     core ? "core" : "sample", delay, status, fill));
  endtask

  task automatic test_crossing();
    ready_mode = READY_HIGH;
    run(DO_RESET_ALL);
    run(DO_CHECK_CONFIG);
    for (int i = 0; i < 4; i++) begin
      model_table[i] = $urandom() & 32'hbfff_ffff;
      table_known[i] = 1'b1;
      write_reg(table_addr(i), model_table[i]);
    end
    measure_spans();
    for (int delay = 0; delay <= write_span + 2; delay++) begin
      model_threshold[delay % 14] = $urandom();
      write_reg(threshold_addr(delay % 14), model_threshold[delay % 14]);
      cut_by_core_reset(0, delay, 1'b0, delay);
      cut_by_core_reset(1, delay, 1'b0, delay % 4);
      cut_by_core_reset(2, delay, 1'b0, (delay + 1) % 4);
      if (delay % 2 == 0) cut_by_core_reset(1, delay, 1'b1, (delay + 2) % 4);
    end
    for (int delay = 0; delay <= read_span + write_span + 2; delay++) cut_pair_by_core_reset(delay, delay % 4);
    run(DO_CHECK_MODEL, 1, .text("after the core reset sweep"));

    smp_period = smp_fast;
    smp_gap = 1;
    live_samples(PHASES - 10, 60);
    wait_samples_done(100000.0);
    for (int delay = 0; delay < 16; delay++) begin
      cut_sample_word(1'b0, delay);
      cut_sample_word(1'b1, delay);
    end

    // A whole search to end with. The case's roll would come where the writer expects none and
    // only clear phase-valid, so a sample reset goes first.
    pulse_smp_reset(407.0);
    run(DO_PREPARE_CASE, .text("basic"));
    run(DO_SEARCH, 0, 0, 0, 0);
  endtask

  // Walks over one frozen buffer, repeated, over entries that open nothing and running with an
  // entry disabled on the way, then a roll out of place
  task automatic test_misc();
    int windows, passes, first, words, walk_words, head_words, position, first_entry;
    logic [63:0] expected;
    logic [31:0] status;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    run(DO_RESET_ALL);
    run(DO_CHECK_CONFIG);
    run(DO_PREPARE_CASE, .text("deal"));
    run(DO_SEARCH, 0, 0, 0, 0);
    run(DO_SEARCH, case_windows, case_windows, case_passes, 0);
    windows = 2 * case_windows;
    passes = 2 * case_passes;

    // entries that open no window
    write_reg(table_addr(0), make_entry(3, 0, 2, 2, 0, 0, 0));
    write_reg(table_addr(1), make_entry(3, 0, 0, 2, 0, 0, 1));
    write_reg(table_addr(2), make_entry(3, 0, 2, 0, 1, 0, 1));
    write_reg(table_addr(3), make_entry(3, 0, 2, 2, 3, 1, 1));
    write_reg(REG_COUNT, 4);
    first = results.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ONCE);
    run(DO_WAIT_IDLE, 5000, .text("walk of closed entries"));
    core_cycles(500);
    if (results.size() != first) fail("walk of entries that open nothing gave result words");
    expect_reg(REG_CTRL, CTRL_ONCE, "CTRL after a walk of closed entries");
    expect_reg(REG_WINDOWS, windows, "WINDOWS after a walk of closed entries");
    expect_reg(REG_PASSES, passes, "PASSES after a walk of closed entries");
    for (int i = 0; i < 4; i++) write_reg(table_addr(i), case_table[i]);
    write_reg(REG_COUNT, case_count);
    run(DO_SEARCH, windows, windows, passes, 0);
    windows += case_windows;
    passes += case_passes;

    // a running walk, entry 0 disabled once its first window has given its record
    if (case_windows >= 4) begin
      first_entry = word_entry(case_expect[0]);
      first = results.size();
      write_reg(REG_CTRL, CTRL_RUN);
      wait_results(first + 1, search_limit(), "running walk");
      write_reg(table_addr(first_entry), case_table[first_entry] & 32'h7fff_ffff);
      wait_results(first + case_expect_count + case_expect_count / 2, 2 * search_limit(), "running walk");
      write_reg(REG_CTRL, 0);
      run(DO_WAIT_IDLE, 40000, .text("running walk"));
      core_cycles(300);
      words = results.size() - first;
      head_words = word_count(case_expect[0]) + 1;
      walk_words = case_expect_count - head_words;
      for (int i = 0; i < words; i++) begin
        if (i < case_expect_count) begin
          expected = shift_sequence(case_expect[i], windows);
        end else begin
          position = (i - case_expect_count) % walk_words + head_words;
          expected = shift_sequence(case_expect[position],
                                    windows + case_windows - 1 + ((i - case_expect_count) / walk_words) * (case_windows - 1));
        end
        if (results[first + i] !== expected) begin
          fail($sformatf("running walk word %0d at cycle %0d: 0x%016h, expected 0x%016h", i,
                         result_cycles[first + i], results[first + i], expected));
          break;
        end
      end
      if (words < case_expect_count + case_expect_count / 2) fail("running walk stopped early");
      for (int i = 0; i < words; i++) begin
        if (word_is_header(results[first + i])) begin
          windows++;
          passes += entry_chunks(case_table[word_entry(results[first + i])]) *
                    entry_stages(case_table[word_entry(results[first + i])]);
        end
      end

      // a new walk starts again from entry 0
      write_reg(table_addr(first_entry), case_table[first_entry]);
      run(DO_SEARCH, windows, windows, passes, 0);
    end else begin
      fail("misc: the deal case has too few windows for the running walk");
    end

    // a roll where the writer expects none clears phase-valid, and the next roll starts again
    smp_period = smp_fast;
    live_samples(PHASES - 20, 120);
    wait_samples_done(100000.0);
    read_status(status);
    if (status[0] !== 1'b0) fail($sformatf("STATUS 0x%08h after a roll out of place", status));
    live_samples(0, 50);
    wait_samples_done(100000.0);
    expect_reg(REG_STATUS, ST_PHASE_VALID, "STATUS after the next roll");
    expect_reg(REG_FILL, 50, "FILL after the next roll");
  endtask

  // Run selection and watchdog
  initial begin
    real limit_ns;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    unit_rst_n = 1'b1;
    for (int i = 0; i < 256; i++) begin
      model_table[i] = '0;
      table_known[i] = 1'b0;
    end
    for (int s = 0; s < 14; s++) model_threshold[s] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "axi";
    void'($value$plusargs("cases=%s", case_root));
    // A fill at the rated sample period takes 1.7 ms
    limit_ns = $test$plusargs("smp_ns=") ? 3.0e6 : 1.5e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none
    note($sformatf("run %s, core clock %0.3f ns", test_name, core_period));

    // The resets fall before the first clock edge, so every asynchronous clear acts at once
    #0.5;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    unit_rst_n = 1'b0;
    case (test_name)
      "workload": test_workload();
      "axi": test_axi();
      "coherent": test_pair("coherent128", "coherent256");
      "deal": test_deal();
      "insertion": test_pair("insertion", "fullscale");
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "smp_reset": test_smp_reset();
      "reset_min": test_reset_min();
      "crossing": test_crossing();
      "misc": test_misc();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    core_cycles(20);
    finish_bench();
  end

endmodule
