// Pilot searcher top level: sample path, buffer banks, scheduler, crossbar,
// four engines and the control and result units
module srch_top
  import srch_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,

  // Samples
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_pn_roll,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Results
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ---------------------------------------------------------------------
  // Resets

  logic core_reset_n;
  logic axi_reset_n;
  logic smp_reset_n;
  logic core_clear_n;
  logic axi_clear_n;

  srch_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  srch_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_reset_n)
  );

  srch_reset_sync u_smp_reset_sync (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_reset_n)
  );

  // Fully synchronous copies: both edges pass two flip-flops, no asynchronous clear
  srch_sync u_core_clear_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_clear_n)
  );

  srch_sync u_axi_clear_sync (
    .clk   (axi_clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_clear_n)
  );

  // ---------------------------------------------------------------------
  // Sample path

  logic        word_valid;
  logic [31:0] word;
  logic        word_roll;
  logic        chip_valid;
  logic [32:0] chip_word;
  logic        link_up;

  smp_capture u_smp_capture (
    .clk         (smp_clk),
    .rst_n       (smp_reset_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_pn_roll (smp_pn_roll),
    .word_valid  (word_valid),
    .word        (word),
    .word_roll   (word_roll)
  );

  smp_fifo u_smp_fifo (
    .test_mode (test_mode),
    .wr_clk    (smp_clk),
    .wr_rst_n  (smp_reset_n),
    .wr_valid  (word_valid),
    .wr_data   ({word_roll, word}),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_reset_n),
    .rd_valid  (chip_valid),
    .rd_data   (chip_word),
    .link_up   (link_up)
  );

  logic [7:0]       bank_write;
  logic [3:0][8:0]  bank_write_addr;
  logic [3:0][31:0] bank_wdata;
  logic             phase_valid;
  logic [14:0]      chips_written;
  logic [12:0]      fill;

  smp_writer u_smp_writer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .word_valid      (chip_valid),
    .word            (chip_word[31:0]),
    .word_roll       (chip_word[32]),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_wdata      (bank_wdata),
    .phase_valid     (phase_valid),
    .chips_written   (chips_written),
    .fill            (fill)
  );

  // ---------------------------------------------------------------------
  // Sample banks

  logic [7:0]       bank_read;
  logic [7:0][8:0]  bank_read_addr;
  logic [7:0][31:0] bank_rdata;

  srch_sram_2p u_bank0 (
    .clk        (core_clk),
    .write      (bank_write[0]),
    .write_addr (bank_write_addr[0]),
    .wdata      (bank_wdata[0]),
    .read       (bank_read[0]),
    .read_addr  (bank_read_addr[0]),
    .rdata      (bank_rdata[0])
  );

  srch_sram_2p u_bank1 (
    .clk        (core_clk),
    .write      (bank_write[1]),
    .write_addr (bank_write_addr[0]),
    .wdata      (bank_wdata[0]),
    .read       (bank_read[1]),
    .read_addr  (bank_read_addr[1]),
    .rdata      (bank_rdata[1])
  );

  srch_sram_2p u_bank2 (
    .clk        (core_clk),
    .write      (bank_write[2]),
    .write_addr (bank_write_addr[1]),
    .wdata      (bank_wdata[1]),
    .read       (bank_read[2]),
    .read_addr  (bank_read_addr[2]),
    .rdata      (bank_rdata[2])
  );

  srch_sram_2p u_bank3 (
    .clk        (core_clk),
    .write      (bank_write[3]),
    .write_addr (bank_write_addr[1]),
    .wdata      (bank_wdata[1]),
    .read       (bank_read[3]),
    .read_addr  (bank_read_addr[3]),
    .rdata      (bank_rdata[3])
  );

  srch_sram_2p u_bank4 (
    .clk        (core_clk),
    .write      (bank_write[4]),
    .write_addr (bank_write_addr[2]),
    .wdata      (bank_wdata[2]),
    .read       (bank_read[4]),
    .read_addr  (bank_read_addr[4]),
    .rdata      (bank_rdata[4])
  );

  srch_sram_2p u_bank5 (
    .clk        (core_clk),
    .write      (bank_write[5]),
    .write_addr (bank_write_addr[2]),
    .wdata      (bank_wdata[2]),
    .read       (bank_read[5]),
    .read_addr  (bank_read_addr[5]),
    .rdata      (bank_rdata[5])
  );

  srch_sram_2p u_bank6 (
    .clk        (core_clk),
    .write      (bank_write[6]),
    .write_addr (bank_write_addr[3]),
    .wdata      (bank_wdata[3]),
    .read       (bank_read[6]),
    .read_addr  (bank_read_addr[6]),
    .rdata      (bank_rdata[6])
  );

  srch_sram_2p u_bank7 (
    .clk        (core_clk),
    .write      (bank_write[7]),
    .write_addr (bank_write_addr[3]),
    .wdata      (bank_wdata[3]),
    .read       (bank_read[7]),
    .read_addr  (bank_read_addr[7]),
    .rdata      (bank_rdata[7])
  );

  // ---------------------------------------------------------------------
  // Scheduler, mask unit and crossbar

  logic        ctrl_run;
  logic        ctrl_once;
  logic [8:0]  count;
  logic        run_clear;
  logic        thr_set;
  logic [2:0]  thr_stage;
  logic [31:0] thr_value;
  logic        busy;
  logic [ENGINES-1:0] pass_active;
  logic [ENGINES-1:0] pass_end;
  logic        tbl_req;
  logic [7:0]  tbl_addr;
  logic        tbl_rvalid;
  logic [31:0] tbl_rdata;

  logic [1:0]               rotation;
  logic [ENGINES-1:0]       stream_start;
  logic [ENGINES-1:0][10:0] stream_pair;
  logic [ENGINES-1:0][10:0] stream_length;

  logic [ENGINES-1:0] cmd_valid;
  logic [14:0]        cmd_state_i;
  logic               cmd_pend_i;
  logic [14:0]        cmd_state_q;
  logic               cmd_pend_q;
  logic [2:0]         cmd_slot;
  logic [1:0]         cmd_coh;
  logic [2:0]         cmd_stage;
  logic               cmd_last;
  logic [31:0]        cmd_threshold;
  logic [ENGINES-1:0] cmd_ready;

  logic        mask_req;
  logic [14:0] mask_phase;
  logic        mask_idle;
  logic        mask_done;
  logic [14:0] mask_state_i;
  logic        mask_pend_i;
  logic [14:0] mask_state_q;
  logic        mask_pend_q;

  logic        win_open;
  logic        win_tag;
  logic [7:0]  win_entry;
  logic [15:0] win_seq;
  logic [4:0]  win_chunks;
  logic        deal;
  logic [1:0]  deal_engine;
  logic [2:0]  deal_slot;
  logic        deal_tag;
  logic [4:0]  deal_chunk;
  logic        discard;
  logic        slot_free;
  logic [1:0]  free_engine;
  logic [2:0]  free_slot;
  logic        win_closed;
  logic        closed_tag;

  scheduler u_scheduler (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .ctrl_run      (ctrl_run),
    .ctrl_once     (ctrl_once),
    .count         (count),
    .run_clear     (run_clear),
    .thr_set       (thr_set),
    .thr_stage     (thr_stage),
    .thr_value     (thr_value),
    .busy          (busy),
    .pass_active   (pass_active),
    .pass_end      (pass_end),
    .tbl_req       (tbl_req),
    .tbl_addr      (tbl_addr),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata),
    .phase_valid   (phase_valid),
    .chips_written (chips_written),
    .fill          (fill),
    .rotation      (rotation),
    .stream_start  (stream_start),
    .stream_pair   (stream_pair),
    .stream_length (stream_length),
    .cmd_valid     (cmd_valid),
    .cmd_state_i   (cmd_state_i),
    .cmd_pend_i    (cmd_pend_i),
    .cmd_state_q   (cmd_state_q),
    .cmd_pend_q    (cmd_pend_q),
    .cmd_slot      (cmd_slot),
    .cmd_coh       (cmd_coh),
    .cmd_stage     (cmd_stage),
    .cmd_last      (cmd_last),
    .cmd_threshold (cmd_threshold),
    .cmd_ready     (cmd_ready),
    .mask_req      (mask_req),
    .mask_phase    (mask_phase),
    .mask_idle     (mask_idle),
    .mask_done     (mask_done),
    .mask_state_i  (mask_state_i),
    .mask_pend_i   (mask_pend_i),
    .mask_state_q  (mask_state_q),
    .mask_pend_q   (mask_pend_q),
    .win_open      (win_open),
    .win_tag       (win_tag),
    .win_entry     (win_entry),
    .win_seq       (win_seq),
    .win_chunks    (win_chunks),
    .deal          (deal),
    .deal_engine   (deal_engine),
    .deal_slot     (deal_slot),
    .deal_tag      (deal_tag),
    .deal_chunk    (deal_chunk),
    .discard       (discard),
    .slot_free     (slot_free),
    .free_engine   (free_engine),
    .free_slot     (free_slot),
    .win_closed    (win_closed),
    .closed_tag    (closed_tag)
  );

  mask_unit u_mask_unit (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .scan_en (scan_en),
    .req     (mask_req),
    .phase   (mask_phase),
    .idle    (mask_idle),
    .done    (mask_done),
    .state_i (mask_state_i),
    .pend_i  (mask_pend_i),
    .state_q (mask_state_q),
    .pend_q  (mask_pend_q)
  );

  logic [ENGINES-1:0]       eng_smp_valid;
  logic [ENGINES-1:0][63:0] eng_smp_data;
  logic [ENGINES-1:0]       eng_cmd_valid;
  logic [ENGINES-1:0][14:0] eng_cmd_state_i;
  logic [ENGINES-1:0]       eng_cmd_pend_i;
  logic [ENGINES-1:0][14:0] eng_cmd_state_q;
  logic [ENGINES-1:0]       eng_cmd_pend_q;
  logic [ENGINES-1:0][2:0]  eng_cmd_slot;
  logic [ENGINES-1:0][1:0]  eng_cmd_coh;
  logic [ENGINES-1:0][2:0]  eng_cmd_stage;
  logic [ENGINES-1:0]       eng_cmd_last;
  logic [ENGINES-1:0][31:0] eng_cmd_threshold;
  logic [ENGINES-1:0]       eng_cmd_ready;
  logic [ENGINES-1:0]       eng_pk_valid;
  logic [ENGINES-1:0]       eng_pk_end;
  logic [ENGINES-1:0][2:0]  eng_pk_slot;
  logic [ENGINES-1:0][5:0]  eng_pk_index;
  logic [ENGINES-1:0][31:0] eng_pk_energy;
  logic [ENGINES-1:0]       eng_pk_ready;

  logic [ENGINES-1:0]       pk_valid;
  logic [ENGINES-1:0]       pk_end;
  logic [ENGINES-1:0][2:0]  pk_slot;
  logic [ENGINES-1:0][5:0]  pk_index;
  logic [ENGINES-1:0][31:0] pk_energy;
  logic [ENGINES-1:0]       pk_ready;

  xbar u_xbar (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .rotation          (rotation),
    .stream_start      (stream_start),
    .stream_pair       (stream_pair),
    .stream_length     (stream_length),
    .bank_read         (bank_read),
    .bank_read_addr    (bank_read_addr),
    .bank_rdata        (bank_rdata),
    .eng_smp_valid     (eng_smp_valid),
    .eng_smp_data      (eng_smp_data),
    .cmd_valid         (cmd_valid),
    .cmd_state_i       (cmd_state_i),
    .cmd_pend_i        (cmd_pend_i),
    .cmd_state_q       (cmd_state_q),
    .cmd_pend_q        (cmd_pend_q),
    .cmd_slot          (cmd_slot),
    .cmd_coh           (cmd_coh),
    .cmd_stage         (cmd_stage),
    .cmd_last          (cmd_last),
    .cmd_threshold     (cmd_threshold),
    .cmd_ready         (cmd_ready),
    .eng_cmd_valid     (eng_cmd_valid),
    .eng_cmd_state_i   (eng_cmd_state_i),
    .eng_cmd_pend_i    (eng_cmd_pend_i),
    .eng_cmd_state_q   (eng_cmd_state_q),
    .eng_cmd_pend_q    (eng_cmd_pend_q),
    .eng_cmd_slot      (eng_cmd_slot),
    .eng_cmd_coh       (eng_cmd_coh),
    .eng_cmd_stage     (eng_cmd_stage),
    .eng_cmd_last      (eng_cmd_last),
    .eng_cmd_threshold (eng_cmd_threshold),
    .eng_cmd_ready     (eng_cmd_ready),
    .eng_pk_valid      (eng_pk_valid),
    .eng_pk_end        (eng_pk_end),
    .eng_pk_slot       (eng_pk_slot),
    .eng_pk_index      (eng_pk_index),
    .eng_pk_energy     (eng_pk_energy),
    .eng_pk_ready      (eng_pk_ready),
    .pk_valid          (pk_valid),
    .pk_end            (pk_end),
    .pk_slot           (pk_slot),
    .pk_index          (pk_index),
    .pk_energy         (pk_energy),
    .pk_ready          (pk_ready)
  );

  // ---------------------------------------------------------------------
  // Engines

  srch_engine u_engine0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .smp_valid     (eng_smp_valid[0]),
    .smp_data      (eng_smp_data[0]),
    .cmd_valid     (eng_cmd_valid[0]),
    .cmd_ready     (eng_cmd_ready[0]),
    .cmd_state_i   (eng_cmd_state_i[0]),
    .cmd_pend_i    (eng_cmd_pend_i[0]),
    .cmd_state_q   (eng_cmd_state_q[0]),
    .cmd_pend_q    (eng_cmd_pend_q[0]),
    .cmd_slot      (eng_cmd_slot[0]),
    .cmd_coh       (eng_cmd_coh[0]),
    .cmd_stage     (eng_cmd_stage[0]),
    .cmd_last      (eng_cmd_last[0]),
    .cmd_threshold (eng_cmd_threshold[0]),
    .pk_valid      (eng_pk_valid[0]),
    .pk_ready      (eng_pk_ready[0]),
    .pk_end        (eng_pk_end[0]),
    .pk_slot       (eng_pk_slot[0]),
    .pk_index      (eng_pk_index[0]),
    .pk_energy     (eng_pk_energy[0])
  );

  srch_engine u_engine1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .smp_valid     (eng_smp_valid[1]),
    .smp_data      (eng_smp_data[1]),
    .cmd_valid     (eng_cmd_valid[1]),
    .cmd_ready     (eng_cmd_ready[1]),
    .cmd_state_i   (eng_cmd_state_i[1]),
    .cmd_pend_i    (eng_cmd_pend_i[1]),
    .cmd_state_q   (eng_cmd_state_q[1]),
    .cmd_pend_q    (eng_cmd_pend_q[1]),
    .cmd_slot      (eng_cmd_slot[1]),
    .cmd_coh       (eng_cmd_coh[1]),
    .cmd_stage     (eng_cmd_stage[1]),
    .cmd_last      (eng_cmd_last[1]),
    .cmd_threshold (eng_cmd_threshold[1]),
    .pk_valid      (eng_pk_valid[1]),
    .pk_ready      (eng_pk_ready[1]),
    .pk_end        (eng_pk_end[1]),
    .pk_slot       (eng_pk_slot[1]),
    .pk_index      (eng_pk_index[1]),
    .pk_energy     (eng_pk_energy[1])
  );

  srch_engine u_engine2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .smp_valid     (eng_smp_valid[2]),
    .smp_data      (eng_smp_data[2]),
    .cmd_valid     (eng_cmd_valid[2]),
    .cmd_ready     (eng_cmd_ready[2]),
    .cmd_state_i   (eng_cmd_state_i[2]),
    .cmd_pend_i    (eng_cmd_pend_i[2]),
    .cmd_state_q   (eng_cmd_state_q[2]),
    .cmd_pend_q    (eng_cmd_pend_q[2]),
    .cmd_slot      (eng_cmd_slot[2]),
    .cmd_coh       (eng_cmd_coh[2]),
    .cmd_stage     (eng_cmd_stage[2]),
    .cmd_last      (eng_cmd_last[2]),
    .cmd_threshold (eng_cmd_threshold[2]),
    .pk_valid      (eng_pk_valid[2]),
    .pk_ready      (eng_pk_ready[2]),
    .pk_end        (eng_pk_end[2]),
    .pk_slot       (eng_pk_slot[2]),
    .pk_index      (eng_pk_index[2]),
    .pk_energy     (eng_pk_energy[2])
  );

  srch_engine u_engine3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .smp_valid     (eng_smp_valid[3]),
    .smp_data      (eng_smp_data[3]),
    .cmd_valid     (eng_cmd_valid[3]),
    .cmd_ready     (eng_cmd_ready[3]),
    .cmd_state_i   (eng_cmd_state_i[3]),
    .cmd_pend_i    (eng_cmd_pend_i[3]),
    .cmd_state_q   (eng_cmd_state_q[3]),
    .cmd_pend_q    (eng_cmd_pend_q[3]),
    .cmd_slot      (eng_cmd_slot[3]),
    .cmd_coh       (eng_cmd_coh[3]),
    .cmd_stage     (eng_cmd_stage[3]),
    .cmd_last      (eng_cmd_last[3]),
    .cmd_threshold (eng_cmd_threshold[3]),
    .pk_valid      (eng_pk_valid[3]),
    .pk_ready      (eng_pk_ready[3]),
    .pk_end        (eng_pk_end[3]),
    .pk_slot       (eng_pk_slot[3]),
    .pk_index      (eng_pk_index[3]),
    .pk_energy     (eng_pk_energy[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = '0;

  logic [3:0] unused_scan;
  assign unused_scan = scan_in[19:16];

  // ---------------------------------------------------------------------
  // Registers, set table and AXI

  logic        link_req;
  logic        link_write;
  logic [9:0]  link_addr;
  logic [31:0] link_wdata;
  logic [3:0]  link_wstrb;
  logic        link_ack;
  logic [31:0] link_rdata;
  logic        regs_up;

  logic        tbl_enable;
  logic        tbl_write;
  logic [7:0]  tbl_addr_q;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_wmask;
  logic [31:0] tbl_rdata_raw;

  logic        results_pending;
  logic [15:0] windows_closed;

  axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_reset_n),
    .sync_rst_n    (axi_clear_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .link_req      (link_req),
    .link_write    (link_write),
    .link_addr     (link_addr),
    .link_wdata    (link_wdata),
    .link_wstrb    (link_wstrb),
    .link_ack      (link_ack),
    .link_rdata    (link_rdata),
    .link_up       (regs_up)
  );

  regfile u_regfile (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .sync_rst_n      (core_clear_n),
    .scan_en         (scan_en),
    .link_req        (link_req),
    .link_write      (link_write),
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_wstrb      (link_wstrb),
    .link_ack        (link_ack),
    .link_rdata      (link_rdata),
    .link_up         (regs_up),
    .ctrl_run        (ctrl_run),
    .ctrl_once       (ctrl_once),
    .count           (count),
    .run_clear       (run_clear),
    .thr_set         (thr_set),
    .thr_stage       (thr_stage),
    .thr_value       (thr_value),
    .tbl_req         (tbl_req),
    .tbl_addr        (tbl_addr),
    .tbl_rvalid      (tbl_rvalid),
    .tbl_rdata       (tbl_rdata),
    .tbl_enable      (tbl_enable),
    .tbl_write       (tbl_write),
    .tbl_addr_q      (tbl_addr_q),
    .tbl_wdata       (tbl_wdata),
    .tbl_wmask       (tbl_wmask),
    .tbl_rdata_raw   (tbl_rdata_raw),
    .phase_valid     (phase_valid),
    .fill            (fill),
    .busy            (busy),
    .results_pending (results_pending),
    .windows_closed  (windows_closed),
    .pass_active     (pass_active),
    .pass_end        (pass_end)
  );

  srch_sram_1p u_set_table (
    .clk   (core_clk),
    .enable (tbl_enable),
    .write (tbl_write),
    .addr  (tbl_addr_q),
    .wdata (tbl_wdata),
    .wmask (tbl_wmask),
    .rdata (tbl_rdata_raw)
  );

  // ---------------------------------------------------------------------
  // Peaks and results

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_commit;
  logic        rec_abort;
  logic        rec_ready;
  logic [7:0]  rec_room;

  logic        list_enable;
  logic        list_write;
  logic [7:0]  list_addr;
  logic [31:0] list_wdata;
  logic [31:0] list_wmask;
  logic [31:0] list_rdata;

  peak_sort u_peak_sort (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .win_open       (win_open),
    .win_tag        (win_tag),
    .win_entry      (win_entry),
    .win_seq        (win_seq),
    .win_chunks     (win_chunks),
    .deal           (deal),
    .deal_engine    (deal_engine),
    .deal_slot      (deal_slot),
    .deal_tag       (deal_tag),
    .deal_chunk     (deal_chunk),
    .discard        (discard),
    .slot_free      (slot_free),
    .free_engine    (free_engine),
    .free_slot      (free_slot),
    .win_closed     (win_closed),
    .closed_tag     (closed_tag),
    .pk_valid       (pk_valid),
    .pk_end         (pk_end),
    .pk_slot        (pk_slot),
    .pk_index       (pk_index),
    .pk_energy      (pk_energy),
    .pk_ready       (pk_ready),
    .windows_closed (windows_closed),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_commit     (rec_commit),
    .rec_abort      (rec_abort),
    .rec_ready      (rec_ready),
    .rec_room       (rec_room)
  );

  res_stream u_res_stream (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .results_pending (results_pending),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_commit      (rec_commit),
    .rec_abort       (rec_abort),
    .rec_ready       (rec_ready),
    .rec_room        (rec_room),
    .list_enable     (list_enable),
    .list_write      (list_write),
    .list_addr       (list_addr),
    .list_wdata      (list_wdata),
    .list_wmask      (list_wmask),
    .list_rdata      (list_rdata)
  );

  srch_sram_1p u_result_list (
    .clk   (core_clk),
    .enable (list_enable),
    .write (list_write),
    .addr  (list_addr),
    .wdata (list_wdata),
    .wmask (list_wmask),
    .rdata (list_rdata)
  );

endmodule
