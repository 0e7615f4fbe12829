`timescale 1ns/1ps

module x_reset_tb;
  import iex_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.0;
  localparam int RESET_CYCLES = 12;
  localparam int ACTED_CYCLES = 4;      // core cycles after rst_n falls, synchronizer included
  localparam int WATCH_CYCLES = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [LANES-1:0] disp_valid = '0;
  logic [LANES*ENTRY_BITS-1:0] disp_index = '0;
  logic [LANES*64-1:0] disp_payload = '0;
  logic [LANES-1:0] iss_valid = '0;
  logic [LANES*ENTRY_BITS-1:0] iss_index = '0;
  logic [LOAD_PORTS-1:0] ldwb_valid = '0;
  logic [LOAD_PORTS*PREG_BITS-1:0] ldwb_dest = '0;
  logic [LOAD_PORTS*64-1:0] ldwb_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS+TOP_CHAINS-1:0] scan_in = '0;

  logic [LANES-1:0] res_valid;
  logic [LANES*64-1:0] res_data;
  logic [LANES*PREG_BITS-1:0] res_dest;
  logic [LANES*2-1:0] res_width;
  logic [LANES-1:0] cancel_valid;
  logic [LANES*ENTRY_BITS-1:0] cancel_index;
  logic cluster_ready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [SCAN_CHAINS+TOP_CHAINS-1:0] scan_out;

  iex_cluster dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // WATCHERS
  // Outputs are sampled at the falling edge, half a cycle after they change.
  bit core_acted = 1'b0;
  bit fabric_acted = 1'b0;
  bit results_seen = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int full_samples = 0;
  int cycle = 0;
  int results = 0;
  int cancels = 0;

  task automatic unknown(string name, string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s is %s", cycle, name, text);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (core_acted) begin
      core_samples++;
      if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(cancel_valid)) unknown("cancel_valid", $sformatf("%b", cancel_valid));
      if ($isunknown(cluster_ready)) unknown("cluster_ready", $sformatf("%b", cluster_ready));
    end
    if (!results_seen && cluster_ready === 1'b1 && |res_valid === 1'b1) begin
      results_seen = 1'b1;
      $display("first results in cycle %0d: res_valid %b", cycle, res_valid);
    end
    if (results_seen) begin
      full_samples++;
      results += $countones(res_valid);
      cancels += $countones(cancel_valid);
      if ($isunknown(res_data)) unknown("res_data", $sformatf("%h", res_data));
      if ($isunknown(res_dest)) unknown("res_dest", $sformatf("%h", res_dest));
      if ($isunknown(res_width)) unknown("res_width", $sformatf("%b", res_width));
      if ($isunknown(cancel_index)) unknown("cancel_index", $sformatf("%h", cancel_index));
      if ($isunknown(ahb_hrdata)) unknown("ahb_hrdata", $sformatf("%h", ahb_hrdata));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (fabric_acted) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // STIMULUS
  function automatic logic [63:0] payload(logic [4:0] opcode, logic imm_sel, logic [1:0] pred_width,
                                          int rd, int rs1, int rs2, logic [31:0] imm);
    return {imm, 8'(rs2), 8'(rs1), 8'(rd), pred_width, imm_sel, opcode};
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  initial begin
    // BOTH RESETS
    // Every input is known from time 0 and both clocks run throughout.
    fork
      begin
        core_cycles(ACTED_CYCLES);
        core_acted = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        fabric_acted = 1'b1;
      end
    join
    core_cycles(RESET_CYCLES - ACTED_CYCLES);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait (cluster_ready === 1'b1);
    core_cycles(2);

    // LOADS
    // Two load ports fill the source registers, since the register file has no reset.
    ldwb_valid = 2'b11;
    ldwb_dest = {7'(2), 7'(1)};
    ldwb_data = {64'h0000_0000_0000_0021, 64'h0000_0001_0000_0005};
    core_cycles(1);
    ldwb_dest = {7'(4), 7'(3)};
    ldwb_data = {64'hffff_ffff_ffff_fff0, 64'h0000_0000_0000_0003};
    core_cycles(1);
    ldwb_valid = '0;

    // DISPATCH
    // Lane 0 is predicted 8 bits wide and gives 64, so lane 1's dependent a cycle later is
    // cancelled and replayed.
    disp_valid = '1;
    disp_index = {6'(3), 6'(2), 6'(1), 6'(0)};
    disp_payload = {payload(5'd4, 1'b0, 2'd0, 13, 3, 4, 32'd0),
                    payload(5'd2, 1'b1, 2'd1, 12, 2, 0, 32'hff),
                    payload(5'd9, 1'b1, 2'd3, 11, 2, 0, 32'd4),
                    payload(5'd0, 1'b1, 2'd0, 10, 1, 0, 32'd7)};
    core_cycles(1);
    disp_valid = 4'b0010;
    disp_index = {18'd0, 6'(4)};
    disp_payload[127:64] = payload(5'd0, 1'b1, 2'd3, 14, 10, 0, 32'd1);
    core_cycles(1);
    disp_valid = '0;

    // GRANTS
    iss_valid = '1;
    iss_index = {6'(3), 6'(2), 6'(1), 6'(0)};
    core_cycles(1);
    iss_valid = 4'b0010;
    iss_index = {18'd0, 6'(4)};
    core_cycles(1);
    iss_valid = '0;
    fork
      ahb_read(12'h000);
      core_cycles(12);
    join
    iss_valid = 4'b0010;
    iss_index = {18'd0, 6'(4)};
    core_cycles(1);
    iss_valid = '0;
    ahb_read(12'h030);
    core_cycles(WATCH_CYCLES);

    // VERDICT
    if (results < 5 || cancels < 1) begin
      errors++;
      $display("ERROR the traffic gave %0d results and %0d cancels, expected 5 and 1", results, cancels);
    end
    $display("%0d control samples after reset, %0d samples of every output after the first results, %0d results, %0d cancels, %0d errors",
             core_samples, full_samples, results, cancels, errors);
    if (errors == 0)
      $display("X-RESET PASS");
    else
      $display("X-RESET FAIL");
    $finish;
  end

  initial begin
    #(5000);
    $display("ERROR watchdog");
    $display("X-RESET FAIL");
    $finish;
  end
endmodule
