// Shift slice that forms one result byte from the operand bytes crossing the row.
module iex_tile_shift
  import iex_pkg::*;
(
  input  logic [2:0]                 pos,
  input  logic [TILES-1:0]           position,     // one-hot pos
  input  logic                       left,         // SLL, SLLW
  input  logic                       right,        // SRL, SRA, SRLW, SRAW
  input  logic                       word,
  input  logic                       arithmetic,
  input  logic [7:0]                 operand,      // own byte of source 1
  input  logic [5:0]                 own_amount,   // source 2, used in byte 0
  output logic [7:0]                 result,

  // ROW CROSSINGS
  input  logic [SHAMT_HOPS-1:0][5:0] w_shamt,     // amount of byte pos-1-h at hop h
  output logic [SHAMT_HOPS-1:0][5:0] e_shamt,
  input  logic [ROW_BYTES-1:0][7:0]  w_shift_lo,
  output logic [ROW_BYTES-1:0][7:0]  e_shift_lo,
  input  logic [ROW_BYTES-1:0][7:0]  e_shift_hi,
  output logic [ROW_BYTES-1:0][7:0]  w_shift_hi
);

  logic [5:0]       shamt;
  logic [5:0]       row_amount;    // byte 0's amount, picked from the row
  logic [5:0]       amount;
  logic [2:0]       byte_shift;
  logic [2:0]       bit_shift;
  logic [16:0][7:0] window;        // byte pos-8+j of the operand, zero outside the word
  logic [8:4][7:0]  word_window;   // window moved so that byte 3 sits at index 7
  logic             upper_word;
  logic [15:0]      left_pair;
  logic [15:0]      left_shifted;
  logic [7:0]       left_byte;
  logic [15:0]      right_pair;
  logic [15:0]      right_shifted;
  logic [7:0]       right_byte;
  logic [7:0]       beyond;        // source bit lies above bit 63, or bit 31 for a word
  logic [7:0]       byte7;
  logic [7:0]       byte3;
  logic             fill;

  // ROW CROSSINGS
  // Every byte sends its own amount, and the hop from byte 0 is picked by position.
  always_comb begin
    row_amount = '0;
    for (int h = 0; h < SHAMT_HOPS; h++) begin
      row_amount = row_amount | ({6{position[1+h]}} & w_shamt[h]);
    end
  end

  assign shamt = ({6{position[0]}} & own_amount) | row_amount;
  assign e_shamt = {w_shamt[SHAMT_HOPS-2:0], own_amount};
  assign e_shift_lo = {w_shift_lo[ROW_BYTES-2:0], operand};
  assign w_shift_hi = {e_shift_hi[ROW_BYTES-2:0], operand};

  // OPERAND WINDOW
  always_comb begin
    window[0] = '0;
    window[8] = operand;
    window[16] = '0;
    for (int i = 0; i < ROW_BYTES; i++) begin
      window[7-i] = w_shift_lo[i];
      window[9+i] = e_shift_hi[i];
    end
  end

  assign amount = {shamt[5] & ~word, shamt[4:0]};
  assign byte_shift = amount[5:3];
  assign bit_shift = amount[2:0];

  // Tiles 4 to 7 of a word shift need bit 31 of the result. The window is moved by position
  // first, so the late shift amount drives only the byte and bit selects, as for 64 bits.
  always_comb begin
    for (int j = 4; j <= 8; j++) begin
      word_window[j] = window[j-1-int'(pos[1:0])];
    end
  end

  assign upper_word = word & pos[2];

  // LEFT SHIFT
  always_comb begin
    if (upper_word) begin
      left_pair = {word_window[8-int'(byte_shift[1:0])], word_window[7-int'(byte_shift[1:0])]};
    end else begin
      left_pair = {window[8-byte_shift], window[7-byte_shift]};
    end
  end

  assign left_shifted = left_pair << bit_shift;
  assign left_byte = upper_word ? {8{left_shifted[15]}} : left_shifted[15:8];

  // RIGHT SHIFT
  assign right_pair = {window[9+byte_shift], window[8+byte_shift]};
  assign right_shifted = right_pair >> bit_shift;

  assign byte7 = window[15-pos];
  assign byte3 = window[11-pos];

  // A logical word shift by zero keeps bit 31 as the sign of the result.
  assign fill = word ? (byte3[7] & (arithmetic | (amount == 6'd0))) : (byte7[7] & arithmetic);

  // The source bit n + amount is compared with a constant for each position, so that the
  // late amount meets no adder.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic [TILES-1:0] past_long;   // source bit above 63, by position
    logic [TILES-1:0] past_word;   // above 31

    for (genvar p = 0; p < TILES; p++) begin : g_position
      assign past_long[p] = (int'(amount) + 8 * p + i) >= 64;
      assign past_word[p] = (int'(amount) + 8 * p + i) >= 32;
    end

    assign beyond[i] = word ? |(position & past_word) : |(position & past_long);
    assign right_byte[i] = beyond[i] ? fill : right_shifted[i];
  end

  // RESULT
  assign result = ({8{left}} & left_byte) | ({8{right}} & right_byte);

endmodule
