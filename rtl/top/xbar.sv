// Bank read crossbar and band registers.
// A free-running rotation gives engine e bank pair (e + r) mod 4, and each
// engine's stream walks its chip pairs upwards one a cycle, so an aligned
// stream stays in its own pair. A read takes four registers to the lanes:
// bank address, bank output, crossbar, and the engine's own input register.
// The command and survivor bundles cross one band register in each direction.
module xbar
  import srch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic [1:0] rotation,

  // Streams from the scheduler
  input  logic [ENGINES-1:0]       stream_start,
  input  logic [ENGINES-1:0][10:0] stream_pair,
  input  logic [ENGINES-1:0][10:0] stream_length,

  // Port B of the banks
  output logic [7:0]       bank_read,
  output logic [7:0][8:0]  bank_read_addr,
  input  logic [7:0][31:0] bank_rdata,

  // Engine sample pins
  output logic [ENGINES-1:0]       eng_smp_valid,
  output logic [ENGINES-1:0][63:0] eng_smp_data,

  // Commands from the scheduler
  input  logic [ENGINES-1:0] cmd_valid,
  input  logic [14:0]        cmd_state_i,
  input  logic               cmd_pend_i,
  input  logic [14:0]        cmd_state_q,
  input  logic               cmd_pend_q,
  input  logic [2:0]         cmd_slot,
  input  logic [1:0]         cmd_coh,
  input  logic [2:0]         cmd_stage,
  input  logic               cmd_last,
  input  logic [31:0]        cmd_threshold,
  output logic [ENGINES-1:0] cmd_ready,

  // Engine command pins
  output logic [ENGINES-1:0]       eng_cmd_valid,
  output logic [ENGINES-1:0][14:0] eng_cmd_state_i,
  output logic [ENGINES-1:0]       eng_cmd_pend_i,
  output logic [ENGINES-1:0][14:0] eng_cmd_state_q,
  output logic [ENGINES-1:0]       eng_cmd_pend_q,
  output logic [ENGINES-1:0][2:0]  eng_cmd_slot,
  output logic [ENGINES-1:0][1:0]  eng_cmd_coh,
  output logic [ENGINES-1:0][2:0]  eng_cmd_stage,
  output logic [ENGINES-1:0]       eng_cmd_last,
  output logic [ENGINES-1:0][31:0] eng_cmd_threshold,
  input  logic [ENGINES-1:0]       eng_cmd_ready,

  // Engine survivor pins
  input  logic [ENGINES-1:0]       eng_pk_valid,
  input  logic [ENGINES-1:0]       eng_pk_end,
  input  logic [ENGINES-1:0][2:0]  eng_pk_slot,
  input  logic [ENGINES-1:0][5:0]  eng_pk_index,
  input  logic [ENGINES-1:0][31:0] eng_pk_energy,
  output logic [ENGINES-1:0]       eng_pk_ready,

  // Survivors to peak_sort
  output logic [ENGINES-1:0]       pk_valid,
  output logic [ENGINES-1:0]       pk_end,
  output logic [ENGINES-1:0][2:0]  pk_slot,
  output logic [ENGINES-1:0][5:0]  pk_index,
  output logic [ENGINES-1:0][31:0] pk_energy,
  input  logic [ENGINES-1:0]       pk_ready
);

  // Rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // Stream counters
  logic [ENGINES-1:0]       active;
  logic [ENGINES-1:0][10:0] pair;
  logic [ENGINES-1:0][10:0] pairs_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= '0;
      pair       <= '0;
      pairs_left <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (stream_start[e]) begin
          active[e]     <= 1'b1;
          pair[e]       <= stream_pair[e];
          pairs_left[e] <= stream_length[e];
        end else if (active[e]) begin
          pair[e]       <= pair[e] + 11'd1;
          pairs_left[e] <= pairs_left[e] - 11'd1;
          if (pairs_left[e] == 11'd1) begin
            active[e] <= 1'b0;
          end
        end
      end
    end
  end

  // Bank address registers; pair p serves the engine that the next rotation gives it
  logic [3:0][1:0] pair_engine;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_engine[p] = 2'(p) - rotation - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read      <= '0;
      bank_read_addr <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_read[b]      <= active[pair_engine[b / 2]];
        bank_read_addr[b] <= pair[pair_engine[b / 2]][10:2];
      end
    end
  end

  // Read tags: valid and bank pair, cycles 0 to 2
  logic [ENGINES-1:0]      tag_valid0;
  logic [ENGINES-1:0]      tag_valid1;
  logic [ENGINES-1:0]      tag_valid2;
  logic [ENGINES-1:0][1:0] tag_pair0;
  logic [ENGINES-1:0][1:0] tag_pair1;
  logic [ENGINES-1:0][1:0] tag_pair2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid0 <= '0;
      tag_valid1 <= '0;
      tag_valid2 <= '0;
      tag_pair0  <= '0;
      tag_pair1  <= '0;
      tag_pair2  <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        tag_valid0[e] <= active[e];
        tag_pair0[e]  <= pair[e][1:0];
      end
      tag_valid1 <= tag_valid0;
      tag_pair1  <= tag_pair0;
      tag_valid2 <= tag_valid1;
      tag_pair2  <= tag_pair1;
    end
  end

  // Bank output registers, at the DOUT pins
  logic [7:0][31:0] bank_out;

  always_ff @(posedge clk) begin
    bank_out <= bank_rdata;
  end

  // Crossbar registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_smp_valid <= '0;
    end else begin
      eng_smp_valid <= tag_valid2;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      eng_smp_data[e] <= {bank_out[2 * tag_pair2[e] + 1], bank_out[2 * tag_pair2[e]]};
    end
  end

  // Command band registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_cmd_valid <= '0;
      cmd_ready     <= '0;
    end else begin
      eng_cmd_valid <= cmd_valid;
      cmd_ready     <= eng_cmd_ready;
    end
  end

  // Each engine's command registers load only with its command
  for (genvar e = 0; e < ENGINES; e++) begin : g_command
    logic command_clk;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (cmd_valid[e]),
      .scan_en   (scan_en),
      .gated_clk (command_clk)
    );

    logic [14:0] state_i;
    logic        pend_i;
    logic [14:0] state_q;
    logic        pend_q;
    logic [2:0]  slot;
    logic [1:0]  coh;
    logic [2:0]  stage;
    logic        last;
    logic [31:0] threshold;

    always_ff @(posedge command_clk) begin
      state_i   <= cmd_state_i;
      pend_i    <= cmd_pend_i;
      state_q   <= cmd_state_q;
      pend_q    <= cmd_pend_q;
      slot      <= cmd_slot;
      coh       <= cmd_coh;
      stage     <= cmd_stage;
      last      <= cmd_last;
      threshold <= cmd_threshold;
    end

    assign eng_cmd_state_i[e]   = state_i;
    assign eng_cmd_pend_i[e]    = pend_i;
    assign eng_cmd_state_q[e]   = state_q;
    assign eng_cmd_pend_q[e]    = pend_q;
    assign eng_cmd_slot[e]      = slot;
    assign eng_cmd_coh[e]       = coh;
    assign eng_cmd_stage[e]     = stage;
    assign eng_cmd_last[e]      = last;
    assign eng_cmd_threshold[e] = threshold;
  end

  // Survivor band registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid     <= '0;
      eng_pk_ready <= '0;
    end else begin
      pk_valid     <= eng_pk_valid;
      eng_pk_ready <= pk_ready;
    end
  end

  // peak_sort reads a survivor's fields only with its valid, so they load
  // only with the engine's valid
  for (genvar e = 0; e < ENGINES; e++) begin : g_survivor
    logic survivor_clk;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (eng_pk_valid[e]),
      .scan_en   (scan_en),
      .gated_clk (survivor_clk)
    );

    logic        last;
    logic [2:0]  slot;
    logic [5:0]  index;
    logic [31:0] energy;

    always_ff @(posedge survivor_clk) begin
      last   <= eng_pk_end[e];
      slot   <= eng_pk_slot[e];
      index  <= eng_pk_index[e];
      energy <= eng_pk_energy[e];
    end

    assign pk_end[e]    = last;
    assign pk_slot[e]   = slot;
    assign pk_index[e]  = index;
    assign pk_energy[e] = energy;
  end

`ifndef SYNTHESIS
  // The band valids are checked only once a reset has been seen, since a
  // random start leaves them undefined
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_checks
    // The next rotation must give the engine the pair it reads
    stream_aligned : assert property (@(posedge clk) disable iff (!rst_n)
      active[e] |-> pair[e][1:0] == 2'(e) + rotation + 2'd1);

    // A stream issues one pair a cycle until its last
    stream_never_pauses : assert property (@(posedge clk) disable iff (!rst_n)
      active[e] && pairs_left[e] != 11'd1 && !stream_start[e] |=>
        active[e] && pair[e] == $past(pair[e]) + 11'd1);

    // The gated band fields are read only with their valid, which lasts
    // one cycle and so never keeps a gate's load repeating
    command_valid_single : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      eng_cmd_valid[e] |=> !eng_cmd_valid[e]);

    survivor_valid_single : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      pk_valid[e] |=> !pk_valid[e]);

    // A stream starts only after a cycle without one
    stream_gap : assert property (@(posedge clk) disable iff (!rst_n)
      stream_start[e] |-> !active[e] && stream_length[e] != '0);

    for (genvar other = e + 1; other < ENGINES; other++) begin : g_pairs
      one_engine_per_pair : assert property (@(posedge clk) disable iff (!rst_n)
        !(active[e] && active[other] && pair[e][1:0] == pair[other][1:0]));
    end
  end
`endif

endmodule
