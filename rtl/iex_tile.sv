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
  input  logic [LANES-1:0][SIGN_HOPS-1:0]        w_add_sign,   // EX1 bit 15 of the narrow sum, nearest first
  output logic [LANES-1:0][SIGN_HOPS-1:0]        e_add_sign,
  input  logic [LANES-1:0][SIGN_HOPS-1:0][1:0]   w_gate_sign,  // EX1 bit 15 of each operand, nearest first
  output logic [LANES-1:0][SIGN_HOPS-1:0][1:0]   e_gate_sign,
  input  logic [SHIFT_LANES-1:0][SHAMT_HOPS-1:0][5:0] w_shamt, // EX1 shift amount of lower tiles, nearest first
  output logic [SHIFT_LANES-1:0][SHAMT_HOPS-1:0][5:0] e_shamt,
  input  logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] w_shift_lo, // EX1 operand bytes of lower tiles, nearest first
  output logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] e_shift_lo,
  input  logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   w_look,       // EX2 {generate, propagate} of lower bytes, nearest first
  output logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   e_look,
  input  logic [LANES-1:0][WORD_HOPS-1:0]        w_word_sign,  // EX2 bit 31 of a 32-bit sum, nearest first
  output logic [LANES-1:0][WORD_HOPS-1:0]        e_word_sign,
  input  logic [SCAN_CHAINS-1:0]                 w_scan,
  output logic [SCAN_CHAINS-1:0]                 e_scan,

  // WESTWARD CROSSINGS
  input  logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   e_cmp,        // EX1 compare {generate, propagate} of higher bytes, nearest first
  output logic [LANES-1:0][ROW_PAIRS-1:0][1:0]   w_cmp,
  input  logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] e_shift_hi, // EX1 operand bytes of higher tiles, nearest first
  output logic [SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0] w_shift_hi
);

  logic [READ_PORTS-1:0][PREG_BITS-1:0]   read_index;
  logic [READ_PORTS-1:0][7:0]             read_data;
  logic [LOAD_PORTS-1:0]                  load_valid;
  logic [LOAD_PORTS-1:0][PREG_BITS-1:0]   load_dest;
  logic [LOAD_PORTS-1:0][7:0]             load_data;
  logic [LANES-1:0][7:0]                  early_results;
  logic [LANES-1:0][7:0]                  full_results;    // EX1 bypass
  logic [LANES-1:0][7:0]                  write_results;   // register file and RR bypass
  logic [LANES-1:0][7:0]                  south_results;
  logic [TILES-1:0]                       position;

  logic [LANES-1:0][SHAMT_HOPS-1:0][5:0]  lane_w_shamt;
  logic [LANES-1:0][SHAMT_HOPS-1:0][5:0]  lane_e_shamt;
  logic [LANES-1:0][ROW_BYTES-1:0][7:0]   lane_w_shift_lo;
  logic [LANES-1:0][ROW_BYTES-1:0][7:0]   lane_e_shift_lo;
  logic [LANES-1:0][ROW_BYTES-1:0][7:0]   lane_e_shift_hi;
  logic [LANES-1:0][ROW_BYTES-1:0][7:0]   lane_w_shift_hi;

  // POSITION
  // The strap is decoded once, so that every position mux is a single AND-OR level.
  for (genvar k = 0; k < TILES; k++) begin : g_position
    assign position[k] = (n_pos == 3'(k));
  end

  // DS SPECIFIERS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      read_index[2*l] <= n_rs1[l];
      read_index[2*l+1] <= n_rs2[l];
    end
  end

  // LOAD WRITEBACK
  always_ff @(posedge clk) begin
    load_valid <= n_ld_valid;
    load_dest <= n_ld_dest;
    load_data <= n_ld_data;
  end

  // REGISTER FILE
  iex_regfile u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid ({load_valid, n_wr_valid}),
    .write_index ({load_dest, n_wr_dest}),
    .write_data  ({load_data, write_results}),
    .read_index  (read_index),
    .read_data   (read_data)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (l < SHIFT_LANES) begin : g_shift_row
      assign lane_w_shamt[l] = w_shamt[l];
      assign lane_w_shift_lo[l] = w_shift_lo[l];
      assign lane_e_shift_hi[l] = e_shift_hi[l];
      assign e_shamt[l] = lane_e_shamt[l];
      assign e_shift_lo[l] = lane_e_shift_lo[l];
      assign w_shift_hi[l] = lane_w_shift_hi[l];
    end else begin : g_no_shift_row
      assign lane_w_shamt[l] = '0;
      assign lane_w_shift_lo[l] = '0;
      assign lane_e_shift_hi[l] = '0;
    end

    iex_tile_lane #(
      .SHIFT (l < SHIFT_LANES)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .pos           (n_pos),
      .position      (position),
      .rr_sel        (n_rr_sel[l]),
      .imm_sel       (n_imm_sel[l]),
      .imm           (n_imm[l]),
      .ex_sel        (n_ex_sel[l]),
      .ctl           (n_ctl[l]),
      .gate          (n_gate[l]),
      .read_data     (read_data[2*l+1:2*l]),
      .early_results (early_results),
      .full_results  (full_results),
      .write_results (write_results),
      .early_result  (early_results[l]),
      .full_result   (full_results[l]),
      .write_result  (write_results[l]),
      .south_result  (south_results[l]),
      .flags         (n_flags[l]),
      .w_add_carry   (w_add_carry[l]),
      .e_add_carry   (e_add_carry[l]),
      .w_add_sign    (w_add_sign[l]),
      .e_add_sign    (e_add_sign[l]),
      .w_gate_sign   (w_gate_sign[l]),
      .e_gate_sign   (e_gate_sign[l]),
      .w_shamt       (lane_w_shamt[l]),
      .e_shamt       (lane_e_shamt[l]),
      .w_shift_lo    (lane_w_shift_lo[l]),
      .e_shift_lo    (lane_e_shift_lo[l]),
      .w_look        (w_look[l]),
      .e_look        (e_look[l]),
      .w_word_sign   (w_word_sign[l]),
      .e_word_sign   (e_word_sign[l]),
      .e_cmp         (e_cmp[l]),
      .w_cmp         (w_cmp[l]),
      .e_shift_hi    (lane_e_shift_hi[l]),
      .w_shift_hi    (lane_w_shift_hi[l])
    );
  end

  // EX3 RESULT
  assign s_result = south_results;

  // Scan chains are stitched in the layout.
  assign e_scan = '0;

endmodule
