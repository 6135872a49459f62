// Chip writer on core_clk.
// Chip words from the sample FIFO are stored while the phase-valid bit is set:
// chip c goes to bank c mod 8 at address (c / 8) mod 512. A roll-flagged word
// sets the bit and starts the count at chip 0; a roll anywhere but at phase 0
// clears it, and so does a reset on either side of the FIFO.
module smp_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_roll,

  // Port A of the banks
  output logic [7:0]       bank_write,
  output logic [3:0][8:0]  bank_write_addr,
  output logic [3:0][31:0] bank_wdata,

  output logic        phase_valid,
  output logic [14:0] chips_written,
  output logic [12:0] fill
);

  localparam logic [12:0] FULL = 13'd4096;

  logic        first_chip;
  logic        wrong_roll;
  logic        store;
  logic [14:0] chip;

  // w counts modulo 32768, so it is also the phase the next chip must have
  assign first_chip = word_valid && word_roll && !phase_valid;
  assign wrong_roll = word_valid && word_roll && phase_valid && (chips_written != '0);
  assign store      = word_valid && (first_chip || (phase_valid && !wrong_roll));
  assign chip       = first_chip ? '0 : chips_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_write[b] <= store && (chip[2:0] == b[2:0]);
      end

      if (!link_up || wrong_roll) begin
        phase_valid <= 1'b0;
      end else if (first_chip) begin
        phase_valid <= 1'b1;
      end
    end
  end

  // Count and fill move only with a stored chip
  logic store_clk;

  srch_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_written <= '0;
      fill          <= '0;
    end else begin
      chips_written <= chip + 15'd1;
      if (first_chip) begin
        fill <= 13'd1;
      end else if (fill != FULL) begin
        fill <= fill + 13'd1;
      end
    end
  end

  // Bank pair registers, loaded only for a write into the pair
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic        pair_clk;
    logic [8:0]  address;
    logic [31:0] data;

    srch_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (store && chip[2:1] == 2'(p)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      address <= chip[11:3];
      data    <= word;
    end

    assign bank_write_addr[p] = address;
    assign bank_wdata[p]      = data;
  end

endmodule
