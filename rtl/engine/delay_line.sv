// Delay line of LANES + 4 half-chip samples, four new samples a cycle
//
// A sample is kept as I + Q and I - Q of each antenna, the two values from
// which every lane builds its despread contributions. Entry j holds half-chip
// sample 4m + j of pass cycle m, and the newest chip pair enters at the top.
module delay_line
  import srch_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            shift,
  input  logic [63:0]                     stream_word,
  output logic [LANES+1:0][1:0][1:0][4:0] tap
);

  logic                            shift_clk;
  logic [3:0][1:0][4:0]            in_phase;
  logic [3:0][1:0][4:0]            quadrature;
  logic [3:0][1:0][1:0][4:0]       incoming;
  logic [LANES+3:0][1:0][1:0][4:0] entry;

  // The line only moves while a stream is arriving
  srch_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  // Sum and difference, [sample][antenna][difference, sum]
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        in_phase[sample][antenna] = 5'(signed'(stream_word[16*sample + 8*antenna +: 4]));
        quadrature[sample][antenna] = 5'(signed'(stream_word[16*sample + 8*antenna + 4 +: 4]));
        incoming[sample][antenna][0] = in_phase[sample][antenna] + quadrature[sample][antenna];
        incoming[sample][antenna][1] = in_phase[sample][antenna] - quadrature[sample][antenna];
      end
    end
  end

  always_ff @(posedge shift_clk) begin
    entry <= {incoming, entry[LANES+3:4]};
  end

  assign tap = entry[LANES+1:0];

endmodule
