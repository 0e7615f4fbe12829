module iex_tb_preset;

  import iex_tb_pkg::*;

  iex_tb tb ();

  // COUNTER PRESET
  // The deposit lands at a falling edge of clk, so the counters load it at the next rising edge.
  always @(negedge tb.clk) begin
    if (tb.preset_request && !tb.preset_done) begin
      for (int i = 0; i < COUNTERS; i++)
        if (tb.preset_valid[i])
          tb.dut.u_counters.count[i] = tb.preset_value[i];
      tb.preset_done = 1'b1;
    end
  end

endmodule
