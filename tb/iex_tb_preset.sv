// Top for the runs that deposit state inside dut, which sign-off's benches may not do: the
// counter preset of the counter_wrap run and the power-up states of the power_up runs.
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

  // POWER-UP STATE
  // Every register of the counter handshake on both sides, the synchronizer stages included, and
  // the slave's response registers take the bits of tb.powerup_bits at once, as at power-up; the
  // core reset synchronizer does so only when tb.powerup_reset_sync is set. Bit by bit:
  //   slave   0 pause, 1 restarted, 3:2 request_tag, 7:4 request_select, 8 request_write,
  //           9 sent, 13:10 held_select, 14 held_write, 15 hreadyout, 16 hresp, 18:17 mode,
  //           19 mode_write, 21:20 u_core_ready_sync, 23:22 u_paused_sync, 25:24 u_restarted_sync,
  //           29:26 the taken_tag synchronizers (stage 1 and 2 of bit 0, then of bit 1),
  //           33:30 the answered_tag synchronizers
  //   counters 34 ready, 36:35 seen_before, 38:37 answered_tag, 40:39 taken_tag, 41 paused,
  //           42 paused_restarted, 46:43 the request_tag synchronizers, 48:47 u_pause_sync,
  //           50:49 u_tag_restarted_sync
  //   core reset synchronizer 52:51 (stage 1, stage 2)
  // Where a synchronizer pair is listed, the lower bit is stage 1.
  always @(posedge tb.powerup_request) begin
    logic [63:0] b;
    b = tb.powerup_bits;
    tb.dut.u_ahb_slave.pause = b[0];
    tb.dut.u_ahb_slave.restarted = b[1];
    tb.dut.u_ahb_slave.request_tag = b[3:2];
    tb.dut.u_ahb_slave.request_select = b[7:4];
    tb.dut.u_ahb_slave.request_write = b[8];
    tb.dut.u_ahb_slave.sent = b[9];
    tb.dut.u_ahb_slave.held_select = b[13:10];
    tb.dut.u_ahb_slave.held_write = b[14];
    tb.dut.u_ahb_slave.ahb_hreadyout = b[15];
    tb.dut.u_ahb_slave.ahb_hresp = b[16];
    tb.dut.u_ahb_slave.mode = b[18:17];
    tb.dut.u_ahb_slave.mode_write = b[19];
    tb.dut.u_ahb_slave.u_core_ready_sync.stage1 = b[20];
    tb.dut.u_ahb_slave.u_core_ready_sync.stage2 = b[21];
    tb.dut.u_ahb_slave.u_paused_sync.stage1 = b[22];
    tb.dut.u_ahb_slave.u_paused_sync.stage2 = b[23];
    tb.dut.u_ahb_slave.u_restarted_sync.stage1 = b[24];
    tb.dut.u_ahb_slave.u_restarted_sync.stage2 = b[25];
    tb.dut.u_ahb_slave.gen_tag_sync[0].u_taken_sync.stage1 = b[26];
    tb.dut.u_ahb_slave.gen_tag_sync[0].u_taken_sync.stage2 = b[27];
    tb.dut.u_ahb_slave.gen_tag_sync[1].u_taken_sync.stage1 = b[28];
    tb.dut.u_ahb_slave.gen_tag_sync[1].u_taken_sync.stage2 = b[29];
    tb.dut.u_ahb_slave.gen_tag_sync[0].u_answered_sync.stage1 = b[30];
    tb.dut.u_ahb_slave.gen_tag_sync[0].u_answered_sync.stage2 = b[31];
    tb.dut.u_ahb_slave.gen_tag_sync[1].u_answered_sync.stage1 = b[32];
    tb.dut.u_ahb_slave.gen_tag_sync[1].u_answered_sync.stage2 = b[33];
    tb.dut.u_counters.ready = b[34];
    tb.dut.u_counters.seen_before = b[36:35];
    tb.dut.u_counters.answered_tag = b[38:37];
    tb.dut.u_counters.taken_tag = b[40:39];
    tb.dut.u_counters.paused = b[41];
    tb.dut.u_counters.paused_restarted = b[42];
    tb.dut.u_counters.gen_request_sync[0].u_request_sync.stage1 = b[43];
    tb.dut.u_counters.gen_request_sync[0].u_request_sync.stage2 = b[44];
    tb.dut.u_counters.gen_request_sync[1].u_request_sync.stage1 = b[45];
    tb.dut.u_counters.gen_request_sync[1].u_request_sync.stage2 = b[46];
    tb.dut.u_counters.u_pause_sync.stage1 = b[47];
    tb.dut.u_counters.u_pause_sync.stage2 = b[48];
    tb.dut.u_counters.u_tag_restarted_sync.stage1 = b[49];
    tb.dut.u_counters.u_tag_restarted_sync.stage2 = b[50];
    if (tb.powerup_reset_sync) begin
      tb.dut.u_reset_sync.u_sync.stage1 = b[51];
      tb.dut.u_reset_sync.u_sync.stage2 = b[52];
    end
    tb.powerup_done++;
  end

endmodule
