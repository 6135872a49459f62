// Sample capture on smp_clk.
// The sample bus is registered at the pins, every 4-bit field has code -8
// replaced by -7, and on-time and late samples are paired into chip words
// {late, on time}. Nothing is paired after reset until the first roll, and a
// roll on a sample that was expected to be late starts a new pair with it.
module smp_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_pn_roll,

  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_roll
);

  function automatic logic [15:0] clamp(logic [15:0] sample);
    logic [15:0] result;
    for (int f = 0; f < 4; f++) begin
      result[4*f +: 4] = (sample[4*f +: 4] == 4'b1000) ? 4'b1001 : sample[4*f +: 4];
    end
    return result;
  endfunction

  // Pin registers
  logic [15:0] data_q;
  logic        valid_q;
  logic        roll_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      roll_q  <= 1'b0;
    end else begin
      data_q  <= smp_data;
      valid_q <= smp_valid;
      roll_q  <= smp_pn_roll;
    end
  end

  // Pairing
  logic [15:0] sample;
  logic        locked;
  logic        have_on_time;
  logic [15:0] on_time;
  logic        on_time_roll;

  assign sample = clamp(data_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      have_on_time <= 1'b0;
      on_time      <= '0;
      on_time_roll <= 1'b0;
      word_valid   <= 1'b0;
      word         <= '0;
      word_roll    <= 1'b0;
    end else begin
      word_valid <= 1'b0;

      if (valid_q && (locked || roll_q)) begin
        locked <= 1'b1;
        if (have_on_time && !roll_q) begin
          have_on_time <= 1'b0;
          word_valid   <= 1'b1;
          word         <= {sample, on_time};
          word_roll    <= on_time_roll;
        end else begin
          have_on_time <= 1'b1;
          on_time      <= sample;
          on_time_roll <= roll_q;
        end
      end
    end
  end

endmodule
