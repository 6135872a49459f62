// Register map, field helpers and short codes for the srch_top testbench
package srch_tb_pkg;

  // Register map
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_COUNT       = 12'h008;
  localparam logic [11:0] REG_FILL        = 12'h00C;
  localparam logic [11:0] REG_WINDOWS     = 12'h010;
  localparam logic [11:0] REG_CONFIG      = 12'h014;
  localparam logic [11:0] REG_PASSES      = 12'h018;
  localparam logic [11:0] REG_PASS_CYCLES = 12'h01C;
  localparam logic [11:0] REG_THRESHOLD_A = 12'h040;
  localparam logic [11:0] REG_THRESHOLD_N = 12'h060;
  localparam logic [11:0] REG_SET_TABLE   = 12'h400;

  localparam logic [31:0] CTRL_RUN  = 32'h1;
  localparam logic [31:0] CTRL_ONCE = 32'h2;

  localparam logic [31:0] ST_PHASE_VALID = 32'h1;
  localparam logic [31:0] ST_FILLED      = 32'h2;
  localparam logic [31:0] ST_BUSY        = 32'h4;
  localparam logic [31:0] ST_RESULTS     = 32'h8;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int BUFFER_CHIPS = 4096;
  localparam int PHASES = 32768;
  localparam real SMP_PERIOD = 101.725;

  // Set-table entry
  function automatic logic [31:0] make_entry(int offset, int start, int chunks, int stages,
                                             int coherent, bit neighbour, bit enable);
    logic [31:0] entry;
    entry = '0;
    entry[8:0] = offset[8:0];
    entry[18:9] = start[9:0];
    entry[23:19] = chunks[4:0];
    entry[26:24] = stages[2:0];
    entry[28:27] = coherent[1:0];
    entry[29] = neighbour;
    entry[31] = enable;
    return entry;
  endfunction

  function automatic int entry_chunks(logic [31:0] entry);
    return int'(entry[23:19]);
  endfunction

  function automatic int entry_stages(logic [31:0] entry);
    return int'(entry[26:24]);
  endfunction

  function automatic int entry_coherent(logic [31:0] entry);
    return 128 << entry[28:27];
  endfunction

  function automatic bit entry_opens(logic [31:0] entry);
    return entry[31] && entry[23:19] != 0 && entry[26:24] != 0 && entry[28:27] != 2'd3;
  endfunction

  // Result words
  function automatic bit word_is_header(logic [63:0] word);
    return word[63];
  endfunction

  function automatic int word_count(logic [63:0] word);
    return int'(word[62:60]);
  endfunction

  function automatic int word_entry(logic [63:0] word);
    return int'(word[59:52]);
  endfunction

  function automatic int word_sequence(logic [63:0] word);
    return int'(word[51:36]);
  endfunction

  function automatic int word_hypothesis(logic [63:0] word);
    return int'(word[43:32]);
  endfunction

  function automatic longint word_energy(logic [63:0] word);
    return longint'(word[31:0]);
  endfunction

  // Header with its sequence number moved on by offset
  function automatic logic [63:0] shift_sequence(logic [63:0] word, int offset);
    logic [15:0] sequence_number;
    if (!word[63]) return word;
    sequence_number = word[51:36] + offset[15:0];
    word[51:36] = sequence_number;
    return word;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++)
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return value;
  endfunction

  // Short codes, one chip a phase, bit 1 for -1
  bit code_i [PHASES];
  bit code_q [PHASES];

  // Each sequence follows its characteristic polynomial from a(0) = 1 after 14 zeros, and
  // phase 32767 holds the inserted zero.
  function automatic void make_codes();
    bit a_i [PHASES + 14];
    bit a_q [PHASES + 14];
    for (int k = 0; k < 14; k++) begin
      a_i[k] = 1'b0;
      a_q[k] = 1'b0;
    end
    a_i[14] = 1'b1;
    a_q[14] = 1'b1;
    for (int k = 15; k < PHASES + 14; k++) begin
      a_i[k] = a_i[k-2] ^ a_i[k-6] ^ a_i[k-7] ^ a_i[k-8] ^ a_i[k-10] ^ a_i[k-15];
      a_q[k] = a_q[k-3] ^ a_q[k-4] ^ a_q[k-5] ^ a_q[k-9] ^ a_q[k-10] ^ a_q[k-11] ^ a_q[k-12]
               ^ a_q[k-15];
    end
    for (int p = 0; p < PHASES - 1; p++) begin
      code_i[p] = a_i[p + 14];
      code_q[p] = a_q[p + 14];
    end
    code_i[PHASES - 1] = 1'b0;
    code_q[PHASES - 1] = 1'b0;
  endfunction

  function automatic int code_sign(bit chip);
    return chip ? -1 : 1;
  endfunction

endpackage
