// Front end of one lane: grant and dispatch registers, payload memory, decode and bypass selects.
module iex_issue
  import iex_pkg::*;
#(
  parameter bit SHIFTS = 1'b1                                      // lane executes shifts
) (
  input  logic                                       clk,
  input  logic                                       core_reset,    // active while cluster_ready is low

  // SCHEDULER
  input  logic                                       disp_valid,
  input  logic [ENTRY_BITS-1:0]                      disp_index,
  input  logic [63:0]                                disp_payload,
  input  logic                                       iss_valid,
  input  logic [ENTRY_BITS-1:0]                      iss_index,

  // OPERATIONS IN FLIGHT
  input  logic [4:0][LANES-1:0]                      flight_valid,  // RR, EX1, EX2, EX3, WB
  input  logic [4:0][LANES-1:0][PREG_BITS-1:0]       flight_dest,
  input  logic [1:0][LOAD_PORTS-1:0]                 load_valid,    // loads on ldwb_ one and two cycles ago
  input  logic [1:0][LOAD_PORTS-1:0][PREG_BITS-1:0]  load_dest,

  // TAG AND POISON READ
  output logic [1:0][PREG_BITS-1:0]                  source,        // rs1, rs2
  input  logic [1:0]                                 source_wide,   // tag of 32 or 64 bits
  input  logic [1:0]                                 source_poison,

  input  logic                                       gate_enable,

  // DS CONTROLS TO THE TILES
  output logic [1:0][LANES-1:0]                      rr_select,
  output logic                                       imm_select,
  output logic [31:0]                                imm,
  output logic [1:0][BYP_INPUTS-1:0]                 ex_select,
  output logic [CTL_BITS-1:0]                        control,
  output logic                                       gate,

  // DS STATE TO THE REPLAY STAGES
  output logic                                       ds_valid,
  output logic [PREG_BITS-1:0]                       ds_dest,
  output logic [ENTRY_BITS-1:0]                      ds_index,
  output logic                                       ds_narrow,     // predicted 8 or 16 bits
  output logic [1:0][3:0]                            ds_link_stage, // one-hot distance 1 to 4, zero if unlinked
  output logic [1:0][1:0]                            ds_link_lane,
  output logic                                       ds_poison
);

  // GRANT AND DISPATCH REGISTERS
  logic                  pr_valid;
  logic [ENTRY_BITS-1:0] pr_index;
  logic                  pr_write;
  logic [ENTRY_BITS-1:0] pr_write_index;
  logic [63:0]           pr_write_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pr_valid <= 1'b0;
      pr_write <= 1'b0;
    end else begin
      pr_valid <= iss_valid;
      pr_write <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pr_index <= iss_index;
    pr_write_index <= disp_index;
    pr_write_data <= disp_payload;
  end

  // PAYLOAD READ
  logic [63:0] read_data;

  iex_payload_ram u_payload_ram (
    .clk          (clk),
    .write_enable (pr_write),
    .write_index  (pr_write_index),
    .write_data   (pr_write_data),
    .read_enable  (pr_valid),
    .read_index   (pr_index),
    .read_data    (read_data)
  );

  // The memory returns the old word when one entry is written and read on one edge, while a
  // grant in the dispatch cycle must see the new one. The dispatch word is forwarded instead.
  logic        ds_forward;
  logic [63:0] ds_forward_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ds_valid <= 1'b0;
    end else begin
      ds_valid <= pr_valid;
    end
  end

  always_ff @(posedge clk) begin
    ds_index <= pr_index;
    ds_forward <= pr_write && pr_write_index == pr_index;
    ds_forward_data <= pr_write_data;
  end

  // PAYLOAD FIELDS
  logic [63:0] payload;
  opcode_t     opcode;

  assign payload = ds_forward ? ds_forward_data : read_data;
  assign opcode = opcode_t'(payload[PL_OPCODE_LSB +: 5]);
  assign imm_select = payload[PL_IMM_SEL];
  assign imm = payload[PL_IMM_LSB +: 32];
  assign ds_dest = payload[PL_RD_LSB +: PREG_BITS];
  assign ds_narrow = !payload[PL_WIDTH_LSB + 1];
  assign source[0] = payload[PL_RS1_LSB +: PREG_BITS];
  assign source[1] = payload[PL_RS2_LSB +: PREG_BITS];

  // DECODE
  always_comb begin
    control = '0;
    case (opcode)
      OP_ADD: begin
        control[CTL_ADD] = 1'b1;
      end
      OP_SUB: begin
        control[CTL_ADD] = 1'b1;
        control[CTL_SUB] = 1'b1;
      end
      OP_AND: begin
        control[CTL_AND] = 1'b1;
      end
      OP_OR: begin
        control[CTL_OR] = 1'b1;
      end
      OP_XOR: begin
        control[CTL_XOR] = 1'b1;
      end
      OP_SLT: begin
        control[CTL_SUB] = 1'b1;
        control[CTL_SLT] = 1'b1;
        control[CTL_SIGNED] = 1'b1;
      end
      OP_SLTU: begin
        control[CTL_SUB] = 1'b1;
        control[CTL_SLT] = 1'b1;
      end
      OP_ADDW: begin
        control[CTL_ADD] = 1'b1;
        control[CTL_WORD] = 1'b1;
      end
      OP_SUBW: begin
        control[CTL_ADD] = 1'b1;
        control[CTL_SUB] = 1'b1;
        control[CTL_WORD] = 1'b1;
      end
      OP_SLL: begin
        control[CTL_SLL] = SHIFTS;
      end
      OP_SRL: begin
        control[CTL_SRL] = SHIFTS;
      end
      OP_SRA: begin
        control[CTL_SRL] = SHIFTS;
        control[CTL_SIGNED] = SHIFTS;
      end
      OP_SLLW: begin
        control[CTL_SLL] = SHIFTS;
        control[CTL_WORD] = SHIFTS;
      end
      OP_SRLW: begin
        control[CTL_SRL] = SHIFTS;
        control[CTL_WORD] = SHIFTS;
      end
      OP_SRAW: begin
        control[CTL_SRL] = SHIFTS;
        control[CTL_SIGNED] = SHIFTS;
        control[CTL_WORD] = SHIFTS;
      end
      default: ;                                                   // opcodes 15 to 31 give zero
    endcase
  end

  // SPECIFIER COMPARE
  // One match bit per source, stage and lane, then a priority select: the nearest stage first
  // and the highest lane within a stage. An immediate source matches nothing.
  function automatic logic [1:0] lane_number(input logic [LANES-1:0] one_hot);
    lane_number = 2'd0;
    for (int m = 0; m < LANES; m++) begin
      lane_number = lane_number | ({2{one_hot[m]}} & 2'(m));
    end
  endfunction

  logic [1:0]                 source_used;
  logic [1:0][4:0][LANES-1:0] match;
  logic [1:0][4:0]            stage_hit;
  logic [1:0][3:0][LANES-1:0] last_lane;       // highest matching lane of each link stage
  logic [1:0][3:0][LANES-1:0] link_lane;
  logic [1:0]                 linked;

  assign source_used[0] = 1'b1;
  assign source_used[1] = !imm_select;

  for (genvar s = 0; s < 2; s++) begin : gen_source
    for (genvar d = 0; d < 5; d++) begin : gen_stage
      for (genvar m = 0; m < LANES; m++) begin : gen_lane
        assign match[s][d][m] = source_used[s] && flight_valid[d][m] && flight_dest[d][m] == source[s];
      end
      assign stage_hit[s][d] = |match[s][d];
    end

    for (genvar d = 0; d < 4; d++) begin : gen_link
      for (genvar m = 0; m < LANES - 1; m++) begin : gen_lane
        assign last_lane[s][d][m] = match[s][d][m] && !(|match[s][d][LANES-1:m+1]);
      end
      assign last_lane[s][d][LANES-1] = match[s][d][LANES-1];
      if (d == 0) begin : gen_nearest
        assign ds_link_stage[s][d] = stage_hit[s][d];
      end else begin : gen_farther
        assign ds_link_stage[s][d] = stage_hit[s][d] && !(|stage_hit[s][d-1:0]);
      end
      assign link_lane[s][d] = {LANES{ds_link_stage[s][d]}} & last_lane[s][d];
    end

    assign linked[s] = |stage_hit[s][3:0];
    assign ds_link_lane[s] = lane_number(link_lane[s][0] | link_lane[s][1] | link_lane[s][2] | link_lane[s][3]);

    // BYPASS SELECTS
    for (genvar m = 0; m < LANES; m++) begin : gen_select
      assign ex_select[s][BYP_EARLY + m] = last_lane[s][0][m];
      assign ex_select[s][BYP_FULL + m] = last_lane[s][1][m] && !stage_hit[s][0];
      assign rr_select[s][m] = last_lane[s][2][m] && !stage_hit[s][0] && !stage_hit[s][1];
    end
    assign ex_select[s][BYP_OPERAND] = !stage_hit[s][0] && !stage_hit[s][1];
  end

  // POISON OF UNLINKED SOURCES
  assign ds_poison = |(source_poison & source_used & ~linked);

  // OPERAND GATING
  logic [1:0][1:0][LOAD_PORTS-1:0] load_match;
  logic [1:0]                      source_narrow;
  logic                            imm_narrow;
  logic                            gate_operation;

  for (genvar s = 0; s < 2; s++) begin : gen_gate
    for (genvar j = 0; j < 2; j++) begin : gen_load_stage
      for (genvar p = 0; p < LOAD_PORTS; p++) begin : gen_port
        assign load_match[s][j][p] = load_valid[j][p] && load_dest[j][p] == source[s];
      end
    end
    assign source_narrow[s] = !(|stage_hit[s]) && !(|load_match[s]) && !source_poison[s] && !source_wide[s];
  end

  assign imm_narrow = &imm[31:15] || !(|imm[31:15]);
  assign gate_operation = control[CTL_ADD] || control[CTL_AND] || control[CTL_OR] || control[CTL_XOR];
  assign gate = gate_enable && gate_operation && source_narrow[0] && (imm_select ? imm_narrow : source_narrow[1]);

endmodule
