// Correlator engine: LANES hypotheses of one chunk, one pass of 512 chips a stage
//
// Stream pairs fill the delay line, and every lane despreads its samples
// against the same two code chips a cycle. A pass starts when the count of
// stream pairs reaches its first pair plus the fill; the start loads the
// command's jump states and frees the command register. The code chips, the
// dump strobes and the clock enables are worked out a cycle ahead and
// registered once for each group of eight lanes (DR-11).
module srch_engine
  import srch_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,
  input  logic                     smp_valid,
  input  logic [63:0]              smp_data,
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [14:0]              cmd_state_i,
  input  logic                     cmd_pend_i,
  input  logic [14:0]              cmd_state_q,
  input  logic                     cmd_pend_q,
  input  logic [2:0]               cmd_slot,
  input  logic [1:0]               cmd_coh,
  input  logic [2:0]               cmd_stage,
  input  logic                     cmd_last,
  input  logic [31:0]              cmd_threshold,
  output logic                     pk_valid,
  input  logic                     pk_ready,
  output logic                     pk_end,
  output logic [2:0]               pk_slot,
  output logic [5:0]               pk_index,
  output logic [31:0]              pk_energy
);

  logic reset_n;

  srch_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Port registers
  logic        stream_valid;
  logic [63:0] stream_word;
  logic        permit;
  logic        take;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_valid <= 1'b0;
      permit <= 1'b0;
      take <= 1'b0;
    end else begin
      stream_valid <= smp_valid;
      permit <= pk_ready;
      take <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_word <= smp_data;
  end

  // Command register, one command ahead of the running pass. It is also
  // the port register of the command fields, which it takes on cmd_valid,
  // a cycle before take marks it full.
  logic        command_clk;
  logic        pass_start;
  logic        command_full;
  logic        command_full_next;
  logic [14:0] command_state_i;
  logic        command_pend_i;
  logic [14:0] command_state_q;
  logic        command_pend_q;
  logic [2:0]  command_slot;
  logic [1:0]  command_coh;
  logic [2:0]  command_stage;
  logic        command_last;
  logic [31:0] command_threshold;

  assign command_full_next = take || (command_full && !pass_start);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_full <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      command_full <= command_full_next;
      cmd_ready <= !command_full_next;
    end
  end

  // A command can arrive only while the register is empty or being freed
  // by a pass start, so the gate is closed while a command waits
  srch_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (!command_full || pass_start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (cmd_valid) begin
      command_state_i <= cmd_state_i;
      command_pend_i <= cmd_pend_i;
      command_state_q <= cmd_state_q;
      command_pend_q <= cmd_pend_q;
      command_slot <= cmd_slot;
      command_coh <= cmd_coh;
      command_stage <= cmd_stage;
      command_last <= cmd_last;
      command_threshold <= cmd_threshold;
    end
  end

  // Pass s starts on stream pair 256 s + LANES / 4 - 1, unless the pass
  // ending there was the chunk's last
  logic [10:0] pair_count;
  logic        pass_clk;
  logic        pass_active;
  logic [7:0]  pass_cycle;
  logic [2:0]  pass_slot;
  logic [1:0]  pass_coh;
  logic [2:0]  pass_stage;
  logic        pass_last;
  logic [31:0] pass_threshold;

  assign pass_start = stream_valid
                      && pair_count[7:0] == 8'(FILL_PAIRS - 1)
                      && (pair_count[10:8] == 3'd0 || !pass_last);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_count <= '0;
      pass_active <= 1'b0;
      pass_cycle <= '0;
    end else begin
      pair_count <= stream_valid ? pair_count + 11'd1 : 11'd0;
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_cycle <= '0;
      end else if (pass_active) begin
        pass_active <= pass_cycle != 8'd255;
        pass_cycle <= pass_cycle + 8'd1;
      end
    end
  end

  // Pass settings, taken from the command at the start
  srch_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_start || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_slot <= '0;
      pass_coh <= '0;
      pass_stage <= '0;
      pass_last <= 1'b0;
    end else begin
      pass_slot <= command_slot;
      pass_coh <= command_coh;
      pass_stage <= command_stage;
      pass_last <= command_last;
    end
  end

  // A group runs in a pass if one of its hypotheses is alive at the start.
  // Stage s - 1 is thresholded while pass s runs, so before stage 2 the
  // slot's flags still belong to its previous chunk and every group runs.
  logic [GROUPS-1:0] group_alive;
  logic [GROUPS-1:0] group_mask;

  always_ff @(posedge pass_clk) begin
    pass_threshold <= command_threshold;
    group_mask <= command_stage < 3'd2 ? '1 : group_alive;
  end

  // Dump timing of the pass cycle that the lanes see next
  logic [7:0] interval_mask;
  logic       interval_start;
  logic       interval_end;
  logic       dump_load;
  logic       dump_first;
  logic       dump_bank;
  logic       dump_apply;

  always_comb begin
    case (pass_coh)
      2'd0: interval_mask = 8'd63;
      2'd1: interval_mask = 8'd127;
      default: interval_mask = 8'd255;
    endcase
    case (pass_coh)
      2'd0: dump_bank = pass_cycle[6];
      2'd1: dump_bank = pass_cycle[7];
      default: dump_bank = pass_stage[0];
    endcase
  end

  assign interval_start = (pass_cycle & interval_mask) == 8'd0;
  assign interval_end = (pass_cycle & interval_mask) == interval_mask;
  assign dump_load = pass_active && interval_end;
  assign dump_first = pass_stage == 3'd0 && (pass_cycle & ~interval_mask) == 8'd0;
  assign dump_apply = pass_cycle == 8'd255;

  logic [1:0] chip_i;
  logic [1:0] chip_q;

  pn_gen u_pn_gen (
    .clk          (clk),
    .load         (pass_start),
    .load_state_i (command_state_i),
    .load_pend_i  (command_pend_i),
    .load_state_q (command_state_q),
    .load_pend_q  (command_pend_q),
    .chip_i       (chip_i),
    .chip_q       (chip_q)
  );

  // One copy of the chips, strobes and enables for each group of eight
  // lanes. The copies are equal by design, so synthesis has to keep them
  // apart (DR-11).
  logic [GROUPS-1:0]      group_run;
  logic [GROUPS-1:0]      group_capture;
  logic [GROUPS-1:0]      group_restart;
  logic [GROUPS-1:0][1:0] group_swap;
  logic [GROUPS-1:0][1:0] group_negate_i;
  logic [GROUPS-1:0][1:0] group_negate_q;
  logic [GROUPS-1:0][1:0] group_bias;
  logic [1:0]             restart_bias;
  logic [GROUPS-1:0]      lane_clk;
  logic [GROUPS-1:0]      shadow_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_run <= '0;
      group_capture <= '0;
    end else begin
      group_run <= {GROUPS{pass_active}} & group_mask;
      group_capture <= {GROUPS{dump_load}};
    end
  end

  always_ff @(posedge clk) begin
    group_restart <= {GROUPS{pass_active && interval_start}};
    group_swap <= {GROUPS{chip_i ^ chip_q}};
    group_negate_i <= {GROUPS{chip_i}};
    group_negate_q <= {GROUPS{~chip_q}};
  end

  // The bias is read only on a restart, and no restart falls in the cycle
  // after a pass start, so the copies load with the pass settings
  assign restart_bias = {!command_coh[1], command_coh == 2'd0};

  always_ff @(posedge pass_clk) begin
    group_bias <= {GROUPS{restart_bias}};
  end

  // Shadows take their own gate, so a group switched off still dumps
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_run[group]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[group])
    );

    srch_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (group_capture[group]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[group])
    );
  end

  logic [LANES+1:0][1:0][1:0][4:0] tap;
  logic [LANES-1:0][3:0][11:0]     shadow;

  delay_line u_delay_line (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (stream_valid),
    .stream_word (stream_word),
    .tap         (tap)
  );

  // Lane l takes half-chip samples 4m + l and 4m + l + 2 in pass cycle m
  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk          (lane_clk[index/8]),
      .shadow_clk   (shadow_clk[index/8]),
      .even_sample  (tap[index]),
      .odd_sample   (tap[index+2]),
      .swap         (group_swap[index/8]),
      .negate_i     (group_negate_i[index/8]),
      .negate_q     (group_negate_q[index/8]),
      .restart      (group_restart[index/8]),
      .restart_bias (group_bias[index/8]),
      .shadow       (shadow[index])
    );
  end

  energy u_energy (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .shadow         (shadow),
    .dump_load      (dump_load),
    .dump_slot      (pass_slot),
    .dump_first     (dump_first),
    .dump_bank      (dump_bank),
    .dump_apply     (dump_apply),
    .dump_stage0    (pass_stage == 3'd0),
    .dump_last      (pass_last),
    .dump_threshold (pass_threshold),
    .query_slot     (command_slot),
    .group_alive    (group_alive),
    .permit         (permit),
    .pk_valid       (pk_valid),
    .pk_end         (pk_end),
    .pk_slot        (pk_slot),
    .pk_index       (pk_index),
    .pk_energy      (pk_energy)
  );

  // A command is waiting, for the right stage, whenever a pass must start
  command_at_pass_start : assert property (@(posedge clk) disable iff (!reset_n)
    pass_start |-> command_full && command_stage == pair_count[10:8]);

  // smp_valid stays high until the last pair of the chunk's last pass
  stream_unbroken : assert property (@(posedge clk) disable iff (!reset_n)
    !stream_valid && pair_count != 11'd0 |-> pass_last && pair_count == {pass_stage + 3'd1, 8'(FILL_PAIRS)});

  command_into_empty : assert property (@(posedge clk) disable iff (!reset_n)
    take |-> !command_full);

endmodule
