// Peak sorter and record writer. Each engine is granted one cycle in four to
// send, in turn, so survivors arrive one a cycle at most and need no queue.
// Each goes through
// a lookup of its window and chunk, the hypothesis index, a compare against the
// four held peaks of its window and an insert; the compare stage also looks at
// the insert below it, so back-to-back survivors of one window need no stall.
// When every chunk of the oldest window has ended, its record is sent to
// res_stream and committed, or withdrawn if a discard arrives first.
module peak_sort
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Windows and deals from the scheduler
  input  logic        win_open,
  input  logic        win_tag,
  input  logic [7:0]  win_entry,
  input  logic [15:0] win_seq,
  input  logic [4:0]  win_chunks,
  input  logic        deal,
  input  logic [1:0]  deal_engine,
  input  logic [2:0]  deal_slot,
  input  logic        deal_tag,
  input  logic [4:0]  deal_chunk,
  input  logic        discard,

  // Back to the scheduler
  output logic        slot_free,
  output logic [1:0]  free_engine,
  output logic [2:0]  free_slot,
  output logic        win_closed,
  output logic        closed_tag,

  // Survivors from the band registers
  input  logic [ENGINES-1:0]       pk_valid,
  input  logic [ENGINES-1:0]       pk_end,
  input  logic [ENGINES-1:0][2:0]  pk_slot,
  input  logic [ENGINES-1:0][5:0]  pk_index,
  input  logic [ENGINES-1:0][31:0] pk_energy,
  output logic [ENGINES-1:0]       pk_ready,

  output logic [15:0] windows_closed,

  // Records to res_stream
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_commit,
  output logic        rec_abort,
  input  logic        rec_ready,
  input  logic [7:0]  rec_room
);

  typedef struct packed {
    logic        last;
    logic [2:0]  slot;
    logic [5:0]  lane;
    logic [31:0] energy;
  } transfer_t;

  // Grants in turn
  //
  // An engine issues a transfer only in a cycle in which its registered copy
  // of pk_ready is high, and every transfer takes the same number of cycles
  // from that grant to our input, through the band registers and the
  // engine's pins. One-hot grants in consecutive cycles therefore bring the
  // engines' transfers back in different cycles.
  logic [1:0] grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant    <= '0;
      pk_ready <= '0;
    end else begin
      grant    <= grant + 1'b1;
      pk_ready <= ENGINES'(1) << grant;
    end
  end

  // Stage 0: the arriving transfer
  logic        s0_valid;
  logic [1:0]  s0_engine;
  transfer_t   s0_item;
  logic [1:0]  arrival_engine;
  transfer_t   arrival;

  always_comb begin
    arrival_engine = '0;
    arrival        = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (pk_valid[e]) begin
        arrival_engine = 2'(e);
        arrival        = '{last: pk_end[e], slot: pk_slot[e], lane: pk_index[e], energy: pk_energy[e]};
      end
    end
  end

  // Stage registers load only with a transfer
  logic s0_clk;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  srch_clock_gate u_s0_gate (
    .clk       (clk),
    .enable    (|pk_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s0_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= |pk_valid;
    end
  end

  always_ff @(posedge s0_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_engine <= '0;
      s0_item   <= '0;
    end else begin
      s0_engine <= arrival_engine;
      s0_item   <= arrival;
    end
  end

  one_arrival_a_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(pk_valid));

  // Slot map, written by the deal of each chunk
  logic       map_tag [ENGINES][SLOTS];
  logic [4:0] map_chunk [ENGINES][SLOTS];

  for (genvar e = 0; e < ENGINES; e++) begin : g_map_engine
    logic map_clk;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((deal && deal_engine == 2'(e)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_map_slot
      always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
          map_tag[e][s]   <= 1'b0;
          map_chunk[e][s] <= '0;
        end else if (deal_slot == 3'(s)) begin
          map_tag[e][s]   <= deal_tag;
          map_chunk[e][s] <= deal_chunk;
        end
      end
    end
  end

  // Stage 1: window and chunk of the transfer
  logic        s1_valid;
  logic        s1_last;
  logic        s1_tag;
  logic [4:0]  s1_chunk;
  logic [5:0]  s1_lane;
  logic [31:0] s1_energy;
  logic        lookup_tag;
  logic [4:0]  lookup_chunk;

  always_comb begin
    lookup_tag   = 1'b0;
    lookup_chunk = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s0_engine == 2'(e) && s0_item.slot == 3'(s)) begin
          lookup_tag   = map_tag[e][s];
          lookup_chunk = map_chunk[e][s];
        end
      end
    end
  end

  srch_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s0_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      s1_valid  <= s0_valid;
      // The slot is looked up above in this cycle, so it can be dealt again
      slot_free <= s0_valid && s0_item.last;
    end
  end

  // The scheduler reads the freed slot only with slot_free
  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_last     <= 1'b0;
      s1_tag      <= 1'b0;
      s1_chunk    <= '0;
      s1_lane     <= '0;
      s1_energy   <= '0;
      free_engine <= '0;
      free_slot   <= '0;
    end else begin
      s1_last     <= s0_item.last;
      s1_tag      <= lookup_tag;
      s1_chunk    <= lookup_chunk;
      s1_lane     <= s0_item.lane;
      s1_energy   <= s0_item.energy;
      free_engine <= s0_engine;
      free_slot   <= s0_item.slot;
    end
  end

  // Stage 2: hypothesis index
  logic        s2_valid;
  logic        s2_last;
  logic        s2_tag;
  logic [11:0] s2_hyp;
  logic [31:0] s2_energy;

  srch_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_last   <= 1'b0;
      s2_tag    <= 1'b0;
      s2_hyp    <= '0;
      s2_energy <= '0;
    end else begin
      s2_last   <= s1_last;
      s2_tag    <= s1_tag;
      s2_hyp    <= 12'(s1_chunk) * 12'(LANES) + 12'(s1_lane);
      s2_energy <= s1_energy;
    end
  end

  // Held peaks and window state, one set per tag
  logic [PEAKS-1:0] peak_valid [2];
  logic [31:0]      peak_energy [2][PEAKS];
  logic [11:0]      peak_hyp [2][PEAKS];
  logic [1:0]       open;
  logic [1:0]       dropped;
  logic [7:0]       entry [2];
  logic [15:0]      seq [2];
  logic [4:0]       chunks [2];
  logic [4:0]       dealt [2];
  logic [4:0]       ended [2];
  logic             oldest;

  // Stage 3: compare with the held peaks and with the insert below
  logic             s3_valid;
  logic             s3_last;
  logic             s3_tag;
  logic [11:0]      s3_hyp;
  logic [31:0]      s3_energy;
  logic [PEAKS-1:0] s3_ahead;
  logic             s3_insert;
  logic [PEAKS-1:0] raw_ahead;
  logic [PEAKS-1:0] eff_ahead;
  logic             ahead_of_below;

  function automatic logic ahead(input logic [31:0] energy_a, input logic [11:0] hyp_a,
                                 input logic [31:0] energy_b, input logic [11:0] hyp_b);
    return (energy_a > energy_b) || (energy_a == energy_b && hyp_a < hyp_b);
  endfunction

  assign s3_insert = s3_valid && !s3_last && open[s3_tag] && !dropped[s3_tag];

  // Both windows are compared and the tag picks a result, to keep the tag's
  // fan-out off the comparators
  logic [PEAKS-1:0] window_ahead [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < PEAKS; i++) begin
        window_ahead[t][i] = !peak_valid[t][i] || ahead(s2_energy, s2_hyp, peak_energy[t][i], peak_hyp[t][i]);
      end
    end
    raw_ahead = window_ahead[s2_tag];
    ahead_of_below = ahead(s2_energy, s2_hyp, s3_energy, s3_hyp);
    eff_ahead = raw_ahead;
    // The peak below goes in ahead of entry i when s3_ahead[i] is set
    if (s3_insert && s3_tag == s2_tag) begin
      for (int i = 0; i < PEAKS; i++) begin
        if (s3_ahead[i]) begin
          if (i == 0) begin
            eff_ahead[i] = ahead_of_below;
          end else if (!s3_ahead[i - 1]) begin
            eff_ahead[i] = ahead_of_below;
          end else begin
            eff_ahead[i] = raw_ahead[i - 1];
          end
        end
      end
    end
  end

  srch_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_last   <= 1'b0;
      s3_tag    <= 1'b0;
      s3_hyp    <= '0;
      s3_energy <= '0;
      s3_ahead  <= '0;
    end else begin
      s3_last   <= s2_last;
      s3_tag    <= s2_tag;
      s3_hyp    <= s2_hyp;
      s3_energy <= s2_energy;
      s3_ahead  <= eff_ahead;
    end
  end

  // Record writer
  typedef enum logic {
    REC_IDLE,
    REC_SEND
  } rec_state_t;

  rec_state_t rec_state;
  logic       rec_tag;
  logic [2:0] rec_rank;
  logic [2:0] rec_count;
  logic       complete;
  logic [2:0] oldest_peaks;
  logic       rec_start;
  logic       rec_accept;
  logic       record_done;
  logic [2:0] next_rank;

  assign complete     = open[oldest] && !dropped[oldest] && ended[oldest] == chunks[oldest];
  assign oldest_peaks = 3'($countones(peak_valid[oldest]));
  assign rec_start    = rec_state == REC_IDLE && complete && !discard && !rec_abort
                        && rec_room >= 8'(oldest_peaks) + 8'd1;
  assign rec_accept   = rec_valid && rec_ready;
  assign record_done  = rec_state == REC_SEND && rec_accept && rec_rank == rec_count && !discard;
  assign next_rank    = rec_rank + 1'b1;

  // Record words load only at a start or an accepted word that is not the last
  logic rec_load;
  logic rec_data_clk;

  assign rec_load = (rec_state == REC_IDLE) ? rec_start : (!discard && rec_accept && rec_rank != rec_count);

  srch_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (rec_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rec_data_clk)
  );

  always_ff @(posedge rec_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (rec_state == REC_IDLE) begin
      rec_data <= {1'b1, oldest_peaks, entry[oldest], seq[oldest], 36'd0};
    end else begin
      rec_data <= {1'b0, rec_rank, entry[rec_tag], 8'd0, peak_hyp[rec_tag][rec_rank[1:0]],
                   peak_energy[rec_tag][rec_rank[1:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_state  <= REC_IDLE;
      rec_tag    <= 1'b0;
      rec_rank   <= '0;
      rec_count  <= '0;
      rec_valid  <= 1'b0;
      rec_commit <= 1'b0;
      rec_abort  <= 1'b0;
    end else begin
      rec_commit <= 1'b0;
      rec_abort  <= 1'b0;
      case (rec_state)
        REC_IDLE: begin
          if (rec_start) begin
            rec_state <= REC_SEND;
            rec_tag   <= oldest;
            rec_rank  <= '0;
            rec_count <= oldest_peaks;
            rec_valid <= 1'b1;
          end
        end
        default: begin
          // A discard withdraws the record, even with its last word taken
          if (discard) begin
            rec_state <= REC_IDLE;
            rec_valid <= 1'b0;
            rec_abort <= 1'b1;
          end else if (rec_accept) begin
            if (rec_rank == rec_count) begin
              rec_state  <= REC_IDLE;
              rec_valid  <= 1'b0;
              rec_commit <= 1'b1;
            end else begin
              rec_rank <= next_rank;
            end
          end
        end
      endcase
    end
  end

  // Window closing, one a cycle
  logic [1:0] drop_done;
  logic       close;
  logic       close_tag;
  logic [1:0] open_next;

  assign drop_done[0] = open[0] && dropped[0] && ended[0] == dealt[0];
  assign drop_done[1] = open[1] && dropped[1] && ended[1] == dealt[1];

  always_comb begin
    close     = 1'b1;
    close_tag = rec_tag;
    if (!record_done) begin
      if (drop_done[oldest]) begin
        close_tag = oldest;
      end else if (drop_done[!oldest]) begin
        close_tag = !oldest;
      end else begin
        close = 1'b0;
      end
    end
    for (int t = 0; t < 2; t++) begin
      open_next[t] = (open[t] && !(close && close_tag == 1'(t))) || (win_open && win_tag == 1'(t));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open           <= '0;
      dropped        <= '0;
      oldest         <= 1'b0;
      win_closed     <= 1'b0;
      closed_tag     <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        dealt[t]  <= '0;
        ended[t]  <= '0;
      end
    end else begin
      win_closed <= close;
      closed_tag <= close_tag;
      if (!open_next[oldest] && open_next[!oldest]) begin
        oldest <= !oldest;
      end
      for (int t = 0; t < 2; t++) begin
        if (close && close_tag == 1'(t)) begin
          open[t] <= 1'b0;
        end
        if (discard && open[t] && !(close && close_tag == 1'(t))) begin
          dropped[t] <= 1'b1;
        end
        if (deal && deal_tag == 1'(t)) begin
          dealt[t] <= dealt[t] + 1'b1;
        end
        if (s3_valid && s3_last && s3_tag == 1'(t)) begin
          ended[t] <= ended[t] + 1'b1;
        end
        if (win_open && win_tag == 1'(t)) begin
          open[t]    <= 1'b1;
          dropped[t] <= 1'b0;
          dealt[t]   <= (deal && deal_tag == 1'(t)) ? 5'd1 : 5'd0;
          ended[t]   <= '0;
        end
      end
    end
  end

  // Count of records written
  logic count_clk;

  srch_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (record_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_closed <= '0;
    end else begin
      windows_closed <= windows_closed + 1'b1;
    end
  end

  // Stage 4: insert
  // One gate a window, for its opening and its inserts
  for (genvar t = 0; t < 2; t++) begin : g_peaks
    logic window_clk;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (((win_open && win_tag == 1'(t)) || (s3_insert && s3_tag == 1'(t))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[t]  <= '0;
        seq[t]    <= '0;
        chunks[t] <= '0;
      end else if (win_open && win_tag == 1'(t)) begin
        entry[t]  <= win_entry;
        seq[t]    <= win_seq;
        chunks[t] <= win_chunks;
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_valid[t] <= '0;
        for (int i = 0; i < PEAKS; i++) begin
          peak_energy[t][i] <= '0;
          peak_hyp[t][i]    <= '0;
        end
      end else if (win_open && win_tag == 1'(t)) begin
        peak_valid[t] <= '0;
      end else begin
        for (int i = 0; i < PEAKS; i++) begin
          if (s3_ahead[i]) begin
            if (i == 0 || !s3_ahead[i == 0 ? 0 : i - 1]) begin
              peak_valid[t][i]  <= 1'b1;
              peak_energy[t][i] <= s3_energy;
              peak_hyp[t][i]    <= s3_hyp;
            end else begin
              peak_valid[t][i]  <= peak_valid[t][i == 0 ? 0 : i - 1];
              peak_energy[t][i] <= peak_energy[t][i == 0 ? 0 : i - 1];
              peak_hyp[t][i]    <= peak_hyp[t][i == 0 ? 0 : i - 1];
            end
          end
        end
      end
    end
  end

  // Scheduler protocol
  open_on_free_tag : assert property (@(posedge clk) disable iff (!rst_n)
    win_open |-> !open[win_tag]);
  deal_to_open_window : assert property (@(posedge clk) disable iff (!rst_n)
    deal |-> open[deal_tag]);
  end_of_open_window : assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid && s3_last |-> open[s3_tag]);

endmodule
