// Registers and the set-table port on core_clk, and the core side of the AXI
// link. A request from axi_slave is acted on, and acknowledged, only at a core
// edge that falls in the middle of an axi_clk cycle, so the acknowledge is
// always seen by axi_slave before a core reset can clear it. The link, its
// read data and the set-table port are cleared by the fully synchronous reset,
// so the table is never written by a half-asserted reset.
module regfile
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  // Link from axi_slave
  input  logic        link_req,
  input  logic        link_write,
  input  logic [9:0]  link_addr,
  input  logic [31:0] link_wdata,
  input  logic [3:0]  link_wstrb,
  output logic        link_ack,
  output logic [31:0] link_rdata,
  output logic        link_up,

  // Control
  output logic        ctrl_run,
  output logic        ctrl_once,
  output logic [8:0]  count,
  input  logic        run_clear,

  // Thresholds
  input  logic        thr_set,
  input  logic [2:0]  thr_stage,
  output logic [31:0] thr_value,

  // Scheduler reads of the set table
  input  logic        tbl_req,
  input  logic [7:0]  tbl_addr,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,

  // Set-table SRAM port
  output logic        tbl_enable,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr_q,
  output logic [31:0] tbl_wdata,
  output logic [31:0] tbl_wmask,
  input  logic [31:0] tbl_rdata_raw,

  // Status
  input  logic        phase_valid,
  input  logic [12:0] fill,
  input  logic        busy,
  input  logic        results_pending,
  input  logic [15:0] windows_closed,
  input  logic [ENGINES-1:0] pass_active,
  input  logic [ENGINES-1:0] pass_end
);

  localparam int STAGES = MAX_STAGES;

  // Word addresses
  localparam logic [9:0] ADDR_CTRL        = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_COUNT       = 10'h002;
  localparam logic [9:0] ADDR_FILL        = 10'h003;
  localparam logic [9:0] ADDR_WINDOWS     = 10'h004;
  localparam logic [9:0] ADDR_CONFIG      = 10'h005;
  localparam logic [9:0] ADDR_PASSES      = 10'h006;
  localparam logic [9:0] ADDR_PASS_CYCLES = 10'h007;
  localparam logic [9:0] ADDR_THR_A       = 10'h010;
  localparam logic [9:0] ADDR_THR_N       = 10'h018;

  localparam logic [31:0] CONFIG_VALUE = {13'd0, 3'(PEAKS), 4'(ENGINES), 4'(SLOTS), 8'(LANES)};

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_TABLE,
    LINK_DONE
  } link_state_t;

  link_state_t state;
  logic        armed;
  logic        mid_cycle;
  logic        table_issued;
  logic        table_data;
  logic [2:0]  axi_read_pipe;
  logic [1:0]  sched_read_pipe;

  logic [31:0] threshold_a [STAGES];
  logic [31:0] threshold_n [STAGES];
  logic [7:0][31:0] stage_threshold_a;
  logic [7:0][31:0] stage_threshold_n;
  logic [31:0] passes;
  logic [31:0] pass_cycles;
  logic [7:0]  passes_byte;
  logic [23:0] passes_high;
  logic [7:0]  pass_cycles_byte;
  logic [23:0] pass_cycles_high;
  logic [2:0]  active_count;
  logic [2:0]  end_count;
  logic [23:0] passes_upper;
  logic [23:0] pass_cycles_upper;
  logic [8:0]  passes_low;
  logic [8:0]  pass_cycles_low;

  logic        start;
  logic        table_access;
  logic        reg_write;
  logic        reg_read;
  logic        table_go;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic [1:0]  ctrl_merged;
  logic [8:0]  count_merged;

  // Link decode
  assign start        = state == LINK_IDLE && armed && link_req;
  assign table_access = link_addr[9:8] == 2'b01;
  assign reg_write    = start && !table_access && link_write;
  assign reg_read     = start && !table_access && !link_write;

  // The scheduler has the table port first, the link takes a free cycle
  assign table_go = !tbl_req && !table_issued && (start ? table_access : state == LINK_TABLE && link_req)
                    && (!link_write || start || mid_cycle);

  assign byte_mask = {{8{link_wstrb[3]}}, {8{link_wstrb[2]}}, {8{link_wstrb[1]}}, {8{link_wstrb[0]}}};

  // Link sequencing, acting only where axi_clk is between its edges
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      state        <= LINK_IDLE;
      armed        <= 1'b0;
      mid_cycle    <= 1'b0;
      table_issued <= 1'b0;
      table_data   <= 1'b0;
      link_ack     <= 1'b0;
      link_up      <= 1'b0;
    end else begin
      link_up   <= 1'b1;
      mid_cycle <= !mid_cycle;
      if (!link_req) begin
        armed <= 1'b1;
      end
      if (axi_read_pipe[2] && state == LINK_TABLE) begin
        table_data <= 1'b1;
      end
      case (state)
        LINK_IDLE: begin
          // A new request is seen first in the cycle after its axi_clk edge
          mid_cycle <= 1'b0;
          if (start) begin
            if (!table_access || (link_write && table_go)) begin
              link_ack <= 1'b1;
              state    <= LINK_DONE;
            end else begin
              table_issued <= table_go;
              state        <= LINK_TABLE;
            end
          end
        end
        LINK_TABLE: begin
          // An AXI reset withdrew the request, which has not acted yet
          if (!link_req) begin
            state <= LINK_DONE;
          end else begin
            if (table_go) begin
              table_issued <= 1'b1;
            end
            if (link_write ? table_go : (mid_cycle && (table_data || axi_read_pipe[2]))) begin
              link_ack <= 1'b1;
              state    <= LINK_DONE;
            end
          end
        end
        default: begin
          table_issued <= 1'b0;
          table_data   <= 1'b0;
          if (!link_req) begin
            link_ack <= 1'b0;
            state    <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // Link read data, loaded by a register read or a table read and by the clear
  logic link_data_clk;

  srch_clock_gate u_link_data_gate (
    .clk       (clk),
    .enable    (!sync_rst_n || reg_read || (axi_read_pipe[2] && state == LINK_TABLE)),
    .scan_en   (scan_en),
    .gated_clk (link_data_clk)
  );

  always_ff @(posedge link_data_clk) begin
    if (!sync_rst_n) begin
      link_rdata <= '0;
    end else if (reg_read) begin
      link_rdata <= read_value;
    end else begin
      link_rdata <= tbl_rdata;
    end
  end

  // Set-table port
  logic [3:0] tbl_wstrb;
  logic       tbl_request_clk;
  logic       tbl_read_clk;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      tbl_enable      <= 1'b0;
      tbl_write       <= 1'b0;
      axi_read_pipe   <= '0;
      sched_read_pipe <= '0;
      tbl_rvalid      <= 1'b0;
    end else begin
      tbl_enable <= tbl_req || table_go;
      tbl_write  <= !tbl_req && table_go && link_write;
      axi_read_pipe   <= {axi_read_pipe[1:0], !tbl_req && table_go && !link_write};
      sched_read_pipe <= {sched_read_pipe[0], tbl_req};
      tbl_rvalid      <= sched_read_pipe[1];
    end
  end

  // Address and write word, only with an access
  srch_clock_gate u_tbl_request_gate (
    .clk       (clk),
    .enable    (!sync_rst_n || tbl_req || table_go),
    .scan_en   (scan_en),
    .gated_clk (tbl_request_clk)
  );

  always_ff @(posedge tbl_request_clk) begin
    if (!sync_rst_n) begin
      tbl_addr_q <= '0;
      tbl_wdata  <= '0;
      tbl_wstrb  <= '0;
    end else if (tbl_req) begin
      tbl_addr_q <= tbl_addr;
    end else begin
      tbl_addr_q <= link_addr[7:0];
      tbl_wdata  <= link_wdata;
      tbl_wstrb  <= link_wstrb;
    end
  end

  assign tbl_wmask = {{8{tbl_wstrb[3]}}, {8{tbl_wstrb[2]}}, {8{tbl_wstrb[1]}}, {8{tbl_wstrb[0]}}};

  // The macro holds its output until the next read, so the read data is
  // taken only in the cycle that a read's word appears
  srch_clock_gate u_tbl_read_gate (
    .clk       (clk),
    .enable    (!sync_rst_n || sched_read_pipe[1] || axi_read_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (tbl_read_clk)
  );

  always_ff @(posedge tbl_read_clk) begin
    if (!sync_rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= tbl_rdata_raw;
    end
  end

  // Register writes
  assign ctrl_merged  = ({ctrl_once, ctrl_run} & ~byte_mask[1:0]) | (link_wdata[1:0] & byte_mask[1:0]);
  assign count_merged = (count & ~byte_mask[8:0]) | (link_wdata[8:0] & byte_mask[8:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run  <= 1'b0;
      ctrl_once <= 1'b0;
      count     <= '0;
    end else begin
      if (reg_write && link_addr == ADDR_CTRL) begin
        ctrl_run  <= ctrl_merged[0];
        ctrl_once <= ctrl_merged[1];
      end else if (run_clear) begin
        ctrl_run <= 1'b0;
      end
      if (reg_write && link_addr == ADDR_COUNT) begin
        count <= (count_merged > 9'd256) ? 9'd256 : count_merged;
      end
    end
  end

  // One gate per threshold register, opened by its write
  for (genvar s = 0; s < STAGES; s++) begin : g_threshold
    logic threshold_a_clk;
    logic threshold_n_clk;

    srch_clock_gate u_gate_a (
      .clk       (clk),
      .enable    ((reg_write && link_addr == ADDR_THR_A + 10'(s)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (threshold_a_clk)
    );

    srch_clock_gate u_gate_n (
      .clk       (clk),
      .enable    ((reg_write && link_addr == ADDR_THR_N + 10'(s)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (threshold_n_clk)
    );

    always_ff @(posedge threshold_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold_a[s] <= '0;
      end else begin
        threshold_a[s] <= (threshold_a[s] & ~byte_mask) | (link_wdata & byte_mask);
      end
    end

    always_ff @(posedge threshold_n_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold_n[s] <= '0;
      end else begin
        threshold_n[s] <= (threshold_n[s] & ~byte_mask) | (link_wdata & byte_mask);
      end
    end
  end

  // Stage 7 does not exist and reads 0
  always_comb begin
    stage_threshold_a = '0;
    stage_threshold_n = '0;
    for (int s = 0; s < STAGES; s++) begin
      stage_threshold_a[s] = threshold_a[s];
      stage_threshold_n[s] = threshold_n[s];
    end
  end

  assign thr_value = thr_set ? stage_threshold_n[thr_stage] : stage_threshold_a[thr_stage];

  // Pass counters
  // The upper 24 bits take their increment from a flop computed a cycle
  // ahead. The low byte gains at most 4 a cycle, so it carries out at most
  // once in 64 cycles and the precomputed value is always current.
  assign passes_low      = {1'b0, passes[7:0]} + 9'(end_count);
  assign pass_cycles_low = {1'b0, pass_cycles[7:0]} + 9'(active_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count     <= '0;
      end_count        <= '0;
      pass_cycles_byte <= '0;
    end else begin
      active_count     <= 3'($countones(pass_active));
      end_count        <= 3'($countones(pass_end));
      pass_cycles_byte <= pass_cycles_low[7:0];
    end
  end

  // The upper parts and their increments move only at a carry, and the
  // increment in the cycle after it. Their gates also open in reset: the
  // increment resets to 1, and a simulator that starts at 0 sees no reset
  // edge, so it applies the reset only on a clock edge.
  logic passes_clk;
  logic passes_upper_clk;
  logic passes_carried;
  logic pass_cycles_upper_clk;
  logic pass_cycles_carried;

  srch_clock_gate u_passes_gate (
    .clk       (clk),
    .enable    (end_count != '0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (passes_clk)
  );

  srch_clock_gate u_passes_upper_gate (
    .clk       (clk),
    .enable    (!rst_n || passes_low[8] || passes_carried),
    .scan_en   (scan_en),
    .gated_clk (passes_upper_clk)
  );

  srch_clock_gate u_pass_cycles_upper_gate (
    .clk       (clk),
    .enable    (!rst_n || pass_cycles_low[8] || pass_cycles_carried),
    .scan_en   (scan_en),
    .gated_clk (pass_cycles_upper_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_carried      <= 1'b0;
      pass_cycles_carried <= 1'b0;
    end else begin
      passes_carried      <= passes_low[8];
      pass_cycles_carried <= pass_cycles_low[8];
    end
  end

  always_ff @(posedge passes_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_byte <= '0;
    end else begin
      passes_byte <= passes_low[7:0];
    end
  end

  always_ff @(posedge passes_upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_upper <= 24'd1;
      passes_high  <= '0;
    end else begin
      passes_upper <= passes_high + 1'b1;
      if (passes_low[8]) begin
        passes_high <= passes_upper;
      end
    end
  end

  always_ff @(posedge pass_cycles_upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles_upper <= 24'd1;
      pass_cycles_high  <= '0;
    end else begin
      pass_cycles_upper <= pass_cycles_high + 1'b1;
      if (pass_cycles_low[8]) begin
        pass_cycles_high <= pass_cycles_upper;
      end
    end
  end

  assign passes      = {passes_high, passes_byte};
  assign pass_cycles = {pass_cycles_high, pass_cycles_byte};

  // Register reads
  always_comb begin
    read_value = '0;
    case (link_addr)
      ADDR_CTRL:        read_value = {30'd0, ctrl_once, ctrl_run};
      ADDR_STATUS:      read_value = {28'd0, results_pending, ctrl_run || busy, fill[12], phase_valid};
      ADDR_COUNT:       read_value = {23'd0, count};
      ADDR_FILL:        read_value = {19'd0, fill};
      ADDR_WINDOWS:     read_value = {16'd0, windows_closed};
      ADDR_CONFIG:      read_value = CONFIG_VALUE;
      ADDR_PASSES:      read_value = passes;
      ADDR_PASS_CYCLES: read_value = pass_cycles;
      default: begin
        for (int s = 0; s < STAGES; s++) begin
          if (link_addr == ADDR_THR_A + 10'(s)) begin
            read_value = threshold_a[s];
          end
          if (link_addr == ADDR_THR_N + 10'(s)) begin
            read_value = threshold_n[s];
          end
        end
      end
    endcase
  end

endmodule
