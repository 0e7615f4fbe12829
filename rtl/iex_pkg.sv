// Shared sizes, payload fields and opcodes of the integer execution cluster.
package iex_pkg;

  // SIZES
  localparam int PREG_COUNT = 112;                  // physical registers, 96 to 160
  localparam int PREG_BITS = $clog2(PREG_COUNT);
  localparam int LANES = 4;
  localparam int SHIFT_LANES = 2;                   // lanes 0 and 1 shift
  localparam int LOAD_PORTS = 2;
  localparam int WRITE_PORTS = LANES + LOAD_PORTS;  // lanes 0-3, then loads 0-1
  localparam int READ_PORTS = 2 * LANES;
  localparam int TILES = 8;
  localparam int ENTRY_BITS = 6;                    // payload index
  localparam int ENTRIES = 64;
  localparam int SCAN_CHAINS = 4;                   // per tile, through the row
  localparam int TOP_CHAINS = 2;                    // clk and hclk chains of the top

  // ROW CROSSINGS
  localparam int ROW_PAIRS = TILES - 1;             // generate and propagate pairs that a tile passes on
  localparam int ROW_BYTES = TILES - 1;             // shift operand bytes that a tile passes on
  localparam int SIGN_BYTE = 1;                     // byte that forms the narrow and gated signs
  localparam int WORD_BYTE = 3;                     // byte that forms bit 31 of a 32-bit sum
  localparam int SIGN_HOPS = TILES - 1 - SIGN_BYTE; // hops from the sign byte to byte 7
  localparam int SHAMT_HOPS = TILES - 1;            // hops from byte 0 to byte 7
  localparam int WORD_HOPS = TILES - 1 - WORD_BYTE; // hops from the word byte to byte 7

  // EX1 BYPASS SELECT, ONE-HOT
  localparam int BYP_EARLY = 0;                     // bits 0-3: one-cycle result of lane n
  localparam int BYP_FULL = LANES;                  // bits 4-7: full result of lane n
  localparam int BYP_OPERAND = 2 * LANES;           // bit 8: operand register
  localparam int BYP_INPUTS = 2 * LANES + 1;

  // WIDTH CLASSES
  typedef enum logic [1:0] {
    WIDTH_8  = 2'd0,
    WIDTH_16 = 2'd1,
    WIDTH_32 = 2'd2,
    WIDTH_64 = 2'd3
  } width_t;

  // OPCODES
  typedef enum logic [4:0] {
    OP_ADD  = 5'd0,
    OP_SUB  = 5'd1,
    OP_AND  = 5'd2,
    OP_OR   = 5'd3,
    OP_XOR  = 5'd4,
    OP_SLT  = 5'd5,
    OP_SLTU = 5'd6,
    OP_ADDW = 5'd7,
    OP_SUBW = 5'd8,
    OP_SLL  = 5'd9,
    OP_SRL  = 5'd10,
    OP_SRA  = 5'd11,
    OP_SLLW = 5'd12,
    OP_SRLW = 5'd13,
    OP_SRAW = 5'd14
  } opcode_t;

  // PAYLOAD WORD
  localparam int PL_OPCODE_LSB = 0;                 // 5 bits
  localparam int PL_IMM_SEL = 5;                    // source 2 is the immediate
  localparam int PL_WIDTH_LSB = 6;                  // 2 bits, predicted width class
  localparam int PL_RD_LSB = 8;                     // 8-bit fields, low PREG_BITS used
  localparam int PL_RS1_LSB = 16;
  localparam int PL_RS2_LSB = 24;
  localparam int PL_IMM_LSB = 32;                   // 32 bits, sign-extended to 64

  // TILE OPERATION CONTROL, DECODED IN DS
  localparam int CTL_ADD = 0;                       // add or subtract, 64-bit
  localparam int CTL_SUB = 1;                       // invert source 2, carry in 1
  localparam int CTL_WORD = 2;                      // 32-bit form, result sign-extended from bit 31
  localparam int CTL_AND = 3;
  localparam int CTL_OR = 4;
  localparam int CTL_XOR = 5;
  localparam int CTL_SLT = 6;                       // compare, signed with CTL_SIGNED
  localparam int CTL_SIGNED = 7;
  localparam int CTL_SLL = 8;
  localparam int CTL_SRL = 9;                       // with CTL_SIGNED, arithmetic
  localparam int CTL_BITS = 10;

endpackage
