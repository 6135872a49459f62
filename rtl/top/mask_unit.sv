// Short-code jump states for the pass commands.
// A request gives a phase p, and the unit raises x to the power p modulo both
// short-code polynomials by square and multiply, one bit of p a cycle from the
// top. The state holds when done pulses and stays until the next request.
module mask_unit
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic [14:0] phase,
  output logic        idle,

  output logic        done,
  output logic [14:0] state_i,
  output logic        pend_i,
  output logic [14:0] state_q,
  output logic        pend_q
);

  typedef logic [14:0] poly_t;

  function automatic poly_t times_x(poly_t a, poly_t poly);
    return {a[13:0], 1'b0} ^ (a[14] ? poly : '0);
  endfunction

  // Column k is x^(2k) mod P, so squaring is one XOR network
  function automatic logic [14:0][14:0] square_columns(poly_t poly);
    logic [14:0][14:0] columns;
    poly_t power;
    power = 15'd1;
    for (int k = 0; k < 15; k++) begin
      columns[k] = power;
      power = times_x(times_x(power, poly), poly);
    end
    return columns;
  endfunction

  localparam logic [14:0][14:0] SQUARE_I = square_columns(POLY_I);
  localparam logic [14:0][14:0] SQUARE_Q = square_columns(POLY_Q);

  function automatic poly_t square(poly_t a, logic [14:0][14:0] columns);
    poly_t result;
    result = '0;
    for (int k = 0; k < 15; k++) begin
      result ^= a[k] ? columns[k] : '0;
    end
    return result;
  endfunction

  logic [14:0] exponent;
  logic [3:0]  bits_left;
  logic        running;

  assign idle = !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (req && !running) begin
        running <= 1'b1;
      end else if (running && bits_left == 4'd1) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // The state and exponent move only from a request to done. The gate is
  // also open in reset, so the states' reset value of 1 is applied at a
  // clock edge where a simulator starts at 0 and sees no reset edge.
  logic jump_clk;

  srch_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || req || running),
    .scan_en   (scan_en),
    .gated_clk (jump_clk)
  );

  always_ff @(posedge jump_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_left <= '0;
      exponent  <= '0;
      state_i   <= 15'd1;
      state_q   <= 15'd1;
      pend_i    <= 1'b0;
      pend_q    <= 1'b0;
    end else if (!running) begin
      bits_left <= 4'd15;
      exponent  <= phase;
      state_i   <= 15'd1;
      state_q   <= 15'd1;
      // Phase 32767 is the inserted zero, whose state is 1 with the bit pending
      pend_i    <= &phase;
      pend_q    <= &phase;
    end else begin
      if (exponent[14]) begin
        state_i <= times_x(square(state_i, SQUARE_I), POLY_I);
        state_q <= times_x(square(state_q, SQUARE_Q), POLY_Q);
      end else begin
        state_i <= square(state_i, SQUARE_I);
        state_q <= square(state_q, SQUARE_Q);
      end
      exponent  <= {exponent[13:0], 1'b0};
      bits_left <= bits_left - 4'd1;
    end
  end

endmodule
