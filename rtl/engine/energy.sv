// Energy stage: dump energies, partial energies, thresholds and the drain
//
// After each dump the shadows are read one lane a cycle. The four values are
// squared and summed over two stages, the partial energy from bank d mod 2
// is added, and the sum goes to the other bank at slot * LANES + lane. At a
// stage's last dump a hypothesis below the threshold is marked dropped. When
// a chunk's last stage is done its slot is queued, and the drain sends the
// survivors on cycles that no dump needs the banks for, then a closing
// transfer.
module energy
  import srch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0][3:0][11:0] shadow,
  input  logic                        dump_load,
  input  logic [2:0]                  dump_slot,
  input  logic                        dump_first,
  input  logic                        dump_bank,
  input  logic                        dump_apply,
  input  logic                        dump_stage0,
  input  logic                        dump_last,
  input  logic [31:0]                 dump_threshold,
  input  logic [2:0]                  query_slot,
  output logic [GROUPS-1:0]           group_alive,
  input  logic                        permit,
  output logic                        pk_valid,
  output logic                        pk_end,
  output logic [2:0]                  pk_slot,
  output logic [5:0]                  pk_index,
  output logic [31:0]                 pk_energy
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_SCAN,
    DRAIN_CLOSE
  } drain_state_t;

  function automatic logic [7:0] slot_base(logic [2:0] slot);
    return 8'(slot * LANES);
  endfunction

  // Dump context, held from one dump to the next
  logic        context_clk;
  logic [2:0]  context_slot;
  logic        context_first;
  logic        context_bank;
  logic        context_apply;
  logic        context_stage0;
  logic        context_last;
  logic [31:0] context_threshold;

  srch_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (dump_load),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_slot <= dump_slot;
    context_first <= dump_first;
    context_bank <= dump_bank;
    context_apply <= dump_apply;
    context_stage0 <= dump_stage0;
    context_last <= dump_last;
    context_threshold <= dump_threshold;
  end

  // Shadow readout, starting the cycle after the shadows capture
  logic       capture_pending;
  logic       reading;
  logic [5:0] read_lane;
  logic [5:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      reading <= 1'b0;
      read_lane <= '0;
      stage_valid <= '0;
    end else begin
      capture_pending <= dump_load;
      if (capture_pending) begin
        reading <= 1'b1;
        read_lane <= '0;
      end else if (reading) begin
        if (read_lane == 6'(LANES - 1)) begin
          reading <= 1'b0;
        end else begin
          read_lane <= read_lane + 6'd1;
        end
      end
      stage_valid <= {stage_valid[4:1], reading};
    end
  end

  // Each pipeline stage takes its own gate and moves only while a
  // hypothesis enters it, so the stages hold between dumps
  logic [4:1] stage_clk;

  srch_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reading),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 4; stage++) begin : g_stage
    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  logic [3:0][11:0]  value;
  logic [63:0][47:0] shadow_padded;
  logic [7:0]        read_address;
  logic [3:1][7:0]   address;

  // Padded with zero lanes to 64, so every value of read_lane is in range
  assign shadow_padded = 3072'(shadow);
  assign read_address  = slot_base(context_slot) + 8'(read_lane);

  always_ff @(posedge stage_clk[1]) begin
    value <= shadow_padded[read_lane];
    address[1] <= read_address;
  end

  always_ff @(posedge stage_clk[2]) begin
    address[2] <= address[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    address[3] <= address[2];
  end

  // Squares in two stages: x^2 = 4096 h^2 + 128 h l + l^2 with x = 64 h + l,
  // the twelve partial products of a hypothesis summed at once
  logic signed [5:0] value_high [4];
  logic        [5:0] value_low [4];
  logic [3:0][10:0]  part_high;
  logic [3:0][11:0]  part_cross;
  logic [3:0][11:0]  part_low;
  logic [3:0][24:0]  cross_wide;
  logic [24:0]       part_sum;
  logic [24:0]       square_sum;

  always_comb begin
    part_sum = '0;
    for (int index = 0; index < 4; index++) begin
      value_high[index] = value[index][11:6];
      value_low[index] = value[index][5:0];
      cross_wide[index] = 25'(signed'(part_cross[index]));
      part_sum = part_sum + 25'({part_high[index], 12'd0}) + {cross_wide[index][17:0], 7'd0} + 25'(part_low[index]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int index = 0; index < 4; index++) begin
      part_high[index] <= 11'(value_high[index] * value_high[index]);
      part_cross[index] <= 12'(value_high[index] * signed'({1'b0, value_low[index]}));
      part_low[index] <= 12'(value_low[index] * value_low[index]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    square_sum <= part_sum;
  end

  // Partial energy, read from the bank while the shadow was read
  logic [1:0][31:0] bank_rdata;
  logic [1:0][31:0] read_data;
  logic [1:0]       bank_read;
  logic [1:0]       read_clk;
  logic [31:0]      previous;
  logic [31:0]      energy_sum;
  logic             below;

  assign previous = context_first ? 32'd0 : read_data[context_bank];

  // A bank's read register loads only behind a read of that bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (bank_read[bank]),
      .scan_en   (scan_en),
      .gated_clk (read_clk[bank])
    );

    always_ff @(posedge read_clk[bank]) begin
      read_data[bank] <= bank_rdata[bank];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    energy_sum <= 32'(square_sum) + previous;
  end

  always_ff @(posedge clk) begin
    below <= energy_sum < context_threshold;
  end

  // Drop flags. A slot's flags turn by one place a hypothesis, so place 0
  // always holds the flag of the hypothesis at hand; a threshold dump and a
  // drain each turn them once around, back into lane order. Each slot has
  // its own clock gate, so a turn needs no multiplexer.
  logic [LANES-1:0] dropped [8];
  logic [SLOTS-1:0] flag_turn;
  logic [SLOTS-1:0] flag_in;
  logic [SLOTS-1:0] flag_clk;
  logic             threshold_turn;
  logic             threshold_flag;
  logic             drain_turn;
  logic             drain_head;
  logic [2:0]       drain_slot;

  assign threshold_turn = stage_valid[5] && context_apply;
  assign threshold_flag = (!context_stage0 && dropped[context_slot][0]) || below;
  assign drain_head = dropped[drain_slot][0];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      flag_turn[slot] = (threshold_turn && context_slot == 3'(slot)) || (drain_turn && drain_slot == 3'(slot));
      flag_in[slot] = threshold_turn && context_slot == 3'(slot) ? threshold_flag : dropped[slot][0];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (flag_turn[slot] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (flag_clk[slot])
    );

    logic [LANES-1:0] flags;

    always_ff @(posedge flag_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        flags <= {flag_in[slot], flags[LANES-1:1]};
      end
    end

    assign dropped[slot] = flags;
  end

  // Slot codes above SLOTS are never used, their flags read as clear
  for (genvar slot = SLOTS; slot < 8; slot++) begin : g_no_slot
    assign dropped[slot] = '0;
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_alive[group] = !(&dropped[query_slot][8*group +: 8]);
    end
  end

  // Slots waiting to drain, in the order their chunks ended
  logic [SLOTS-1:0][3:0] queue;
  logic [7:0][3:0]       queue_padded;
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;
  logic [3:0]            queue_count;
  logic                  push;
  logic                  pop;
  drain_state_t          drain_state;

  assign push = stage_valid[5] && !stage_valid[4] && context_apply && context_last;
  assign pop = drain_state == DRAIN_IDLE && queue_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail == 3'(SLOTS - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head == 3'(SLOTS - 1) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // Entries move only on a push
  logic queue_clk;

  srch_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_tail] <= {!context_bank, context_slot};
  end

  assign queue_padded = 32'(queue);

  // Drain: a dropped lane is passed in one cycle, a survivor waits for the
  // permission and for a cycle in which no dump reads or writes a bank
  logic       drain_bank;
  logic [5:0] drain_lane;
  logic [7:0] drain_address;
  logic       bank_busy;
  logic       drain_issue;
  logic       close_issue;

  assign bank_busy = reading || stage_valid[3];
  assign drain_issue = drain_state == DRAIN_SCAN && !drain_head && permit && !bank_busy;
  assign drain_turn = drain_state == DRAIN_SCAN && (drain_head || drain_issue);
  assign close_issue = drain_state == DRAIN_CLOSE && permit;
  assign drain_address = slot_base(drain_slot) + 8'(drain_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_slot <= '0;
      drain_bank <= 1'b0;
      drain_lane <= '0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (pop) begin
            drain_state <= DRAIN_SCAN;
            {drain_bank, drain_slot} <= queue_padded[queue_head];
            drain_lane <= '0;
          end
        end
        DRAIN_SCAN: begin
          if (drain_turn) begin
            drain_lane <= drain_lane + 6'd1;
            if (drain_lane == 6'(LANES - 1)) begin
              drain_state <= DRAIN_CLOSE;
            end
          end
        end
        DRAIN_CLOSE: begin
          if (close_issue) begin
            drain_state <= DRAIN_IDLE;
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // Bank ports: a dump's read is registered with its shadow read and its
  // write in stage 3; the drain takes what is left
  logic [1:0]      read_here;
  logic [1:0]      write_here;
  logic [1:0]      drain_here;
  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][7:0] bank_address;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_here[bank] = reading && !context_first && context_bank == 1'(bank);
      write_here[bank] = stage_valid[3] && context_bank != 1'(bank);
      drain_here[bank] = drain_issue && drain_bank == 1'(bank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
    end else begin
      bank_enable <= read_here | write_here | drain_here;
      bank_write <= write_here;
      bank_read <= bank_enable & ~bank_write;
    end
  end

  // Addresses move only on a cycle that takes a bank
  logic address_clk;

  srch_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (bank_busy || drain_issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_here[bank]) begin
        bank_address[bank] <= address[3];
      end else if (read_here[bank]) begin
        bank_address[bank] <= read_address;
      end else begin
        bank_address[bank] <= drain_address;
      end
    end
  end

  srch_sram_1p u_energy_bank0 (
    .clk   (clk),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (energy_sum),
    .wmask ('1),
    .rdata (bank_rdata[0])
  );

  srch_sram_1p u_energy_bank1 (
    .clk   (clk),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (energy_sum),
    .wmask ('1),
    .rdata (bank_rdata[1])
  );

  // Transfers take the bank read: issue, bank, read register, port
  logic [3:1]      transfer_valid;
  logic [3:1]      transfer_end;
  logic [3:1]      transfer_bank;
  logic [3:1][2:0] transfer_slot;
  logic [3:1][5:0] transfer_lane;
  logic            send_energy;
  logic            transfer_clk;

  // The transfer pipeline and the port registers share a gate that stays
  // open from an issue until the port has returned to zero. Closed, every
  // stage is empty and the port already reads zero, so holding is exact.
  srch_clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    ((drain_issue || close_issue || transfer_valid != '0 || pk_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_valid <= '0;
    end else begin
      transfer_valid <= {transfer_valid[2:1], drain_issue || close_issue};
    end
  end

  always_ff @(posedge transfer_clk) begin
    transfer_end <= {transfer_end[2:1], close_issue};
    transfer_bank <= {transfer_bank[2:1], drain_bank};
    transfer_slot <= {transfer_slot[2:1], drain_slot};
    transfer_lane <= {transfer_lane[2:1], drain_lane};
  end

  assign send_energy = transfer_valid[3] && !transfer_end[3];

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_end <= 1'b0;
      pk_slot <= '0;
      pk_index <= '0;
      pk_energy <= '0;
    end else begin
      pk_valid <= transfer_valid[3];
      pk_end <= transfer_valid[3] && transfer_end[3];
      pk_slot <= transfer_valid[3] ? transfer_slot[3] : 3'd0;
      pk_index <= send_energy ? transfer_lane[3] : 6'd0;
      pk_energy <= send_energy ? read_data[transfer_bank[3]] : 32'd0;
    end
  end

  // Each dump's last hypothesis leaves the shadows before the next dump (DR-2)
  shadows_read_in_time : assert property (@(posedge clk) disable iff (!rst_n)
    capture_pending |-> !reading || read_lane == 6'(LANES - 1));

  // The dump context changes only behind the previous dump's last hypothesis
  context_free_at_load : assert property (@(posedge clk) disable iff (!rst_n)
    dump_load |-> !reading && stage_valid[4:1] == '0);

  // No drain transfer while the permission is off
  transfer_permitted : assert property (@(posedge clk) disable iff (!rst_n)
    pk_valid |-> $past(permit, 4));

  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> queue_count < 4'(SLOTS) || pop);

`ifndef SYNTHESIS
  // The gated port registers still read 0 between transfers. Checked only
  // once a reset has been seen, since a random start leaves them undefined.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  idle_port_zero : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pk_valid |-> !pk_end && pk_slot == '0 && pk_index == '0 && pk_energy == '0);
`endif

  one_turn_a_slot : assert property (@(posedge clk) disable iff (!rst_n)
    !(threshold_turn && drain_turn && context_slot == drain_slot));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    one_access_a_bank : assert property (@(posedge clk) disable iff (!rst_n)
      2'(read_here[bank]) + 2'(write_here[bank]) + 2'(drain_here[bank]) <= 2'd1);
  end

endmodule
