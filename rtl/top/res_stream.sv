// Result list and result stream. The list holds 128 result words as pairs of
// list words (low half at the even address). Records from peak_sort are
// written into the list a word at a time and become readable only when
// committed, so a withdrawn record is never seen. Committed words are read
// ahead into a small buffer behind the output register; the port takes a
// read before a write in the same cycle.
module res_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Result stream
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        results_pending,

  // Records from peak_sort
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_commit,
  input  logic        rec_abort,
  output logic        rec_ready,
  output logic [7:0]  rec_room,

  // Result-list SRAM port
  output logic        list_enable,
  output logic        list_write,
  output logic [7:0]  list_addr,
  output logic [31:0] list_wdata,
  output logic [31:0] list_wmask,
  input  logic [31:0] list_rdata
);

  // Read-ahead words behind the output register, enough for a whole record
  localparam int AHEAD = 4;
  localparam int AHEAD_W = $clog2(AHEAD);
  localparam int COUNT_W = $clog2(AHEAD + 1);
  localparam int WORDS = 128;

  // Pointers count result words, with a wrap bit above the list index
  logic [7:0]  write_ptr;
  logic [7:0]  commit_ptr;
  logic [7:0]  read_ptr;
  logic        read_half;
  logic        commit_pending;

  // Write staging
  logic        stage_valid;
  logic        stage_half;
  logic [6:0]  stage_word;
  logic [63:0] stage_data;

  // Reads in flight and read-ahead buffer
  logic [2:0]  read_pipe;
  logic [2:0]  half_pipe;
  logic [31:0] read_capture;
  logic [31:0] low_half;
  logic [AHEAD-1:0][63:0] ahead;
  logic [AHEAD_W-1:0] ahead_wr;
  logic [AHEAD_W-1:0] ahead_rd;
  logic [COUNT_W-1:0] ahead_count;
  logic [COUNT_W-1:0] words_held;

  logic        read_go;
  logic        write_go;
  logic        push;
  logic        take;
  logic        load_out;
  logic [COUNT_W-1:0] words_in_flight;

  assign rec_ready = !stage_valid && !commit_pending;
  assign rec_room  = 8'(WORDS) - (write_ptr - read_ptr);

  // Words read but not yet in the buffer: a low half issued, or a high half still in the pipe
  assign words_in_flight = COUNT_W'(read_half) + COUNT_W'(read_pipe[0] && half_pipe[0])
                           + COUNT_W'(read_pipe[1] && half_pipe[1]) + COUNT_W'(read_pipe[2] && half_pipe[2]);
  assign words_held = ahead_count + words_in_flight;

  assign read_go  = (read_half || (read_ptr != commit_ptr && words_held < COUNT_W'(AHEAD)));
  assign write_go = !read_go && stage_valid;

  assign push     = read_pipe[2] && half_pipe[2];
  assign take     = res_valid && res_ready;
  assign load_out = (ahead_count != '0) && (!res_valid || res_ready);

  // List port, a read first
  logic list_clk;
  logic list_unmasked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_enable   <= 1'b0;
      list_write    <= 1'b0;
      list_unmasked <= 1'b0;
    end else begin
      list_enable   <= read_go || write_go;
      list_write    <= write_go;
      list_unmasked <= 1'b1;
    end
  end

  // Every write takes the whole word, so one flop stands for the mask
  assign list_wmask = {32{list_unmasked}};

  srch_clock_gate u_list_gate (
    .clk       (clk),
    .enable    ((read_go || write_go) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_addr  <= '0;
      list_wdata <= '0;
    end else if (read_go) begin
      list_addr <= {read_ptr[6:0], read_half};
    end else begin
      list_addr  <= {stage_word, stage_half};
      list_wdata <= stage_half ? stage_data[63:32] : stage_data[31:0];
    end
  end

  // Write side
  logic stage_load;
  logic stage_clk;

  assign stage_load = rec_valid && rec_ready && !(rec_abort && !commit_pending);

  srch_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word <= '0;
      stage_data <= '0;
    end else begin
      stage_word <= write_ptr[6:0];
      stage_data <= rec_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      commit_ptr     <= '0;
      commit_pending <= 1'b0;
      stage_valid    <= 1'b0;
      stage_half     <= 1'b0;
    end else begin
      if (rec_abort && !commit_pending) begin
        // Nothing of a withdrawn record was readable. While a commit is still
        // finishing, the withdrawn record has no word here yet.
        write_ptr   <= commit_ptr;
        stage_valid <= 1'b0;
      end else if (rec_valid && rec_ready) begin
        write_ptr   <= write_ptr + 1'b1;
        stage_valid <= 1'b1;
        stage_half  <= 1'b0;
      end else if (write_go) begin
        stage_half <= 1'b1;
        if (stage_half) begin
          stage_valid <= 1'b0;
        end
      end
      if (rec_commit) begin
        commit_pending <= 1'b1;
      end else if (commit_pending && !stage_valid) begin
        commit_pending <= 1'b0;
        commit_ptr     <= write_ptr;
      end
    end
  end

  // Read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      read_half <= 1'b0;
      read_pipe <= '0;
      half_pipe <= '0;
    end else begin
      if (read_go) begin
        read_half <= !read_half;
        if (read_half) begin
          read_ptr <= read_ptr + 1'b1;
        end
      end
      read_pipe <= {read_pipe[1:0], read_go};
      half_pipe <= {half_pipe[1:0], read_half};
    end
  end

  // The macro holds its output until the next read, so the word is taken
  // only in the cycle that a read's word appears
  logic capture_clk;
  logic low_half_clk;
  logic out_clk;

  srch_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture <= list_rdata;
  end

  srch_clock_gate u_low_half_gate (
    .clk       (clk),
    .enable    ((read_pipe[2] && !half_pipe[2]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_half_clk)
  );

  always_ff @(posedge low_half_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= read_capture;
    end
  end

  // Read-ahead buffer, one gate a word
  for (genvar i = 0; i < AHEAD; i++) begin : g_ahead
    logic word_clk;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && ahead_wr == AHEAD_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      ahead[i] <= {read_capture, low_half};
    end
  end

  // Output register
  srch_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= ahead[ahead_rd];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_wr        <= '0;
      ahead_rd        <= '0;
      ahead_count     <= '0;
      res_valid       <= 1'b0;
      results_pending <= 1'b0;
    end else begin
      if (push) begin
        ahead_wr <= ahead_wr + 1'b1;
      end
      if (load_out) begin
        ahead_rd <= ahead_rd + 1'b1;
      end
      ahead_count <= ahead_count + COUNT_W'(push) - COUNT_W'(load_out);
      if (load_out) begin
        res_valid <= 1'b1;
      end else if (take) begin
        res_valid <= 1'b0;
      end
      results_pending <= (commit_ptr != read_ptr) || read_half || (read_pipe != '0) || (ahead_count != '0)
                         || (res_valid && !take) || load_out;
    end
  end

  stable_while_stalled : assert property (@(posedge clk) disable iff (!rst_n)
    res_valid && !res_ready |=> res_valid && $stable(res_data));

  list_never_overfilled : assert property (@(posedge clk) disable iff (!rst_n)
    (write_ptr - read_ptr) <= 8'(WORDS));

endmodule
