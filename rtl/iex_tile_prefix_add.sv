// Byte adder with both carry-ins, built as a Sklansky prefix tree of carry pairs.
module iex_tile_prefix_add (
  input  logic [7:0]       a,
  input  logic [7:0]       b,
  output logic [7:0]       sum_zero,   // carry in 0
  output logic [7:0]       sum_one,    // carry in 1
  output logic [1:0]       pair        // {carry out with carry in 0, with carry in 1}
);

  // A pair is {generate, generate or propagate}: the carry out of a group for carry in 0 and 1.
  function automatic logic [1:0] combine(logic [1:0] high, logic [1:0] low);
    combine[1] = high[1] | (high[0] & low[1]);
    combine[0] = high[1] | (high[0] & low[0]);
  endfunction

  // The levels are kept as nets, so that mapping keeps the tree and does not fold it into a
  // ripple chain.
  logic [7:0]       propagate;
  logic [7:0][1:0]  bit_pair;
  (* keep *)
  logic [7:0][1:0]  level1;        // groups of 2, bits i down to 2*(i/2)
  (* keep *)
  logic [7:0][1:0]  level2;        // groups of 4
  (* keep *)
  logic [7:0][1:0]  prefix;        // bits i down to 0

  // BIT PAIRS
  for (genvar i = 0; i < 8; i++) begin : g_bit
    assign propagate[i] = a[i] ^ b[i];
    assign bit_pair[i] = {a[i] & b[i], a[i] | b[i]};
  end

  // LEVEL 1
  for (genvar i = 0; i < 8; i++) begin : g_level1
    if (i % 2 == 1) begin : g_join
      assign level1[i] = combine(bit_pair[i], bit_pair[i-1]);
    end else begin : g_pass
      assign level1[i] = bit_pair[i];
    end
  end

  // LEVEL 2
  for (genvar i = 0; i < 8; i++) begin : g_level2
    if (i % 4 >= 2) begin : g_join
      assign level2[i] = combine(level1[i], level1[(i/4)*4+1]);
    end else begin : g_pass
      assign level2[i] = level1[i];
    end
  end

  // LEVEL 3
  for (genvar i = 0; i < 8; i++) begin : g_level3
    if (i >= 4) begin : g_join
      assign prefix[i] = combine(level2[i], level2[3]);
    end else begin : g_pass
      assign prefix[i] = level2[i];
    end
  end

  // SUMS
  assign sum_zero[0] = propagate[0];
  assign sum_one[0] = ~propagate[0];

  for (genvar i = 1; i < 8; i++) begin : g_sum
    assign sum_zero[i] = propagate[i] ^ prefix[i-1][1];
    assign sum_one[i] = propagate[i] ^ prefix[i-1][0];
  end

  assign pair = prefix[7];

endmodule
