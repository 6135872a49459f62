// AXI4-Lite slave on axi_clk. Accepted accesses are passed one at a time to
// regfile over a four-phase req/ack link of plain synchronous paths, since
// axi_clk is core_clk divided by two with aligned edges. Every flop that feeds
// the link is cleared by the fully synchronous reset, so an asynchronous
// assertion never reaches the core side half done. An access still waiting
// when the core side reports reset is answered SLVERR and is never issued.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  // AXI4-Lite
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

  // Link to regfile
  output logic        link_req,
  output logic        link_write,
  output logic [9:0]  link_addr,
  output logic [31:0] link_wdata,
  output logic [3:0]  link_wstrb,
  input  logic        link_ack,
  input  logic [31:0] link_rdata,
  input  logic        link_up
);

  logic        core_up;
  logic        aw_full;
  logic [9:0]  aw_addr;
  logic        wr_cut;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  ar_addr;
  logic        b_pending;
  logic        b_slverr;
  logic        r_pending;
  logic        r_slverr;
  logic [31:0] r_data;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic link_idle;
  logic issue_read;
  logic issue_write;
  logic link_done;
  logic link_fail;
  logic read_done;
  logic write_done;
  logic read_cut_now;
  logic write_cut_now;
  logic b_set;
  logic r_set;
  logic b_pending_d;
  logic r_pending_d;

  // Channel acceptance
  assign s_axi_awready = !aw_full && !b_pending && core_up;
  assign s_axi_wready  = !w_full && !b_pending;
  assign s_axi_arready = !ar_full && !r_pending && core_up;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // Link issue, read before write
  assign link_idle   = !link_req && !link_ack;
  assign issue_read  = link_idle && core_up && ar_full;
  assign issue_write = link_idle && core_up && aw_full && w_full && !wr_cut && !ar_full;

  // An acknowledge means the core side acted, whatever its reset does next
  assign link_done = link_req && link_ack;
  assign link_fail = link_req && !link_ack && !core_up;

  assign read_done  = (link_done || link_fail) && !link_write;
  assign write_done = (link_done || link_fail) && link_write;

  // Accepted accesses that are cut before they reach the link
  assign read_cut_now  = ar_full && !core_up && !(link_req && !link_write);
  assign write_cut_now = aw_full && w_full && (wr_cut || !core_up) && !(link_req && link_write);

  assign b_set = write_done || write_cut_now;
  assign r_set = read_done || read_cut_now;

  assign b_pending_d = b_set || (b_pending && !s_axi_bready);
  assign r_pending_d = r_set || (r_pending && !s_axi_rready);

  // Core reset state, one axi_clk flop behind the core side's own flop
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= link_up;
    end
  end

  // Write address
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      aw_full <= 1'b0;
      aw_addr <= '0;
      wr_cut  <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
        aw_addr <= s_axi_awaddr[11:2];
      end else if (b_set) begin
        aw_full <= 1'b0;
      end
      if (b_set) begin
        wr_cut <= 1'b0;
      end else if (aw_full && !core_up) begin
        wr_cut <= 1'b1;
      end
    end
  end

  // Write data, held in the link's own data and strobe flops
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      w_full     <= 1'b0;
      link_wdata <= '0;
      link_wstrb <= '0;
    end else begin
      if (w_take) begin
        w_full     <= 1'b1;
        link_wdata <= s_axi_wdata;
        link_wstrb <= s_axi_wstrb;
      end else if (b_set) begin
        w_full <= 1'b0;
      end
    end
  end

  // Read address
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ar_full <= 1'b0;
      ar_addr <= '0;
    end else begin
      if (ar_take) begin
        ar_full <= 1'b1;
        ar_addr <= s_axi_araddr[11:2];
      end else if (r_set) begin
        ar_full <= 1'b0;
      end
    end
  end

  // Link request
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      link_req   <= 1'b0;
      link_write <= 1'b0;
      link_addr  <= '0;
    end else begin
      if (issue_read) begin
        link_req   <= 1'b1;
        link_write <= 1'b0;
        link_addr  <= ar_addr;
      end else if (issue_write) begin
        link_req   <= 1'b1;
        link_write <= 1'b1;
        link_addr  <= aw_addr;
      end else if (link_done || link_fail) begin
        link_req <= 1'b0;
      end
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      b_pending <= 1'b0;
      b_slverr  <= 1'b0;
      r_pending <= 1'b0;
      r_slverr  <= 1'b0;
      r_data    <= '0;
    end else begin
      b_pending <= b_pending_d;
      r_pending <= r_pending_d;
      if (b_set) begin
        b_slverr <= !link_done;
      end
      if (r_set) begin
        r_slverr <= !link_done;
        r_data   <= link_done ? link_rdata : 32'd0;
      end
    end
  end

  // The valid outputs drop as soon as the AXI reset asserts, as AXI asks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= b_pending_d && sync_rst_n;
      s_axi_rvalid <= r_pending_d && sync_rst_n;
    end
  end

  assign s_axi_bresp = {b_slverr, 1'b0};
  assign s_axi_rresp = {r_slverr, 1'b0};
  assign s_axi_rdata = r_data;

`ifndef SYNTHESIS
  // Responses only for accepted accesses
  logic [1:0] writes_open;
  logic [1:0] reads_open;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      writes_open <= '0;
      reads_open  <= '0;
    end else begin
      writes_open <= writes_open + 2'(aw_take) - 2'(s_axi_bvalid && s_axi_bready);
      reads_open  <= reads_open + 2'(ar_take) - 2'(s_axi_rvalid && s_axi_rready);
    end
  end

  write_response_accepted : assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n)
    s_axi_bvalid |-> writes_open == 2'd1);
  read_response_accepted : assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n)
    s_axi_rvalid |-> reads_open == 2'd1);
`endif

endmodule
