// I and Q short-code generators, two chips a cycle
//
// Each generator holds x^p mod P(x) and an insertion-pending bit, so the chip
// is the parity of the state under the output mask and a jump to any phase is
// a plain load. The even chip of a pair comes from the held state, the odd
// chip from the state one step on.
module pn_gen
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic [14:0] load_state_i,
  input  logic        load_pend_i,
  input  logic [14:0] load_state_q,
  input  logic        load_pend_q,
  output logic [1:0]  chip_i,
  output logic [1:0]  chip_q
);

  // One step: the inserted zero holds the state, any other chip multiplies by x
  function automatic logic [15:0] step(logic [15:0] current, logic [14:0] poly);
    logic [14:0] state;
    logic [14:0] shifted;
    state = current[14:0];
    shifted = {state[13:0], 1'b0} ^ (state[14] ? poly : 15'd0);
    if (current[15]) begin
      return {1'b0, state};
    end
    return {shifted == 15'd1, shifted};
  endfunction

  function automatic logic output_chip(logic [15:0] current, logic [14:0] mask);
    return !current[15] && (^(current[14:0] & mask));
  endfunction

  logic [15:0] code_i;
  logic [15:0] code_q;
  logic [15:0] code_i_odd;
  logic [15:0] code_q_odd;

  assign code_i_odd = step(code_i, POLY_I);
  assign code_q_odd = step(code_q, POLY_Q);

  assign chip_i[0] = output_chip(code_i, MASK_I);
  assign chip_i[1] = output_chip(code_i_odd, MASK_I);
  assign chip_q[0] = output_chip(code_q, MASK_Q);
  assign chip_q[1] = output_chip(code_q_odd, MASK_Q);

  // The state is loaded at every pass start, so it needs no reset
  always_ff @(posedge clk) begin
    if (load) begin
      code_i <= {load_pend_i, load_state_i};
      code_q <= {load_pend_q, load_state_q};
    end else begin
      code_i <= step(code_i_odd, POLY_I);
      code_q <= step(code_q_odd, POLY_Q);
    end
  end

endmodule
