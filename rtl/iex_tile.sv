// Byte slice of the execution cluster: register file, bypass, adders and result registers of one byte.
module iex_tile
  import iex_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,

  // NORTH: POSITION, DS CONTROLS, WRITES, LOADS, WIDTH FLAGS
  input  logic [2:0]                             n_pos,        // strapped byte position
  input  logic [LANES-1:0][PREG_BITS-1:0]        n_rs1,
  input  logic [LANES-1:0][PREG_BITS-1:0]        n_rs2,
  input  logic [LANES-1:0][1:0][LANES-1:0]       n_rr_sel,     // RR late bypass, one-hot lane or none
  input  logic [LANES-1:0]                       n_imm_sel,
  input  logic [LANES-1:0][7:0]                  n_imm,        // this tile's immediate byte
  input  logic [LANES-1:0][1:0][BYP_INPUTS-1:0]  n_ex_sel,     // EX1 bypass, one-hot
  input  logic [LANES-1:0][CTL_BITS-1:0]         n_ctl,
  input  logic [LANES-1:0]                       n_gate,       // operand gating in tiles 2 to 7
  input  logic [LANES-1:0]                       n_wr_valid,   // EX3 write
  input  logic [LANES-1:0][PREG_BITS-1:0]        n_wr_dest,
  input  logic [LOAD_PORTS-1:0]                  n_ld_valid,
  input  logic [LOAD_PORTS-1:0][PREG_BITS-1:0]   n_ld_dest,
  input  logic [LOAD_PORTS-1:0][7:0]             n_ld_data,
  output logic [LANES-1:0][2:0]                  n_flags,      // EX3 byte: {bit 7, all ones, all zeros}

  // SOUTH: RESULT BYTES
  output logic [LANES-1:0][7:0]                  s_result,

  // EASTWARD CROSSINGS
  input  logic [LANES-1:0]                       w_add_carry,  // EX1 carry, byte 0 to byte 1
  output logic [LANES-1:0]                       e_add_carry,
  input  logic [LANES-1:0]                       w_add_sign,   // EX1 bit 15 of the narrow sum
  output logic [LANES-1:0]                       e_add_sign,
  input  logic [LANES-1:0][1:0]                  w_gate_sign,  // EX1 bit 15 of each operand
  output logic [LANES-1:0][1:0]                  e_gate_sign,
  input  logic [SHIFT_LANES-1:0][5:0]            w_shamt,      // EX1 shift amount from byte 0
  output logic [SHIFT_LANES-1:0][5:0]            e_shamt,
  input  logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] w_shift_lo, // EX1 operand bytes of lower tiles, nearest first
  output logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] e_shift_lo,
  input  logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   w_look,       // EX2 {generate, propagate} of lower bytes, nearest first
  output logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   e_look,
  input  logic [LANES-1:0]                       w_word_sign,  // EX2 bit 31 of a 32-bit sum
  output logic [LANES-1:0]                       e_word_sign,
  input  logic [SCAN_CHAINS-1:0]                 w_scan,
  output logic [SCAN_CHAINS-1:0]                 e_scan,

  // WESTWARD CROSSINGS
  input  logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   e_cmp,        // EX1 compare {generate, propagate} of higher bytes, nearest first
  output logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   w_cmp,
  input  logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] e_shift_hi, // EX1 operand bytes of higher tiles, nearest first
  output logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] w_shift_hi
);

endmodule
