// Three-level tree that joins eight carry pairs, element 0 lowest, into the pair of the whole group.
module iex_tile_carry_tree (
  input  logic [7:0][1:0]  pairs,
  output logic [1:0]       group
);

  function automatic logic [1:0] combine(logic [1:0] high, logic [1:0] low);
    combine[1] = high[1] | (high[0] & low[1]);
    combine[0] = high[1] | (high[0] & low[0]);
  endfunction

  // Both levels are kept as nets, so that mapping keeps three levels.
  (* keep *)
  logic [3:0][1:0] level1;
  (* keep *)
  logic [1:0][1:0] level2;

  assign level1[0] = combine(pairs[1], pairs[0]);
  assign level1[1] = combine(pairs[3], pairs[2]);
  assign level1[2] = combine(pairs[5], pairs[4]);
  assign level1[3] = combine(pairs[7], pairs[6]);

  assign level2[0] = combine(level1[1], level1[0]);
  assign level2[1] = combine(level1[3], level1[2]);

  assign group = combine(level2[1], level2[0]);

endmodule
