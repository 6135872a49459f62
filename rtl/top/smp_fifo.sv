// Sample FIFO from smp_clk to core_clk.
// Eight 33-bit entries in flip-flops with Gray-coded pointers. Each side is
// held in reset while either domain's reset is active: the two resets are
// combined and released through a synchronizer in each domain, so neither
// pointer can move while the other side is being cleared.
module smp_fifo (
  input  logic        test_mode,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  output logic        link_up
);

  localparam int DEPTH = 8;

  // Combined resets
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  srch_reset_sync u_wr_reset_sync (
    .clk        (wr_clk),
    .rst_n      (wr_rst_n & rd_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (wr_side_rst_n)
  );

  srch_reset_sync u_rd_reset_sync (
    .clk        (rd_clk),
    .rst_n      (rd_rst_n & wr_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rd_side_rst_n)
  );

  // Storage
  logic [DEPTH-1:0][32:0] entries;

  // Pointers
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_synced;
  logic [3:0] rd_bin_next;
  logic       empty;

  // Write side
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_synced;
  logic [3:0] wr_bin_next;
  logic       full;

  assign full = (wr_gray == {~rd_gray_synced[3:2], rd_gray_synced[1:0]});
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !full) begin
      entries[wr_bin[2:0]] <= wr_data;
    end
  end

  srch_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // Read side
  assign empty = (rd_gray == wr_gray_synced);
  assign rd_bin_next = rd_bin + 4'd1;

  srch_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
      link_up  <= 1'b0;
    end else begin
      link_up  <= 1'b1;
      rd_valid <= !empty;
      if (!empty) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // The entry was written at least two read clocks before its pointer arrived
  always_ff @(posedge rd_clk) begin
    if (!empty) begin
      rd_data <= entries[rd_bin[2:0]];
    end
  end

`ifndef SYNTHESIS
  // The core side drains a word in a cycle, so the FIFO never fills
  never_full : assert property (@(posedge wr_clk) disable iff (!wr_side_rst_n) wr_valid |-> !full);
`endif

endmodule
