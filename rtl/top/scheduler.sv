// Search scheduler.
// The set table is walked while RUN is set, and each enabled entry becomes a
// window (two at most) whose chunks are dealt in order to the lowest engine
// that is about to finish its stream and has a free energy slot. Each chunk is
// one stream of S passes; we choose its first chip c0 from the writer's count,
// have the mask unit compute every pass's jump state, send the commands under
// the engines' handshake and start the stream when c0 / 2 meets the engine's
// rotation slot. When phase-valid clears, the open windows are discarded and
// later rerun from their first chunk.
module scheduler
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control and status registers
  input  logic        ctrl_run,
  input  logic        ctrl_once,
  input  logic [8:0]  count,
  output logic        run_clear,
  output logic        thr_set,
  output logic [2:0]  thr_stage,
  input  logic [31:0] thr_value,
  output logic        busy,
  output logic [ENGINES-1:0] pass_active,
  output logic [ENGINES-1:0] pass_end,

  // Set table
  output logic        tbl_req,
  output logic [7:0]  tbl_addr,
  input  logic        tbl_rvalid,
  input  logic [31:0] tbl_rdata,

  // Writer
  input  logic        phase_valid,
  input  logic [14:0] chips_written,
  input  logic [12:0] fill,

  // Streams
  input  logic [1:0]               rotation,
  output logic [ENGINES-1:0]       stream_start,
  output logic [ENGINES-1:0][10:0] stream_pair,
  output logic [ENGINES-1:0][10:0] stream_length,

  // Commands
  output logic [ENGINES-1:0] cmd_valid,
  output logic [14:0]        cmd_state_i,
  output logic               cmd_pend_i,
  output logic [14:0]        cmd_state_q,
  output logic               cmd_pend_q,
  output logic [2:0]         cmd_slot,
  output logic [1:0]         cmd_coh,
  output logic [2:0]         cmd_stage,
  output logic               cmd_last,
  output logic [31:0]        cmd_threshold,
  input  logic [ENGINES-1:0] cmd_ready,

  // Mask unit
  output logic        mask_req,
  output logic [14:0] mask_phase,
  input  logic        mask_idle,
  input  logic        mask_done,
  input  logic [14:0] mask_state_i,
  input  logic        mask_pend_i,
  input  logic [14:0] mask_state_q,
  input  logic        mask_pend_q,

  // Peak sort
  output logic        win_open,
  output logic        win_tag,
  output logic [7:0]  win_entry,
  output logic [15:0] win_seq,
  output logic [4:0]  win_chunks,
  output logic        deal,
  output logic [1:0]  deal_engine,
  output logic [2:0]  deal_slot,
  output logic        deal_tag,
  output logic [4:0]  deal_chunk,
  output logic        discard,
  input  logic        slot_free,
  input  logic [1:0]  free_engine,
  input  logic [2:0]  free_slot,
  input  logic        win_closed,
  input  logic        closed_tag
);

  // A chunk is dealt to an engine once its stream has this many pairs left, so
  // the jump state and the command are ready when the stream ends
  localparam int LEAD = 48;

  localparam logic [12:0] SPAN_LIMIT = 13'd4080;
  localparam logic [14:0] DELAY_STEP = 15'(LANES / 2);
  localparam logic [10:0] TAIL_PAIRS = 11'(FILL_PAIRS);

  // Chips a stream of s stages needs behind the writer
  function automatic logic [12:0] chips_needed(int stages);
    return 13'(512 * stages + LANES / 2 + 16);
  endfunction

  // ---------------------------------------------------------------------
  // First chip c0, the smallest even chip at or above both w - 4080 and
  // w - fill, and its span w - c0. This is pipelined because w moves slowly.

  logic [14:0] written_q;
  logic [12:0] avail;
  logic [12:0] avail_q;
  logic [14:0] oldest;
  logic [14:0] written_q2;
  logic [14:0] first_chip;
  logic [12:0] span;
  logic [14:0] span_written;
  logic [12:0] span_avail;
  logic [2:0]  valid_history;
  logic [14:0] pick_c0;
  logic [14:0] pick_written;
  logic [12:0] pick_avail;
  logic [7:0]  pick_enough;

  // Each stage moves only in the cycle after the stage before it moved, so
  // the stages load only then. The reset values agree with one another.
  logic [12:0] avail_next;
  logic        input_moved;
  logic [2:0]  stage_moved;
  logic [3:0]  stage_load;
  logic [3:0]  stage_clk;

  assign avail_next  = (fill > SPAN_LIMIT) ? SPAN_LIMIT : fill;
  assign input_moved = (chips_written != written_q) || (avail_next != avail);
  assign stage_load  = {stage_moved, input_moved};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_moved   <= '0;
      valid_history <= '0;
      pick_enough   <= '0;
    end else begin
      stage_moved   <= {stage_moved[1:0], input_moved};
      valid_history <= {valid_history[1:0], phase_valid};
      pick_enough[0] <= 1'b0;
      for (int s = 1; s < 8; s++) begin
        pick_enough[s] <= (span >= chips_needed(s)) && (&valid_history) && phase_valid;
      end
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_pick_stage
    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_load[stage] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
      avail     <= '0;
    end else begin
      written_q <= chips_written;
      avail     <= avail_next;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      oldest     <= '0;
      avail_q    <= '0;
      written_q2 <= '0;
    end else begin
      oldest     <= written_q - 15'(avail);
      avail_q    <= avail;
      written_q2 <= written_q;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      first_chip   <= '0;
      span         <= '0;
      span_written <= '0;
      span_avail   <= '0;
    end else begin
      first_chip   <= {oldest[14:1] + 14'(oldest[0]), 1'b0};
      span         <= avail_q - 13'(oldest[0]);
      span_written <= written_q2;
      span_avail   <= avail_q;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      pick_c0      <= '0;
      pick_written <= '0;
      pick_avail   <= '0;
    end else begin
      pick_c0      <= first_chip;
      pick_written <= span_written;
      pick_avail   <= span_avail;
    end
  end

  // ---------------------------------------------------------------------
  // Windows, one per tag

  typedef enum logic [1:0] {
    WIN_FREE,
    WIN_READ,
    WIN_OPEN,
    WIN_DISCARDED
  } win_state_t;

  win_state_t [1:0]       win_state;
  win_state_t [1:0]       win_state_next;
  logic [1:0][7:0]        win_entry_r;
  logic [1:0][4:0]        win_n;
  logic [1:0][2:0]        win_stages;
  logic [1:0][1:0]        win_coh;
  logic [1:0]             win_set;
  logic [1:0][14:0]       win_delay;
  logic [1:0][4:0]        win_next_chunk;
  logic [1:0][14:0]       win_next_delay;
  logic                   older;
  logic [15:0]            seq;
  logic                   recovering;

  // ---------------------------------------------------------------------
  // Walk of the set table

  logic [8:0]  walk_index;
  logic        walk_wait;
  logic        walk_hold;
  logic        resp_valid;
  logic [31:0] resp_data;
  logic        free_tag_exists;
  logic        free_tag;
  logic        walk_go;
  logic        walk_wrap;

  assign free_tag_exists = (win_state[0] == WIN_FREE) || (win_state[1] == WIN_FREE);
  assign free_tag        = (win_state[0] == WIN_FREE) ? 1'b0 : 1'b1;
  // The end of the table needs no free tag, so ONCE clears RUN even while both windows wait
  assign walk_go         = ctrl_run && !walk_hold && !walk_wait && !resp_valid
                           && (free_tag_exists || {1'b0, walk_index} >= {1'b0, count});
  assign walk_wrap       = {1'b0, walk_index} + 10'd1 >= {1'b0, count};

  // Table word, only with its valid
  logic response_clk;

  srch_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (tbl_rvalid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_data <= '0;
    end else begin
      resp_data <= tbl_rdata;
    end
  end

  // Entry fields
  logic        entry_ok;
  logic [8:0]  entry_offset;
  logic [9:0]  entry_start;
  logic [14:0] entry_delay;

  assign entry_offset = resp_data[8:0];
  assign entry_start  = resp_data[18:9];
  assign entry_ok     = resp_data[31] && (resp_data[23:19] != '0) && (resp_data[26:24] != '0)
                        && (resp_data[28:27] != 2'd3);
  assign entry_delay  = {entry_offset, 6'd0} + {{5{entry_start[9]}}, entry_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index <= '0;
      walk_wait  <= 1'b0;
      walk_hold  <= 1'b0;
      resp_valid <= 1'b0;
      tbl_req    <= 1'b0;
      tbl_addr   <= '0;
      run_clear  <= 1'b0;
    end else begin
      tbl_req    <= 1'b0;
      run_clear  <= 1'b0;
      resp_valid <= tbl_rvalid;

      if (walk_go) begin
        if ({1'b0, walk_index} >= {1'b0, count}) begin
          walk_index <= '0;
          if (ctrl_once) begin
            run_clear <= 1'b1;
            walk_hold <= 1'b1;
          end
        end else begin
          tbl_req   <= 1'b1;
          tbl_addr  <= walk_index[7:0];
          walk_wait <= 1'b1;
        end
      end

      if (resp_valid) begin
        walk_wait <= 1'b0;
        if (walk_wrap) begin
          walk_index <= '0;
          if (ctrl_once) begin
            run_clear <= 1'b1;
            walk_hold <= 1'b1;
          end
        end else begin
          walk_index <= walk_index + 9'd1;
        end
      end

      if (!ctrl_run && !walk_wait && !resp_valid) begin
        walk_index <= '0;
        walk_hold  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Opening and dealing

  logic [1:0] enough_for;
  logic       open_go;
  logic       open_tag;
  logic       deal_win_go;
  logic       deal_win;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      enough_for[t] = pick_enough[win_stages[t]];
    end

    open_tag = older;
    open_go  = 1'b0;
    if (win_state[older] == WIN_READ) begin
      open_go = 1'b1;
    end else if (win_state[older] != WIN_DISCARDED && win_state[!older] == WIN_READ) begin
      open_tag = !older;
      open_go  = 1'b1;
    end
    open_go = open_go && enough_for[open_tag] && phase_valid && !recovering && !win_open;

    deal_win    = older;
    deal_win_go = 1'b0;
    if (win_state[older] == WIN_OPEN && win_next_chunk[older] != win_n[older]) begin
      deal_win_go = 1'b1;
    end else if (win_state[!older] == WIN_OPEN && win_next_chunk[!older] != win_n[!older]) begin
      deal_win    = !older;
      deal_win_go = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Jobs: the chunk that owns each engine's commands

  logic [ENGINES-1:0]       job_valid;
  logic [ENGINES-1:0]       job_tag;
  logic [ENGINES-1:0][4:0]  job_chunk;
  logic [ENGINES-1:0][2:0]  job_slot;
  logic [ENGINES-1:0][2:0]  job_stages;
  logic [ENGINES-1:0][1:0]  job_coh;
  logic [ENGINES-1:0]       job_set;
  logic [ENGINES-1:0][14:0] job_delay;
  logic [ENGINES-1:0]       job_chosen;
  logic [ENGINES-1:0][14:0] job_c0;
  logic [ENGINES-1:0][14:0] job_written;
  logic [ENGINES-1:0][12:0] job_avail;
  logic [ENGINES-1:0]       job_phased;
  logic [ENGINES-1:0][14:0] job_phase;
  logic [ENGINES-1:0][2:0]  job_prepared;
  logic [ENGINES-1:0]       job_mask_wait;
  logic [ENGINES-1:0]       job_buf_valid;
  logic [ENGINES-1:0][2:0]  job_buf_stage;
  logic [ENGINES-1:0][31:0] job_buf_state;
  logic [ENGINES-1:0][2:0]  job_issued;
  logic [ENGINES-1:0]       job_committed;
  logic [ENGINES-1:0]       job_started;
  logic [ENGINES-1:0]       cmd_wait_low;
  logic [ENGINES-1:0]       job_choose;
  logic [ENGINES-1:0]       job_jump_back;

  logic [ENGINES-1:0][SLOTS-1:0] slot_busy;
  logic [ENGINES-1:0][10:0]      pairs_left;

  // Engine and slot for the next chunk
  logic [ENGINES-1:0]      engine_free;
  logic [ENGINES-1:0][2:0] lowest_slot;
  logic                    deal_go;
  logic [1:0]              deal_to;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_free[e] = !job_valid[e] && (pairs_left[e] <= 11'(LEAD)) && !(&slot_busy[e]);
      lowest_slot[e] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!slot_busy[e][s]) begin
          lowest_slot[e] = 3'(s);
        end
      end
    end

    deal_to = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_free[e]) begin
        deal_to = 2'(e);
      end
    end
    deal_go = (|engine_free) && deal_win_go && phase_valid && !recovering;
  end

  // Mask unit requests, stage 0 first since a stream waits for it
  logic [ENGINES-1:0] mask_want;
  logic               grant_go;
  logic [1:0]         grant_to;
  logic [1:0]         mask_owner;
  logic [2:0]         mask_stage;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      mask_want[e] = job_valid[e] && job_phased[e] && !job_mask_wait[e] && !job_buf_valid[e]
                     && (job_prepared[e] != job_stages[e])
                     && (job_committed[e] || (phase_valid && !recovering));
    end

    grant_to = '0;
    grant_go = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (mask_want[e]) begin
        grant_to = 2'(e);
        grant_go = 1'b1;
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (mask_want[e] && job_prepared[e] == '0) begin
        grant_to = 2'(e);
      end
    end
    grant_go = grant_go && mask_idle && !mask_req;
  end

  // Command issue: pick one engine, read its threshold, then send
  logic       issue_valid;
  logic [1:0] issue_engine;
  logic       pick_go;
  logic [1:0] pick_to;
  logic [ENGINES-1:0] pick_ok;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      pick_ok[e] = job_valid[e] && job_buf_valid[e] && cmd_ready[e] && !cmd_wait_low[e]
                   && (job_committed[e] || (phase_valid && !recovering));
    end
    pick_to = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (pick_ok[e]) begin
        pick_to = 2'(e);
      end
    end
    pick_go = (|pick_ok) && !issue_valid;
  end

  // Stream starts, when the first pair meets the rotation three cycles on
  logic [ENGINES-1:0] start_go;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      start_go[e] = job_valid[e] && job_committed[e] && !job_started[e] && !cmd_wait_low[e]
                    && (pairs_left[e] <= 11'd1) && !stream_start[e]
                    && (job_c0[e][2:1] == 2'(e) + rotation + 2'd3);
    end
  end

  // Discard, never in the cycles between a stage-0 pick and its deal
  logic discard_go;
  logic drained;

  assign discard_go = !recovering && !phase_valid && !issue_valid
                      && ((win_state[0] == WIN_OPEN) || (win_state[1] == WIN_OPEN));
  assign drained    = recovering && !(|job_valid) && !(|slot_busy);

  // ---------------------------------------------------------------------
  // Window state

  always_comb begin
    win_state_next = win_state;
    for (int t = 0; t < 2; t++) begin
      if (resp_valid && entry_ok && free_tag == 1'(t)) begin
        win_state_next[t] = WIN_READ;
      end
      if (open_go && open_tag == 1'(t)) begin
        win_state_next[t] = WIN_OPEN;
      end
      if (discard_go && win_state[t] == WIN_OPEN) begin
        win_state_next[t] = WIN_DISCARDED;
      end
      if (drained && win_state[t] == WIN_DISCARDED) begin
        win_state_next[t] = WIN_READ;
      end
      // A record written in the cycle of the discard still counts
      if (win_closed && closed_tag == 1'(t)
          && (win_state[t] == WIN_OPEN || (win_state[t] == WIN_DISCARDED && discard))) begin
        win_state_next[t] = WIN_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_state      <= {WIN_FREE, WIN_FREE};
      older          <= 1'b0;
      win_open       <= 1'b0;
      recovering     <= 1'b0;
      discard        <= 1'b0;
    end else begin
      win_state <= win_state_next;
      older     <= (win_state_next[older] == WIN_FREE) ? !older : older;
      win_open  <= open_go;
      discard   <= 1'b0;

      if (discard_go) begin
        recovering <= 1'b1;
        discard    <= 1'b1;
      end
      if (drained) begin
        recovering <= 1'b0;
      end
    end
  end

  // Opening, with the window's fields for peak_sort
  logic open_clk;

  srch_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (open_go || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq        <= '0;
      win_tag    <= 1'b0;
      win_entry  <= '0;
      win_seq    <= '0;
      win_chunks <= '0;
    end else begin
      win_tag    <= open_tag;
      win_entry  <= win_entry_r[open_tag];
      win_seq    <= seq;
      win_chunks <= win_n[open_tag];
      seq        <= seq + 16'd1;
    end
  end

  // Each window's fields load from its table entry, and its next chunk and
  // delay at its opening and at each deal. One adder per tag, so the deal
  // decision only enables it.
  for (genvar t = 0; t < 2; t++) begin : g_window
    logic entry_clk;
    logic chunk_clk;
    logic [7:0]  entry_index;
    logic [4:0]  chunks;
    logic [2:0]  stages;
    logic [1:0]  coh;
    logic        set;
    logic [14:0] delay;
    logic [4:0]  next_chunk;
    logic [14:0] next_delay;

    srch_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((resp_valid && entry_ok && free_tag == 1'(t)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_index <= '0;
        chunks      <= '0;
        stages      <= '0;
        coh         <= '0;
        set         <= '0;
        delay       <= '0;
      end else begin
        entry_index <= walk_index[7:0];
        chunks      <= resp_data[23:19];
        stages      <= resp_data[26:24];
        coh         <= resp_data[28:27];
        set         <= resp_data[29];
        delay       <= entry_delay;
      end
    end

    srch_clock_gate u_chunk_gate (
      .clk       (clk),
      .enable    (((open_go && open_tag == 1'(t)) || (deal_go && deal_win == 1'(t))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (chunk_clk)
    );

    always_ff @(posedge chunk_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_chunk <= '0;
        next_delay <= '0;
      end else if (deal_go && deal_win == 1'(t)) begin
        next_chunk <= next_chunk + 5'd1;
        next_delay <= next_delay + DELAY_STEP;
      end else begin
        next_chunk <= '0;
        next_delay <= delay;
      end
    end

    assign win_entry_r[t]    = entry_index;
    assign win_n[t]          = chunks;
    assign win_stages[t]     = stages;
    assign win_coh[t]        = coh;
    assign win_set[t]        = set;
    assign win_delay[t]      = delay;
    assign win_next_chunk[t] = next_chunk;
    assign win_next_delay[t] = next_delay;
  end

  // ---------------------------------------------------------------------
  // Job state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid     <= '0;
      job_chosen    <= '0;
      job_phased    <= '0;
      job_prepared  <= '0;
      job_mask_wait <= '0;
      job_buf_valid <= '0;
      job_issued    <= '0;
      job_committed <= '0;
      job_started   <= '0;
      cmd_wait_low  <= '0;
      slot_busy     <= '0;
      mask_req      <= 1'b0;
    end else begin
      mask_req <= 1'b0;

      if (slot_free) begin
        slot_busy[free_engine][free_slot] <= 1'b0;
      end

      // Deal
      if (deal_go) begin
        job_valid[deal_to]     <= 1'b1;
        job_chosen[deal_to]    <= 1'b0;
        job_phased[deal_to]    <= 1'b0;
        job_prepared[deal_to]  <= '0;
        job_issued[deal_to]    <= '0;
        job_committed[deal_to] <= 1'b0;
        job_started[deal_to]   <= 1'b0;
        slot_busy[deal_to][lowest_slot[deal_to]] <= 1'b1;
      end

      for (int e = 0; e < ENGINES; e++) begin
        // First chip, then the phase of stage 0
        if (job_choose[e]) begin
          job_chosen[e] <= 1'b1;
        end
        if (job_valid[e] && job_chosen[e] && !job_phased[e]) begin
          job_phased[e] <= 1'b1;
        end

        // Jump state back from the mask unit
        if (job_jump_back[e]) begin
          job_mask_wait[e] <= 1'b0;
          job_buf_valid[e] <= 1'b1;
        end

        // The engine has taken the command
        if (!cmd_ready[e]) begin
          cmd_wait_low[e] <= 1'b0;
        end

        if (start_go[e]) begin
          job_started[e] <= 1'b1;
        end

        // Every command taken and the stream running: the engine is the dealer's again
        if (job_valid[e] && job_started[e] && !cmd_wait_low[e] && !job_buf_valid[e]
            && job_issued[e] == job_stages[e]) begin
          job_valid[e] <= 1'b0;
        end

        // Chunks that have sent no command are dropped at a discard
        if (discard_go && !job_committed[e]) begin
          job_valid[e]     <= 1'b0;
          job_mask_wait[e] <= 1'b0;
          job_buf_valid[e] <= 1'b0;
          if (job_valid[e]) begin
            slot_busy[e][job_slot[e]] <= 1'b0;
          end
        end
      end

      if (grant_go) begin
        mask_req                <= 1'b1;
        job_mask_wait[grant_to] <= 1'b1;
        job_prepared[grant_to]  <= job_prepared[grant_to] + 3'd1;
      end

      if (pick_go) begin
        job_buf_valid[pick_to] <= 1'b0;
        job_issued[pick_to]    <= job_issued[pick_to] + 3'd1;
        job_committed[pick_to] <= 1'b1;
        cmd_wait_low[pick_to]  <= 1'b1;
      end
    end
  end

  // Request to the mask unit
  logic grant_clk;

  srch_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant_go || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_phase <= '0;
      mask_owner <= '0;
      mask_stage <= '0;
    end else begin
      mask_phase <= job_phase[grant_to];
      mask_owner <= grant_to;
      mask_stage <= job_prepared[grant_to];
    end
  end

  // Each job's fields, one gate for each of their load conditions: the
  // deal, the choice of c0, the phase and the jump state
  for (genvar e = 0; e < ENGINES; e++) begin : g_job
    logic deal_clk;
    logic choice_clk;
    logic phase_clk;
    logic buffer_clk;
    logic        tag;
    logic [4:0]  chunk;
    logic [2:0]  slot;
    logic [2:0]  stages;
    logic [1:0]  coh;
    logic        set;
    logic [14:0] delay;
    logic [14:0] c0;
    logic [14:0] written;
    logic [12:0] avail;
    logic [14:0] phase;
    logic [2:0]  buffer_stage;
    logic [31:0] buffer_state;

    assign job_choose[e]    = job_valid[e] && !job_chosen[e] && pick_enough[job_stages[e]]
                              && phase_valid && !recovering;
    assign job_jump_back[e] = mask_done && mask_owner == 2'(e) && job_mask_wait[e];

    srch_clock_gate u_deal_gate (
      .clk       (clk),
      .enable    ((deal_go && deal_to == 2'(e)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (deal_clk)
    );

    always_ff @(posedge deal_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag    <= 1'b0;
        chunk  <= '0;
        slot   <= '0;
        stages <= '0;
        coh    <= '0;
        set    <= 1'b0;
        delay  <= '0;
      end else begin
        tag    <= deal_win;
        chunk  <= win_next_chunk[deal_win];
        slot   <= lowest_slot[e];
        stages <= win_stages[deal_win];
        coh    <= win_coh[deal_win];
        set    <= win_set[deal_win];
        delay  <= win_next_delay[deal_win];
      end
    end

    srch_clock_gate u_choice_gate (
      .clk       (clk),
      .enable    (job_choose[e] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (choice_clk)
    );

    always_ff @(posedge choice_clk or negedge rst_n) begin
      if (!rst_n) begin
        c0      <= '0;
        written <= '0;
        avail   <= '0;
      end else begin
        c0      <= pick_c0;
        written <= pick_written;
        avail   <= pick_avail;
      end
    end

    srch_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (((job_valid[e] && job_chosen[e] && !job_phased[e]) || (grant_go && grant_to == 2'(e))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (grant_go && grant_to == 2'(e)) begin
        phase <= phase + 15'd512;
      end else begin
        phase <= c0 - delay;
      end
    end

    srch_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (job_jump_back[e] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_stage <= '0;
        buffer_state <= '0;
      end else begin
        buffer_stage <= mask_stage;
        buffer_state <= {mask_pend_q, mask_state_q, mask_pend_i, mask_state_i};
      end
    end

    assign job_tag[e]       = tag;
    assign job_chunk[e]     = chunk;
    assign job_slot[e]      = slot;
    assign job_stages[e]    = stages;
    assign job_coh[e]       = coh;
    assign job_set[e]       = set;
    assign job_delay[e]     = delay;
    assign job_c0[e]        = c0;
    assign job_written[e]   = written;
    assign job_avail[e]     = avail;
    assign job_phase[e]     = phase;
    assign job_buf_stage[e] = buffer_stage;
    assign job_buf_state[e] = buffer_state;
  end

  // ---------------------------------------------------------------------
  // Command issue pipeline

  logic [31:0] issue_state;
  logic [2:0]  issue_slot;
  logic [1:0]  issue_coh;
  logic        issue_last;
  logic        issue_tag;
  logic [4:0]  issue_chunk;

  logic pick_clk;
  logic issue_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      cmd_valid   <= '0;
      deal        <= 1'b0;
    end else begin
      issue_valid <= pick_go;
      cmd_valid   <= '0;
      deal        <= 1'b0;
      if (issue_valid) begin
        cmd_valid[issue_engine] <= 1'b1;
        deal                    <= thr_stage == '0;
      end
    end
  end

  srch_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_go || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_engine <= '0;
      issue_state  <= '0;
      issue_slot   <= '0;
      issue_coh    <= '0;
      issue_last   <= 1'b0;
      issue_tag    <= 1'b0;
      issue_chunk  <= '0;
      thr_set      <= 1'b0;
      thr_stage    <= '0;
    end else begin
      issue_engine <= pick_to;
      issue_state  <= job_buf_state[pick_to];
      issue_slot   <= job_slot[pick_to];
      issue_coh    <= job_coh[pick_to];
      issue_last   <= (job_buf_stage[pick_to] + 3'd1 == job_stages[pick_to]);
      issue_tag    <= job_tag[pick_to];
      issue_chunk  <= job_chunk[pick_to];
      thr_set      <= job_set[pick_to];
      thr_stage    <= job_buf_stage[pick_to];
    end
  end

  // The threshold is the one held when the command leaves
  srch_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_state_i   <= '0;
      cmd_pend_i    <= 1'b0;
      cmd_state_q   <= '0;
      cmd_pend_q    <= 1'b0;
      cmd_slot      <= '0;
      cmd_coh       <= '0;
      cmd_stage     <= '0;
      cmd_last      <= 1'b0;
      cmd_threshold <= '0;
      deal_engine   <= '0;
      deal_slot     <= '0;
      deal_tag      <= 1'b0;
      deal_chunk    <= '0;
    end else begin
      cmd_state_i   <= issue_state[14:0];
      cmd_pend_i    <= issue_state[15];
      cmd_state_q   <= issue_state[30:16];
      cmd_pend_q    <= issue_state[31];
      cmd_slot      <= issue_slot;
      cmd_coh       <= issue_coh;
      cmd_stage     <= thr_stage;
      cmd_last      <= issue_last;
      cmd_threshold <= thr_value;
      if (thr_stage == '0) begin
        deal_engine <= issue_engine;
        deal_slot   <= issue_slot;
        deal_tag    <= issue_tag;
        deal_chunk  <= issue_chunk;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stream starts and the pass counters

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_start  <= '0;
      pairs_left    <= '0;
      pass_active   <= '0;
      pass_end      <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        stream_start[e] <= start_go[e];

        if (stream_start[e]) begin
          pairs_left[e] <= stream_length[e];
        end else if (pairs_left[e] != '0) begin
          pairs_left[e] <= pairs_left[e] - 11'd1;
        end

        pass_active[e] <= (pairs_left[e] > TAIL_PAIRS);
        pass_end[e]    <= (pairs_left[e][7:0] == 8'(FILL_PAIRS + 1)) && (pairs_left[e] != '0);
      end
    end
  end

  // The stream's first pair and length, only at its start
  for (genvar e = 0; e < ENGINES; e++) begin : g_stream
    logic        start_clk;
    logic [10:0] first_pair;
    logic [10:0] length;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (start_go[e] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_pair <= '0;
        length     <= '0;
      end else begin
        first_pair <= job_c0[e][11:1];
        length     <= {job_stages[e], 8'd0} + TAIL_PAIRS;
      end
    end

    assign stream_pair[e]   = first_pair;
    assign stream_length[e] = length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ctrl_run || (win_state[0] != WIN_FREE) || (win_state[1] != WIN_FREE) || recovering;
    end
  end

`ifndef SYNTHESIS
  // Stream bounds (DR-10). They must hold for the writer count that c0 was
  // chosen from. A chip can arrive while the chunk is being prepared, so at the
  // start we allow two chips past the limit of 4080.
  for (genvar e = 0; e < ENGINES; e++) begin : g_bounds
    logic [14:0] span_at_choice;
    logic [14:0] span_at_start;
    assign span_at_choice = job_written[e] - job_c0[e];
    assign span_at_start  = chips_written - job_c0[e];

    stream_bounds : assert property (@(posedge clk) disable iff (!rst_n)
      start_go[e] && phase_valid |->
        span_at_choice <= 15'(job_avail[e])
        && span_at_choice >= 15'(chips_needed(int'(job_stages[e])))
        && span_at_start <= 15'(SPAN_LIMIT) + 15'd2
        && span_at_start >= 15'(chips_needed(int'(job_stages[e]))));

    stream_even_start : assert property (@(posedge clk) disable iff (!rst_n)
      start_go[e] |-> !job_c0[e][0]);
  end
`endif

endmodule
