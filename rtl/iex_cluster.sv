// Integer execution cluster: four ALU lanes over eight byte-slice tiles, with payload memories and replay control.
module iex_cluster
  import iex_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                 clk,
  input  logic                                 rst_n,           // asynchronous, synchronized inside
  input  logic                                 hclk,
  input  logic                                 hresetn,         // synchronous to hclk

  // DISPATCH WRITE
  input  logic [LANES-1:0]                     disp_valid,
  input  logic [LANES*ENTRY_BITS-1:0]          disp_index,
  input  logic [LANES*64-1:0]                  disp_payload,

  // ISSUE GRANT
  input  logic [LANES-1:0]                     iss_valid,
  input  logic [LANES*ENTRY_BITS-1:0]          iss_index,

  // LOAD WRITEBACK
  input  logic [LOAD_PORTS-1:0]                ldwb_valid,
  input  logic [LOAD_PORTS*PREG_BITS-1:0]      ldwb_dest,
  input  logic [LOAD_PORTS*64-1:0]             ldwb_data,

  // RESULTS
  output logic [LANES-1:0]                     res_valid,
  output logic [LANES*64-1:0]                  res_data,
  output logic [LANES*PREG_BITS-1:0]           res_dest,
  output logic [LANES*2-1:0]                   res_width,

  // REPLAY CANCEL
  output logic [LANES-1:0]                     cancel_valid,
  output logic [LANES*ENTRY_BITS-1:0]          cancel_index,

  output logic                                 cluster_ready,

  // AHB-LITE SLAVE ON HCLK
  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic [31:0]                          ahb_hrdata,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,

  // SCAN
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS+TOP_CHAINS-1:0]    scan_in,         // chains 0-3 through the row, 4 clk, 5 hclk
  output logic [SCAN_CHAINS+TOP_CHAINS-1:0]    scan_out
);

  // CORE RESET
  logic core_reset;

  iex_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .ready      (cluster_ready),
    .core_reset (core_reset)
  );

  // MODE BITS ON CLK
  logic [1:0] mode;
  logic       gate_enable;
  logic       count_enable;

  iex_sync #(
    .RESET_VALUE (1'b1)
  ) u_gate_enable_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (mode[0]),
    .sync_out (gate_enable)
  );

  iex_sync #(
    .RESET_VALUE (1'b1)
  ) u_count_enable_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (mode[1]),
    .sync_out (count_enable)
  );

  // OPERATIONS IN FLIGHT
  logic [4:0][LANES-1:0]                      flight_valid;
  logic [4:0][LANES-1:0][PREG_BITS-1:0]       flight_dest;
  logic [1:0][LOAD_PORTS-1:0]                 load_valid;
  logic [1:0][LOAD_PORTS-1:0][PREG_BITS-1:0]  load_dest;

  // DS OF EVERY LANE
  logic [LANES-1:0][1:0][PREG_BITS-1:0]       ds_source;
  logic [LANES-1:0][1:0]                      ds_source_wide;
  logic [LANES-1:0][1:0]                      ds_source_poison;
  logic [LANES-1:0][PREG_BITS-1:0]            ds_rs1;
  logic [LANES-1:0][PREG_BITS-1:0]            ds_rs2;
  logic [LANES-1:0][1:0][LANES-1:0]           ds_rr_select;
  logic [LANES-1:0]                           ds_imm_select;
  logic [LANES-1:0][31:0]                     ds_imm;
  logic [LANES-1:0][1:0][BYP_INPUTS-1:0]      ds_ex_select;
  logic [LANES-1:0][CTL_BITS-1:0]             ds_control;
  logic [LANES-1:0]                           ds_gate;
  logic [LANES-1:0]                           ds_valid;
  logic [LANES-1:0][PREG_BITS-1:0]            ds_dest;
  logic [LANES-1:0][ENTRY_BITS-1:0]           ds_index;
  logic [LANES-1:0]                           ds_narrow;
  logic [LANES-1:0][1:0][3:0]                 ds_link_stage;
  logic [LANES-1:0][1:0][1:0]                 ds_link_lane;
  logic [LANES-1:0]                           ds_poison;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    iex_issue #(
      .SHIFTS (l < SHIFT_LANES)
    ) u_issue (
      .clk           (clk),
      .core_reset    (core_reset),
      .disp_valid    (disp_valid[l]),
      .disp_index    (disp_index[l*ENTRY_BITS +: ENTRY_BITS]),
      .disp_payload  (disp_payload[l*64 +: 64]),
      .iss_valid     (iss_valid[l]),
      .iss_index     (iss_index[l*ENTRY_BITS +: ENTRY_BITS]),
      .flight_valid  (flight_valid),
      .flight_dest   (flight_dest),
      .load_valid    (load_valid),
      .load_dest     (load_dest),
      .source        (ds_source[l]),
      .source_wide   (ds_source_wide[l]),
      .source_poison (ds_source_poison[l]),
      .gate_enable   (gate_enable),
      .rr_select     (ds_rr_select[l]),
      .imm_select    (ds_imm_select[l]),
      .imm           (ds_imm[l]),
      .ex_select     (ds_ex_select[l]),
      .control       (ds_control[l]),
      .gate          (ds_gate[l]),
      .ds_valid      (ds_valid[l]),
      .ds_dest       (ds_dest[l]),
      .ds_index      (ds_index[l]),
      .ds_narrow     (ds_narrow[l]),
      .ds_link_stage (ds_link_stage[l]),
      .ds_link_lane  (ds_link_lane[l]),
      .ds_poison     (ds_poison[l])
    );

    assign ds_rs1[l] = ds_source[l][0];
    assign ds_rs2[l] = ds_source[l][1];
  end

  // REPLAY AND RESULTS
  logic [TILES-1:0][LANES-1:0][2:0]           tile_flags;
  logic [TILES-1:0][LANES-1:0][7:0]           tile_result;
  logic [LANES-1:0]                           write_valid;
  logic [LANES-1:0][PREG_BITS-1:0]            write_dest;
  logic [LANES-1:0]                           write_cancel;
  logic [LANES-1:0]                           result_valid;
  logic [LANES-1:0]                           result_cancel;
  logic [LANES-1:0]                           res_mispredict;

  iex_replay u_replay (
    .clk            (clk),
    .core_reset     (core_reset),
    .ds_valid       (ds_valid),
    .ds_dest        (ds_dest),
    .ds_index       (ds_index),
    .ds_narrow      (ds_narrow),
    .ds_link_stage  (ds_link_stage),
    .ds_link_lane   (ds_link_lane),
    .ds_poison      (ds_poison),
    .flight_valid   (flight_valid),
    .flight_dest    (flight_dest),
    .flags          (tile_flags),
    .result         (tile_result),
    .write_valid    (write_valid),
    .write_dest     (write_dest),
    .write_cancel   (write_cancel),
    .res_valid      (result_valid),
    .res_data       (res_data),
    .res_dest       (res_dest),
    .res_width      (res_width),
    .res_mispredict (res_mispredict),
    .cancel_valid   (result_cancel),
    .cancel_index   (cancel_index)
  );

  // The core reset follows cluster_ready, so a result registered in the last cycle before the
  // reset is still held in the first cycle with cluster_ready low. The valids are masked with
  // cluster_ready to keep them low in that cycle.
  assign res_valid = result_valid & {LANES{cluster_ready}};
  assign cancel_valid = result_cancel & {LANES{cluster_ready}};

  // WIDTH TAGS AND POISON BITS
  logic [LOAD_PORTS-1:0] load_write;

  assign load_write = ldwb_valid & {LOAD_PORTS{cluster_ready}};

  iex_width_tags u_width_tags (
    .clk          (clk),
    .core_reset   (core_reset),
    .ldwb_valid   (load_write),
    .ldwb_dest    (ldwb_dest),
    .ldwb_data    (ldwb_data),
    .load_valid   (load_valid),
    .load_dest    (load_dest),
    .poison_valid (write_valid),
    .poison_dest  (write_dest),
    .poison_value (write_cancel),
    .tag_valid    (flight_valid[4]),
    .tag_dest     (res_dest),
    .tag_width    (res_width),
    .read_index   (ds_source),
    .read_wide    (ds_source_wide),
    .read_poison  (ds_source_poison)
  );

  // COUNTERS AND AHB-LITE SLAVE
  logic [1:0]  request_tag;
  logic [3:0]  request_select;
  logic        request_write;
  logic [1:0]  taken_tag;
  logic [1:0]  answered_tag;
  logic [31:0] holding;
  logic        counters_ready;
  logic        pause;
  logic        restarted;
  logic        paused;
  logic        paused_restarted;

  iex_counters u_counters (
    .clk            (clk),
    .core_reset     (core_reset),
    .count_enable   (count_enable),
    .res_valid      (result_valid),
    .res_mispredict (res_mispredict),
    .cancel_valid   (result_cancel),
    .request_tag    (request_tag),
    .request_select (request_select),
    .request_write  (request_write),
    .taken_tag      (taken_tag),
    .answered_tag   (answered_tag),
    .holding        (holding),
    .ready          (counters_ready),
    .pause          (pause),
    .restarted      (restarted),
    .paused         (paused),
    .paused_restarted (paused_restarted)
  );

  iex_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .mode           (mode),
    .core_ready     (counters_ready),
    .request_tag    (request_tag),
    .request_select (request_select),
    .request_write  (request_write),
    .taken_tag      (taken_tag),
    .answered_tag   (answered_tag),
    .holding        (holding),
    .pause          (pause),
    .restarted      (restarted),
    .paused         (paused),
    .paused_restarted (paused_restarted)
  );

  // TILE BYTES
  logic [TILES-1:0][LANES-1:0][7:0]           tile_imm;
  logic [TILES-1:0][LOAD_PORTS-1:0][7:0]      tile_ld_data;

  for (genvar k = 0; k < TILES; k++) begin : gen_byte
    for (genvar l = 0; l < LANES; l++) begin : gen_imm
      if (k < 4) begin : gen_low
        assign tile_imm[k][l] = ds_imm[l][8*k +: 8];
      end else begin : gen_sign
        assign tile_imm[k][l] = {8{ds_imm[l][31]}};
      end
    end
    for (genvar p = 0; p < LOAD_PORTS; p++) begin : gen_load
      assign tile_ld_data[k][p] = ldwb_data[64*p + 8*k +: 8];
    end
  end

  // ROW CROSSINGS, INDEXED BY TILE
  logic [TILES-1:0][LANES-1:0]                             w_add_carry;
  logic [TILES-1:0][LANES-1:0]                             e_add_carry;
  logic [TILES-1:0][LANES-1:0][SIGN_HOPS-1:0]              w_add_sign;
  logic [TILES-1:0][LANES-1:0][SIGN_HOPS-1:0]              e_add_sign;
  logic [TILES-1:0][LANES-1:0][SIGN_HOPS-1:0][1:0]         w_gate_sign;
  logic [TILES-1:0][LANES-1:0][SIGN_HOPS-1:0][1:0]         e_gate_sign;
  logic [TILES-1:0][SHIFT_LANES-1:0][SHAMT_HOPS-1:0][5:0]  w_shamt;
  logic [TILES-1:0][SHIFT_LANES-1:0][SHAMT_HOPS-1:0][5:0]  e_shamt;
  logic [TILES-1:0][SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0]   w_shift_lo;
  logic [TILES-1:0][SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0]   e_shift_lo;
  logic [TILES-1:0][LANES-1:0][ROW_PAIRS-1:0][1:0]         w_look;
  logic [TILES-1:0][LANES-1:0][ROW_PAIRS-1:0][1:0]         e_look;
  logic [TILES-1:0][LANES-1:0][WORD_HOPS-1:0]              w_word_sign;
  logic [TILES-1:0][LANES-1:0][WORD_HOPS-1:0]              e_word_sign;
  logic [TILES-1:0][SCAN_CHAINS-1:0]                       w_scan;
  logic [TILES-1:0][SCAN_CHAINS-1:0]                       e_scan;
  logic [TILES-1:0][LANES-1:0][ROW_PAIRS-1:0][1:0]         e_cmp;
  logic [TILES-1:0][LANES-1:0][ROW_PAIRS-1:0][1:0]         w_cmp;
  logic [TILES-1:0][SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0]   e_shift_hi;
  logic [TILES-1:0][SHIFT_LANES-1:0][ROW_BYTES-1:0][7:0]   w_shift_hi;

  for (genvar k = 0; k < TILES - 1; k++) begin : gen_row
    assign w_add_sign[k + 1] = e_add_sign[k];
    assign w_gate_sign[k + 1] = e_gate_sign[k];
    assign w_shamt[k + 1] = e_shamt[k];
    assign w_shift_lo[k + 1] = e_shift_lo[k];
    assign w_look[k + 1] = e_look[k];
    assign w_word_sign[k + 1] = e_word_sign[k];
    assign w_scan[k + 1] = e_scan[k];
    assign e_cmp[k] = w_cmp[k + 1];
    assign e_shift_hi[k] = w_shift_hi[k + 1];
  end

  // NARROW CARRY
  // The carry goes from byte 0 to byte 1 only. The bytes above get a constant in place of the
  // row, so the tile's view has no arc that the function never uses.
  assign w_add_carry[1] = e_add_carry[0];
  for (genvar k = 2; k < TILES; k++) begin : gen_carry_end
    assign w_add_carry[k] = '0;
  end

  // ROW ENDS
  // Tile 0 gets a lookahead pair of generate 0 and propagate 1 from every missing lower byte,
  // so its carry-in passes through unchanged.
  assign w_add_carry[0] = '0;
  assign w_add_sign[0] = '0;
  assign w_gate_sign[0] = '0;
  assign w_shamt[0] = '0;
  assign w_shift_lo[0] = '0;
  assign w_look[0] = {(LANES * ROW_PAIRS){2'b01}};
  assign w_word_sign[0] = '0;
  assign w_scan[0] = scan_in[SCAN_CHAINS-1:0];
  assign e_cmp[TILES-1] = '0;
  assign e_shift_hi[TILES-1] = '0;

  // The top's own chains are stitched in the layout.
  assign scan_out = {{TOP_CHAINS{1'b0}}, e_scan[TILES-1]};

  // TILES, BYTE 0 WEST
  iex_tile u_tile0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd0),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[0]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      ('0),       // bytes 0 and 1 are never gated
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[0]),
    .n_flags     (tile_flags[0]),
    .s_result    (tile_result[0]),
    .w_add_carry (w_add_carry[0]),
    .e_add_carry (e_add_carry[0]),
    .w_add_sign  (w_add_sign[0]),
    .e_add_sign  (e_add_sign[0]),
    .w_gate_sign (w_gate_sign[0]),
    .e_gate_sign (e_gate_sign[0]),
    .w_shamt     (w_shamt[0]),
    .e_shamt     (e_shamt[0]),
    .w_shift_lo  (w_shift_lo[0]),
    .e_shift_lo  (e_shift_lo[0]),
    .w_look      (w_look[0]),
    .e_look      (e_look[0]),
    .w_word_sign (w_word_sign[0]),
    .e_word_sign (e_word_sign[0]),
    .w_scan      (w_scan[0]),
    .e_scan      (e_scan[0]),
    .e_cmp       (e_cmp[0]),
    .w_cmp       (w_cmp[0]),
    .e_shift_hi  (e_shift_hi[0]),
    .w_shift_hi  (w_shift_hi[0])
  );

  iex_tile u_tile1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd1),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[1]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      ('0),       // bytes 0 and 1 are never gated
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[1]),
    .n_flags     (tile_flags[1]),
    .s_result    (tile_result[1]),
    .w_add_carry (w_add_carry[1]),
    .e_add_carry (e_add_carry[1]),
    .w_add_sign  (w_add_sign[1]),
    .e_add_sign  (e_add_sign[1]),
    .w_gate_sign (w_gate_sign[1]),
    .e_gate_sign (e_gate_sign[1]),
    .w_shamt     (w_shamt[1]),
    .e_shamt     (e_shamt[1]),
    .w_shift_lo  (w_shift_lo[1]),
    .e_shift_lo  (e_shift_lo[1]),
    .w_look      (w_look[1]),
    .e_look      (e_look[1]),
    .w_word_sign (w_word_sign[1]),
    .e_word_sign (e_word_sign[1]),
    .w_scan      (w_scan[1]),
    .e_scan      (e_scan[1]),
    .e_cmp       (e_cmp[1]),
    .w_cmp       (w_cmp[1]),
    .e_shift_hi  (e_shift_hi[1]),
    .w_shift_hi  (w_shift_hi[1])
  );

  iex_tile u_tile2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd2),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[2]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      (ds_gate),
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[2]),
    .n_flags     (tile_flags[2]),
    .s_result    (tile_result[2]),
    .w_add_carry (w_add_carry[2]),
    .e_add_carry (e_add_carry[2]),
    .w_add_sign  (w_add_sign[2]),
    .e_add_sign  (e_add_sign[2]),
    .w_gate_sign (w_gate_sign[2]),
    .e_gate_sign (e_gate_sign[2]),
    .w_shamt     (w_shamt[2]),
    .e_shamt     (e_shamt[2]),
    .w_shift_lo  (w_shift_lo[2]),
    .e_shift_lo  (e_shift_lo[2]),
    .w_look      (w_look[2]),
    .e_look      (e_look[2]),
    .w_word_sign (w_word_sign[2]),
    .e_word_sign (e_word_sign[2]),
    .w_scan      (w_scan[2]),
    .e_scan      (e_scan[2]),
    .e_cmp       (e_cmp[2]),
    .w_cmp       (w_cmp[2]),
    .e_shift_hi  (e_shift_hi[2]),
    .w_shift_hi  (w_shift_hi[2])
  );

  iex_tile u_tile3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd3),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[3]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      (ds_gate),
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[3]),
    .n_flags     (tile_flags[3]),
    .s_result    (tile_result[3]),
    .w_add_carry (w_add_carry[3]),
    .e_add_carry (e_add_carry[3]),
    .w_add_sign  (w_add_sign[3]),
    .e_add_sign  (e_add_sign[3]),
    .w_gate_sign (w_gate_sign[3]),
    .e_gate_sign (e_gate_sign[3]),
    .w_shamt     (w_shamt[3]),
    .e_shamt     (e_shamt[3]),
    .w_shift_lo  (w_shift_lo[3]),
    .e_shift_lo  (e_shift_lo[3]),
    .w_look      (w_look[3]),
    .e_look      (e_look[3]),
    .w_word_sign (w_word_sign[3]),
    .e_word_sign (e_word_sign[3]),
    .w_scan      (w_scan[3]),
    .e_scan      (e_scan[3]),
    .e_cmp       (e_cmp[3]),
    .w_cmp       (w_cmp[3]),
    .e_shift_hi  (e_shift_hi[3]),
    .w_shift_hi  (w_shift_hi[3])
  );

  iex_tile u_tile4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd4),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[4]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      (ds_gate),
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[4]),
    .n_flags     (tile_flags[4]),
    .s_result    (tile_result[4]),
    .w_add_carry (w_add_carry[4]),
    .e_add_carry (e_add_carry[4]),
    .w_add_sign  (w_add_sign[4]),
    .e_add_sign  (e_add_sign[4]),
    .w_gate_sign (w_gate_sign[4]),
    .e_gate_sign (e_gate_sign[4]),
    .w_shamt     (w_shamt[4]),
    .e_shamt     (e_shamt[4]),
    .w_shift_lo  (w_shift_lo[4]),
    .e_shift_lo  (e_shift_lo[4]),
    .w_look      (w_look[4]),
    .e_look      (e_look[4]),
    .w_word_sign (w_word_sign[4]),
    .e_word_sign (e_word_sign[4]),
    .w_scan      (w_scan[4]),
    .e_scan      (e_scan[4]),
    .e_cmp       (e_cmp[4]),
    .w_cmp       (w_cmp[4]),
    .e_shift_hi  (e_shift_hi[4]),
    .w_shift_hi  (w_shift_hi[4])
  );

  iex_tile u_tile5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd5),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[5]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      (ds_gate),
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[5]),
    .n_flags     (tile_flags[5]),
    .s_result    (tile_result[5]),
    .w_add_carry (w_add_carry[5]),
    .e_add_carry (e_add_carry[5]),
    .w_add_sign  (w_add_sign[5]),
    .e_add_sign  (e_add_sign[5]),
    .w_gate_sign (w_gate_sign[5]),
    .e_gate_sign (e_gate_sign[5]),
    .w_shamt     (w_shamt[5]),
    .e_shamt     (e_shamt[5]),
    .w_shift_lo  (w_shift_lo[5]),
    .e_shift_lo  (e_shift_lo[5]),
    .w_look      (w_look[5]),
    .e_look      (e_look[5]),
    .w_word_sign (w_word_sign[5]),
    .e_word_sign (e_word_sign[5]),
    .w_scan      (w_scan[5]),
    .e_scan      (e_scan[5]),
    .e_cmp       (e_cmp[5]),
    .w_cmp       (w_cmp[5]),
    .e_shift_hi  (e_shift_hi[5]),
    .w_shift_hi  (w_shift_hi[5])
  );

  iex_tile u_tile6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd6),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[6]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      (ds_gate),
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[6]),
    .n_flags     (tile_flags[6]),
    .s_result    (tile_result[6]),
    .w_add_carry (w_add_carry[6]),
    .e_add_carry (e_add_carry[6]),
    .w_add_sign  (w_add_sign[6]),
    .e_add_sign  (e_add_sign[6]),
    .w_gate_sign (w_gate_sign[6]),
    .e_gate_sign (e_gate_sign[6]),
    .w_shamt     (w_shamt[6]),
    .e_shamt     (e_shamt[6]),
    .w_shift_lo  (w_shift_lo[6]),
    .e_shift_lo  (e_shift_lo[6]),
    .w_look      (w_look[6]),
    .e_look      (e_look[6]),
    .w_word_sign (w_word_sign[6]),
    .e_word_sign (e_word_sign[6]),
    .w_scan      (w_scan[6]),
    .e_scan      (e_scan[6]),
    .e_cmp       (e_cmp[6]),
    .w_cmp       (w_cmp[6]),
    .e_shift_hi  (e_shift_hi[6]),
    .w_shift_hi  (w_shift_hi[6])
  );

  iex_tile u_tile7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .n_pos       (3'd7),
    .n_rs1       (ds_rs1),
    .n_rs2       (ds_rs2),
    .n_rr_sel    (ds_rr_select),
    .n_imm_sel   (ds_imm_select),
    .n_imm       (tile_imm[7]),
    .n_ex_sel    (ds_ex_select),
    .n_ctl       (ds_control),
    .n_gate      (ds_gate),
    .n_wr_valid  (write_valid),
    .n_wr_dest   (write_dest),
    .n_ld_valid  (load_write),
    .n_ld_dest   (ldwb_dest),
    .n_ld_data   (tile_ld_data[7]),
    .n_flags     (tile_flags[7]),
    .s_result    (tile_result[7]),
    .w_add_carry (w_add_carry[7]),
    .e_add_carry (e_add_carry[7]),
    .w_add_sign  (w_add_sign[7]),
    .e_add_sign  (e_add_sign[7]),
    .w_gate_sign (w_gate_sign[7]),
    .e_gate_sign (e_gate_sign[7]),
    .w_shamt     (w_shamt[7]),
    .e_shamt     (e_shamt[7]),
    .w_shift_lo  (w_shift_lo[7]),
    .e_shift_lo  (e_shift_lo[7]),
    .w_look      (w_look[7]),
    .e_look      (e_look[7]),
    .w_word_sign (w_word_sign[7]),
    .e_word_sign (e_word_sign[7]),
    .w_scan      (w_scan[7]),
    .e_scan      (e_scan[7]),
    .e_cmp       (e_cmp[7]),
    .w_cmp       (w_cmp[7]),
    .e_shift_hi  (e_shift_hi[7]),
    .w_shift_hi  (w_shift_hi[7])
  );

endmodule
