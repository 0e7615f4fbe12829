// One lane of a tile, from the late bypass in RR to the full result register.
module iex_tile_lane
  import iex_pkg::*;
#(
  parameter bit SHIFT = 1'b1                              // lane executes shifts
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [2:0]                        pos,
  input  logic [TILES-1:0]                  position,        // one-hot pos

  // DS CONTROLS
  input  logic [1:0][LANES-1:0]             rr_sel,
  input  logic                              imm_sel,
  input  logic [7:0]                        imm,
  input  logic [1:0][BYP_INPUTS-1:0]        ex_sel,
  input  logic [CTL_BITS-1:0]               ctl,
  input  logic                              gate,

  // SOURCES AND RESULTS
  input  logic [1:0][7:0]                   read_data,       // register file, sources 1 and 2
  input  logic [LANES-1:0][7:0]             early_results,   // one-cycle results of every lane
  input  logic [LANES-1:0][7:0]             full_results,    // bypass copies
  input  logic [LANES-1:0][7:0]             write_results,   // register file copies
  output logic [7:0]                        early_result,
  output logic [7:0]                        full_result,
  output logic [7:0]                        write_result,
  output logic [7:0]                        south_result,
  output logic [2:0]                        flags,           // {bit 7, all ones, all zeros}

  // EASTWARD CROSSINGS
  input  logic                              w_add_carry,
  output logic                              e_add_carry,
  input  logic [SIGN_HOPS-1:0]              w_add_sign,
  output logic [SIGN_HOPS-1:0]              e_add_sign,
  input  logic [SIGN_HOPS-1:0][1:0]         w_gate_sign,
  output logic [SIGN_HOPS-1:0][1:0]         e_gate_sign,
  input  logic [SHAMT_HOPS-1:0][5:0]        w_shamt,
  output logic [SHAMT_HOPS-1:0][5:0]        e_shamt,
  input  logic [ROW_BYTES-1:0][7:0]         w_shift_lo,
  output logic [ROW_BYTES-1:0][7:0]         e_shift_lo,
  input  logic [ROW_PAIRS-1:0][1:0]         w_look,
  output logic [ROW_PAIRS-1:0][1:0]         e_look,
  input  logic [WORD_HOPS-1:0]              w_word_sign,
  output logic [WORD_HOPS-1:0]              e_word_sign,

  // WESTWARD CROSSINGS
  input  logic [ROW_PAIRS-1:0][1:0]         e_cmp,
  output logic [ROW_PAIRS-1:0][1:0]         w_cmp,
  input  logic [ROW_BYTES-1:0][7:0]         e_shift_hi,
  output logic [ROW_BYTES-1:0][7:0]         w_shift_hi
);

  logic                           first;      // byte 0
  logic                           second;     // byte 1
  logic                           upper;      // bytes 2 to 7
  logic                           upper_word; // bytes 4 to 7
  logic                           top_byte;   // byte 7

  logic                           add_sign;   // bit 15 of byte 1's narrow sum
  logic [1:0]                     gate_sign;  // bit 15 of each operand in byte 1
  logic                           word_sign;  // bit 31 of the 32-bit sum

  logic [1:0][LANES-1:0]          rr_sel_rr;
  logic                           imm_sel_rr;
  logic [7:0]                     imm_rr;
  logic [1:0][BYP_INPUTS-1:0]     ex_sel_rr;
  logic [CTL_BITS-1:0]            ctl_rr;
  logic                           gate_rr;

  logic [1:0][7:0]                rr_value;
  logic [1:0][7:0]                operand_next;
  logic                           operand_clk;
  logic [1:0][7:0]                operand;

  logic [1:0][BYP_INPUTS-1:0]     ex_sel_ex1;
  logic [CTL_BITS-1:0]            ctl_ex1;
  logic                           gated_ex1;  // operands are the sign of bit 15
  logic [1:0]                     sign_ex1;   // bit 7 of each operand in byte 1
  logic                           flip_a_ex1; // invert bit 7 of source 1
  logic                           flip_b_ex1; // invert bit 7 of source 2

  logic [1:0][7:0]                bypassed;
  logic [7:0]                     source_a;   // ungated
  logic [7:0]                     source_b;
  logic [7:0]                     gated_a;    // copied sign when gated
  logic [7:0]                     gated_b;
  logic [7:0]                     addend_a;
  logic [7:0]                     addend_b;
  logic [7:0]                     adder_zero;
  logic [7:0]                     adder_one;
  logic [1:0]                     adder_pair;
  logic                           sign_a;
  logic                           sign_b;
  logic [7:0]                     gated_zero;
  logic [7:0]                     gated_one;
  logic [1:0]                     gated_pair;
  logic [7:0]                     sum_zero;
  logic [7:0]                     sum_one;
  logic [1:0]                     pair;
  logic                           carry_in;
  logic                           narrow_carry;
  logic                           sign_zero;
  logic                           sign_one;
  logic [7:0]                     narrow_sum;
  logic [7:0]                     add_byte;
  logic [7:0][1:0]                compare_pairs;
  logic [1:0]                     compare_all;
  logic                           less;
  logic [7:0]                     compare_byte;
  logic [7:0]                     shift_byte;
  logic [7:0]                     early_next;

  logic [7:0]                     sum_zero_ex2;
  logic [7:0]                     sum_one_ex2;
  logic [1:0]                     pair_ex2;
  logic                           carry_in_ex2;
  logic                           add_ex2;
  logic                           word_ex2;
  logic [7:0][1:0]                look_pairs;
  logic [1:0]                     look_all;
  logic                           carry;
  logic [1:0]                     near_pair;  // bytes pos-1 and pos-2 joined
  logic                           near_carry; // carry out of byte pos-3, carry in below it
  logic                           word_carry; // carry into byte 3, valid in byte 3 only
  logic [7:0]                     full_add;
  logic [7:0]                     word_add;
  logic [7:0]                     full_next;

  // POSITION
  assign first = position[0];
  assign second = position[1];
  assign upper = ~(position[0] | position[1]);
  assign upper_word = |position[7:4];
  assign top_byte = position[7];

  // SIGNS FROM THE ROW
  // Hop h of a west bus comes from byte pos-1-h, so the hop from the starting byte is picked
  // by position alone. Bytes up to the starting byte pick none and never use the sign.
  always_comb begin
    add_sign = 1'b0;
    gate_sign = 2'b00;
    for (int h = 0; h < SIGN_HOPS; h++) begin
      add_sign = add_sign | (position[SIGN_BYTE+1+h] & w_add_sign[h]);
      gate_sign = gate_sign | ({2{position[SIGN_BYTE+1+h]}} & w_gate_sign[h]);
    end
  end

  always_comb begin
    word_sign = 1'b0;
    for (int h = 0; h < WORD_HOPS; h++) begin
      word_sign = word_sign | (position[WORD_BYTE+1+h] & w_word_sign[h]);
    end
  end

  // DS REGISTERS
  always_ff @(posedge clk) begin
    rr_sel_rr <= rr_sel;
    imm_sel_rr <= imm_sel;
    imm_rr <= imm;
    ex_sel_rr <= ex_sel;
    ctl_rr <= ctl;
    gate_rr <= gate;
  end

  // RR LATE BYPASS
  for (genvar s = 0; s < 2; s++) begin : g_late
    logic [7:0] value;

    always_comb begin
      value = (rr_sel_rr[s] == '0) ? read_data[s] : 8'h00;
      for (int m = 0; m < LANES; m++) begin
        value = value | ({8{rr_sel_rr[s][m]}} & write_results[m]);
      end
    end

    assign rr_value[s] = value;
  end

  assign operand_next[0] = rr_value[0];
  assign operand_next[1] = imm_sel_rr ? imm_rr : rr_value[1];

  // OPERAND REGISTERS
  iex_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (~(gate_rr & upper)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
  end

  // A gated operand selects no bypass input and takes the copied sign after the bypass.
  always_ff @(posedge clk) begin
    ex_sel_ex1 <= (gate_rr & upper) ? '0 : ex_sel_rr;
    ctl_ex1 <= ctl_rr;
    gated_ex1 <= gate_rr & upper;
  end

  // Byte 1 never gates its operands, so a plain flop holds the sign it sends east, apart from
  // the operand register so that it drives the port alone. Other bytes send zero and keep the
  // bus quiet.
  always_ff @(posedge clk) begin
    sign_ex1[0] <= second & operand_next[0][7];
    sign_ex1[1] <= second & operand_next[1][7];
  end

  // The signed compare inverts both sign bits in byte 7. Its flips are registered apart from
  // the control word, whose flops drive the whole byte, so that bit 7 of each addend meets one
  // XOR from a lightly loaded flop.
  always_ff @(posedge clk) begin
    flip_a_ex1 <= top_byte & ctl_rr[CTL_SLT] & ctl_rr[CTL_SIGNED];
    flip_b_ex1 <= (top_byte & ctl_rr[CTL_SLT] & ctl_rr[CTL_SIGNED]) ^ ctl_rr[CTL_SUB];
  end

  // EX1 BYPASS
  for (genvar s = 0; s < 2; s++) begin : g_bypass
    logic [BYP_INPUTS-1:0][7:0] inputs;
    logic [7:0]                 value;

    assign inputs = {operand[s], full_results, early_results};

    always_comb begin
      value = 8'h00;
      for (int i = 0; i < BYP_INPUTS; i++) begin
        value = value | ({8{ex_sel_ex1[s][i]}} & inputs[i]);
      end
    end

    assign bypassed[s] = value;
  end

  assign source_a = bypassed[0];
  assign source_b = bypassed[1];

  // OPERAND GATING
  // Only the logic unit and the dual sums see the copied sign. Compares, shifts and the narrow
  // add never run gated, so the sign is kept off every crossing that they drive.
  assign gated_a = source_a | {8{gated_ex1 & gate_sign[0]}};
  assign gated_b = source_b | {8{gated_ex1 & gate_sign[1]}};

  assign e_gate_sign = {w_gate_sign[SIGN_HOPS-2:0], sign_ex1};

  // ADDER
  assign addend_a = {source_a[7] ^ flip_a_ex1, source_a[6:0]};
  assign addend_b = {source_b[7] ^ flip_b_ex1, source_b[6:0] ^ {7{ctl_ex1[CTL_SUB]}}};

  iex_tile_prefix_add u_add (
    .a        (addend_a),
    .b        (addend_b),
    .sum_zero (adder_zero),
    .sum_one  (adder_one),
    .pair     (adder_pair)
  );

  // NARROW ADD
  // Only byte 1 reads the carry, so the carry out is always formed with byte 0's own carry in
  // and never with the carry from the west.
  assign carry_in = first & ctl_ex1[CTL_SUB];
  assign narrow_carry = carry_in | (~first & w_add_carry);
  assign narrow_sum = narrow_carry ? adder_one : adder_zero;
  assign e_add_carry = carry_in ? adder_pair[0] : adder_pair[1];

  // Byte 1 forms both candidates of its sign before the carry from byte 0 arrives, so that the
  // carry meets a single select on its way east. Byte 0 never sets second, which makes this
  // the sign of narrow_sum. Other bytes send zero.
  assign sign_zero = second & adder_zero[7];
  assign sign_one = second & adder_one[7];
  assign e_add_sign = {w_add_sign[SIGN_HOPS-2:0], w_add_carry ? sign_one : sign_zero};
  assign add_byte = ({8{upper}} & {8{add_sign}}) | ({8{~upper}} & narrow_sum);

  // COMPARE
  // The pairs of the higher bytes pass through on plain wires, and byte 0 combines all eight.
  assign w_cmp = {e_cmp[ROW_PAIRS-2:0], adder_pair};

  assign compare_pairs = {e_cmp, adder_pair};

  iex_tile_carry_tree u_compare (
    .pairs (compare_pairs),
    .group (compare_all)
  );

  assign less = ~(compare_all[1] | compare_all[0]);
  assign compare_byte = {7'b0, less & first};

  // SHIFT
  if (SHIFT) begin : g_shift
    iex_tile_shift u_shift (
      .pos        (pos),
      .position   (position),
      .left       (ctl_ex1[CTL_SLL]),
      .right      (ctl_ex1[CTL_SRL]),
      .word       (ctl_ex1[CTL_WORD]),
      .arithmetic (ctl_ex1[CTL_SIGNED]),
      .operand    (source_a),
      .own_amount (source_b[5:0]),
      .result     (shift_byte),
      .w_shamt    (w_shamt),
      .e_shamt    (e_shamt),
      .w_shift_lo (w_shift_lo),
      .e_shift_lo (e_shift_lo),
      .e_shift_hi (e_shift_hi),
      .w_shift_hi (w_shift_hi)
    );
  end else begin : g_no_shift
    assign shift_byte = 8'h00;
    assign e_shamt = '0;
    assign e_shift_lo = '0;
    assign w_shift_hi = '0;
  end

  // DUAL SUMS
  // A gated add sums two sign bytes, so its sums and pair follow from the copied signs alone.
  assign sign_a = gate_sign[0];
  assign sign_b = gate_sign[1] ^ ctl_ex1[CTL_SUB];
  assign gated_zero = {{7{sign_a | sign_b}}, sign_a ^ sign_b};
  assign gated_one = {{7{sign_a & sign_b}}, ~(sign_a ^ sign_b)};
  assign gated_pair = {sign_a & sign_b, sign_a | sign_b};

  assign sum_zero = gated_ex1 ? gated_zero : adder_zero;
  assign sum_one = gated_ex1 ? gated_one : adder_one;
  assign pair = gated_ex1 ? gated_pair : adder_pair;

  // EARLY RESULT
  assign early_next = ({8{ctl_ex1[CTL_ADD]}} & add_byte)
                    | ({8{ctl_ex1[CTL_AND]}} & (gated_a & gated_b))
                    | ({8{ctl_ex1[CTL_OR]}} & (gated_a | gated_b))
                    | ({8{ctl_ex1[CTL_XOR]}} & (gated_a ^ gated_b))
                    | ({8{ctl_ex1[CTL_SLT]}} & compare_byte)
                    | shift_byte;

  always_ff @(posedge clk) begin
    early_result <= early_next;
    sum_zero_ex2 <= sum_zero;
    sum_one_ex2 <= sum_one;
    pair_ex2 <= pair;
    carry_in_ex2 <= ctl_ex1[CTL_SUB];
    add_ex2 <= ctl_ex1[CTL_ADD];
    word_ex2 <= ctl_ex1[CTL_WORD];
  end

  // EX2 LOOKAHEAD
  // Index 0 of the lower pairs is byte pos-1. Byte 0 sees seven neutral pairs {0, 1}. The
  // carry in of byte 0 enters the tree as the lowest pair, beyond the farthest byte.
  assign e_look = {w_look[ROW_PAIRS-2:0], pair_ex2};

  always_comb begin
    look_pairs[0] = {carry_in_ex2, carry_in_ex2};
    for (int i = 0; i < ROW_PAIRS; i++) begin
      look_pairs[ROW_PAIRS-i] = w_look[i];
    end
  end

  iex_tile_carry_tree u_look (
    .pairs (look_pairs),
    .group (look_all)
  );

  assign carry = look_all[1];
  assign full_add = carry ? sum_one_ex2 : sum_zero_ex2;

  // WORD SIGN
  // Byte 3 has only three lower bytes, so its carry is the group of their pairs and the carry
  // in, joined in two levels apart from the eight-pair tree. Every byte sends the bit 7 that
  // this carry selects, and only the hop from byte 3 is picked.
  assign near_pair[1] = w_look[0][1] | (w_look[0][0] & w_look[1][1]);
  assign near_pair[0] = w_look[0][1] | (w_look[0][0] & w_look[1][0]);
  assign near_carry = w_look[2][1] | (w_look[2][0] & carry_in_ex2);
  assign word_carry = near_pair[1] | (near_pair[0] & near_carry);
  assign e_word_sign = {w_word_sign[WORD_HOPS-2:0], word_carry ? sum_one_ex2[7] : sum_zero_ex2[7]};
  assign word_add = (word_ex2 & upper_word) ? {8{word_sign}} : full_add;
  assign full_next = add_ex2 ? word_add : early_result;

  // FULL RESULT
  // Each load group gets its own copy: the EX1 bypass, the register file with the RR bypass,
  // and the south port. The width flags are formed here and registered.
  (* keep *)
  always_ff @(posedge clk) begin
    full_result <= full_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write_result <= full_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    south_result <= full_next;
  end

  always_ff @(posedge clk) begin
    flags <= {full_next[7], &full_next, ~|full_next};
  end

endmodule
