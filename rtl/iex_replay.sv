// Replay control: in-flight stages of every lane, width check, cancels and the result registers.
module iex_replay
  import iex_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,

  // DS STATE
  input  logic [LANES-1:0]                      ds_valid,
  input  logic [LANES-1:0][PREG_BITS-1:0]       ds_dest,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]      ds_index,
  input  logic [LANES-1:0]                      ds_narrow,
  input  logic [LANES-1:0][1:0][3:0]            ds_link_stage,
  input  logic [LANES-1:0][1:0][1:0]            ds_link_lane,
  input  logic [LANES-1:0]                      ds_poison,

  // OPERATIONS IN FLIGHT
  output logic [4:0][LANES-1:0]                 flight_valid,   // RR, EX1, EX2, EX3, WB
  output logic [4:0][LANES-1:0][PREG_BITS-1:0]  flight_dest,

  // EX3 FROM THE TILES
  input  logic [TILES-1:0][LANES-1:0][2:0]      flags,          // {bit 7, all ones, all zeros}
  input  logic [TILES-1:0][LANES-1:0][7:0]      result,

  // EX3 WRITES
  output logic [LANES-1:0]                      write_valid,
  output logic [LANES-1:0][PREG_BITS-1:0]       write_dest,
  output logic [LANES-1:0]                      write_cancel,

  // WB
  output logic [LANES-1:0]                      res_valid,
  output logic [LANES-1:0][63:0]                res_data,
  output logic [LANES-1:0][PREG_BITS-1:0]       res_dest,
  output logic [LANES-1:0][1:0]                 res_width,
  output logic [LANES-1:0]                      res_mispredict,
  output logic [LANES-1:0]                      cancel_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0]      cancel_index
);

  // STAGE REGISTERS, RR TO EX3
  localparam int EX3 = 3;

  logic [3:0][LANES-1:0]                 stage_valid;
  logic [3:0][LANES-1:0][PREG_BITS-1:0]  stage_dest;
  logic [3:0][LANES-1:0][ENTRY_BITS-1:0] stage_index;
  logic [3:0][LANES-1:0]                 stage_narrow;
  logic [3:0][LANES-1:0][1:0][3:0]       stage_link_stage;
  logic [3:0][LANES-1:0][1:0][1:0]       stage_link_lane;
  logic [3:0][LANES-1:0]                 stage_poison;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], ds_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_dest <= {stage_dest[2:0], ds_dest};
    stage_index <= {stage_index[2:0], ds_index};
    stage_narrow <= {stage_narrow[2:0], ds_narrow};
    stage_link_stage <= {stage_link_stage[2:0], ds_link_stage};
    stage_link_lane <= {stage_link_lane[2:0], ds_link_lane};
    stage_poison <= {stage_poison[2:0], ds_poison};
  end

  assign flight_valid[3:0] = stage_valid;
  assign flight_dest[3:0] = stage_dest;
  assign flight_valid[4] = res_valid | cancel_valid;
  assign flight_dest[4] = res_dest;

  assign write_valid = stage_valid[EX3];
  assign write_dest = stage_dest[EX3];

  // WIDTH CLASS FROM THE TILE FLAGS
  logic [LANES-1:0]      fits_8;
  logic [LANES-1:0]      fits_16;
  logic [LANES-1:0]      fits_32;
  logic [LANES-1:0][1:0] width;
  logic [LANES-1:0][63:0] result_word;

  for (genvar l = 0; l < LANES; l++) begin : gen_width
    logic [TILES-1:0] top_bit;
    logic [TILES-1:0] all_ones;
    logic [TILES-1:0] all_zeros;

    for (genvar k = 0; k < TILES; k++) begin : gen_byte
      assign top_bit[k] = flags[k][l][2];
      assign all_ones[k] = flags[k][l][1];
      assign all_zeros[k] = flags[k][l][0];
      assign result_word[l][8*k +: 8] = result[k][l];
    end

    assign fits_8[l] = top_bit[0] ? &all_ones[7:1] : &all_zeros[7:1];
    assign fits_16[l] = top_bit[1] ? &all_ones[7:2] : &all_zeros[7:2];
    assign fits_32[l] = top_bit[3] ? &all_ones[7:4] : &all_zeros[7:4];
    assign width[l][1] = !fits_16[l];
    assign width[l][0] = !fits_32[l] || (fits_16[l] && !fits_8[l]);
  end

  // CANCEL HISTORY
  // Entry j holds each lane's cancel from the end of its EX3 j + 1 cycles ago, so a link at
  // distance d reads entry d - 1. The wide bit of the latest result is res_width[1].
  logic [2:0][LANES-1:0] cancel_older;
  logic [3:0][LANES-1:0] cancel_history;
  logic [LANES-1:0]      wide_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cancel_older <= '0;
    end else begin
      cancel_older <= {cancel_older[1:0], cancel_valid};
    end
  end

  assign cancel_history = {cancel_older, cancel_valid};

  for (genvar m = 0; m < LANES; m++) begin : gen_wide
    assign wide_last[m] = res_width[m][1];
  end

  // EX3 CANCEL, FROM REGISTERED STATE ONLY
  for (genvar l = 0; l < LANES; l++) begin : gen_cancel
    logic [1:0] source_cancel;

    for (genvar s = 0; s < 2; s++) begin : gen_source
      logic [LANES-1:0] lane;
      logic [3:0]       producer_cancel;

      for (genvar m = 0; m < LANES; m++) begin : gen_lane
        assign lane[m] = stage_link_lane[EX3][l][s] == 2'(m);
      end
      for (genvar d = 0; d < 4; d++) begin : gen_distance
        assign producer_cancel[d] = |(lane & cancel_history[d]);
      end
      assign source_cancel[s] = |(stage_link_stage[EX3][l][s] & producer_cancel) || (stage_link_stage[EX3][l][s][0] && |(lane & wide_last));
    end

    assign write_cancel[l] = stage_poison[EX3][l] || |source_cancel;
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_valid <= '0;
      cancel_valid <= '0;
      res_mispredict <= '0;
    end else begin
      res_valid <= stage_valid[EX3] & ~write_cancel;
      cancel_valid <= stage_valid[EX3] & write_cancel;
      res_mispredict <= stage_valid[EX3] & ~write_cancel & stage_narrow[EX3] & ~fits_16;
    end
  end

  always_ff @(posedge clk) begin
    res_dest <= stage_dest[EX3];
    res_width <= width;
    cancel_index <= stage_index[EX3];
    res_data <= result_word;
  end

endmodule
