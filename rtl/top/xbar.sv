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

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (cmd_valid[e]) begin
        eng_cmd_state_i[e]   <= cmd_state_i;
        eng_cmd_pend_i[e]    <= cmd_pend_i;
        eng_cmd_state_q[e]   <= cmd_state_q;
        eng_cmd_pend_q[e]    <= cmd_pend_q;
        eng_cmd_slot[e]      <= cmd_slot;
        eng_cmd_coh[e]       <= cmd_coh;
        eng_cmd_stage[e]     <= cmd_stage;
        eng_cmd_last[e]      <= cmd_last;
        eng_cmd_threshold[e] <= cmd_threshold;
      end
    end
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

  always_ff @(posedge clk) begin
    pk_end    <= eng_pk_end;
    pk_slot   <= eng_pk_slot;
    pk_index  <= eng_pk_index;
    pk_energy <= eng_pk_energy;
  end

`ifndef SYNTHESIS
  for (genvar e = 0; e < ENGINES; e++) begin : g_checks
    // The next rotation must give the engine the pair it reads
    stream_aligned : assert property (@(posedge clk) disable iff (!rst_n)
      active[e] |-> pair[e][1:0] == 2'(e) + rotation + 2'd1);

    // A stream issues one pair a cycle until its last
    stream_never_pauses : assert property (@(posedge clk) disable iff (!rst_n)
      active[e] && pairs_left[e] != 11'd1 && !stream_start[e] |=>
        active[e] && pair[e] == $past(pair[e]) + 11'd1);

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
