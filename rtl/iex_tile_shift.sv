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
  input  logic [SHAMT_HOPS-1:0][SHAMT_BITS-1:0] w_shamt,  // decoded amount of byte pos-1-h at hop h
  output logic [SHAMT_HOPS-1:0][SHAMT_BITS-1:0] e_shamt,
  input  logic [ROW_BYTES-1:0][7:0]  w_shift_lo,
  output logic [ROW_BYTES-1:0][7:0]  e_shift_lo,
  input  logic [ROW_BYTES-1:0][7:0]  e_shift_hi,
  output logic [ROW_BYTES-1:0][7:0]  w_shift_hi
);

  logic [5:0]            own_masked;    // bit 5 cleared for a word
  logic [SHAMT_BITS-1:0] own_decoded;
  logic [SHAMT_BITS-1:0] row_decoded;   // byte 0's amount, picked from the row
  logic [SHAMT_BITS-1:0] decoded;
  logic [7:0]            byte_select;   // one-hot amount[5:3]
  logic [7:0]            bit_select;    // one-hot amount[2:0]
  logic [16:0][7:0]      window;        // byte pos-8+j of the operand, zero outside the word
  logic [8:4][7:0]       word_window;   // window moved so that byte 3 sits at index 7
  logic                  upper_word;
  logic [15:0]           long_pair;
  logic [15:0]           word_pair;
  logic [15:0]           left_pair;
  logic [7:0]            left_shifted;
  logic                  left_sign;     // bit 31 of a word result, in tiles 4 to 7
  logic [7:0]            left_byte;
  logic [15:0]           right_pair;
  logic [7:0]            right_shifted;
  logic [7:0]            right_byte;
  logic [7:0]            beyond;        // source bit lies above bit 63, or bit 31 for a word
  logic [7:0]            byte7;
  logic [7:0]            byte3;
  logic                  fill;

  // AMOUNT
  // Byte 0 sends its amount decoded, with the word form's bit 5 already cleared, so that every
  // capturing byte selects on one-hot lines and never decodes the late amount itself.
  assign own_masked = {own_amount[5] & ~word, own_amount[4:0]};

  for (genvar j = 0; j < 8; j++) begin : g_decode
    assign own_decoded[8+j] = (own_masked[5:3] == 3'(j));
    assign own_decoded[j] = (own_masked[2:0] == 3'(j));
  end

  // ROW CROSSINGS
  // Every byte sends its own decoded amount, and the hop from byte 0 is picked by position.
  always_comb begin
    row_decoded = '0;
    for (int h = 0; h < SHAMT_HOPS; h++) begin
      row_decoded = row_decoded | ({SHAMT_BITS{position[1+h]}} & w_shamt[h]);
    end
  end

  assign decoded = ({SHAMT_BITS{position[0]}} & own_decoded) | row_decoded;
  assign byte_select = decoded[15:8];
  assign bit_select = decoded[7:0];
  assign e_shamt = {w_shamt[SHAMT_HOPS-2:0], own_decoded};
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

  // Tiles 4 to 7 of a word shift need bit 31 of the result. The window is moved by position
  // first, so the late amount drives only the byte and bit selects, as for 64 bits.
  always_comb begin
    for (int j = 4; j <= 8; j++) begin
      word_window[j] = window[j-1-int'(pos[1:0])];
    end
  end

  assign upper_word = word & pos[2];

  // LEFT SHIFT
  // A word clears amount bit 5, so only the first four byte selects can be set.
  always_comb begin
    long_pair = '0;
    word_pair = '0;
    for (int j = 0; j < 8; j++) begin
      long_pair = long_pair | ({16{byte_select[j]}} & {window[8-j], window[7-j]});
    end
    for (int j = 0; j < 4; j++) begin
      word_pair = word_pair | ({16{byte_select[j]}} & {word_window[8-j], word_window[7-j]});
    end
  end

  assign left_pair = upper_word ? word_pair : long_pair;

  always_comb begin
    left_shifted = '0;
    left_sign = 1'b0;
    for (int k = 0; k < 8; k++) begin
      left_shifted = left_shifted | ({8{bit_select[k]}} & left_pair[15-k -: 8]);
      left_sign = left_sign | (bit_select[k] & left_pair[15-k]);
    end
  end

  assign left_byte = upper_word ? {8{left_sign}} : left_shifted;

  // RIGHT SHIFT
  always_comb begin
    right_pair = '0;
    right_shifted = '0;
    for (int j = 0; j < 8; j++) begin
      right_pair = right_pair | ({16{byte_select[j]}} & {window[9+j], window[8+j]});
    end
    for (int k = 0; k < 8; k++) begin
      right_shifted = right_shifted | ({8{bit_select[k]}} & right_pair[k +: 8]);
    end
  end

  assign byte7 = window[15-pos];
  assign byte3 = window[11-pos];

  // A logical word shift by zero keeps bit 31 as the sign of the result.
  assign fill = word ? (byte3[7] & (arithmetic | (byte_select[0] & bit_select[0])))
                     : (byte7[7] & arithmetic);

  // Source bit n + amount lies beyond the top when the byte shift and the position reach
  // past byte 7 (byte 3 for a word), or reach it and the bit shift carries. Each test is a
  // constant mask on the one-hot selects.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic [TILES-1:0] past_long;   // source bit above 63, by position
    logic [TILES-1:0] past_word;   // above 31
    logic             over;        // bit i + amount[2:0] carries into the next byte

    always_comb begin
      over = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (k + i >= 8) begin
          over = over | bit_select[k];
        end
      end
    end

    for (genvar p = 0; p < TILES; p++) begin : g_position
      always_comb begin
        past_long[p] = 1'b0;
        past_word[p] = 1'b0;
        for (int j = 0; j < 8; j++) begin
          if (j + p >= 8) begin
            past_long[p] = past_long[p] | byte_select[j];
          end
          if (j + p == 7) begin
            past_long[p] = past_long[p] | (byte_select[j] & over);
          end
          if (j + p >= 4) begin
            past_word[p] = past_word[p] | byte_select[j];
          end
          if (j + p == 3) begin
            past_word[p] = past_word[p] | (byte_select[j] & over);
          end
        end
      end
    end

    assign beyond[i] = word ? |(position & past_word) : |(position & past_long);
    assign right_byte[i] = beyond[i] ? fill : right_shifted[i];
  end

  // RESULT
  assign result = ({8{left}} & left_byte) | ({8{right}} & right_byte);

endmodule
