// 512x32 two-port SRAM, port A writes and port B reads
module srch_sram_2p (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The writer and a stream never meet on one word (DR-10)
  no_port_collision : assert property (@(posedge clk) (write && read) |-> (write_addr != read_addr));

endmodule
