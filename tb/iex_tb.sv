`include "iex_tb_pkg.svh"

module iex_tb;

  import iex_pkg::*;
  import iex_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  real clk_period = 1.111;
  real hclk_period = 2.0;
  real hclk_phase = 0.737;                        // unrelated to the clk phase
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // CLUSTER PORTS
  logic [LANES-1:0] disp_valid = '0;
  logic [LANES*ENTRY_BITS-1:0] disp_index = '0;
  logic [LANES*64-1:0] disp_payload = '0;
  logic [LANES-1:0] iss_valid = '0;
  logic [LANES*ENTRY_BITS-1:0] iss_index = '0;
  logic [LOAD_PORTS-1:0] ldwb_valid = '0;
  logic [LOAD_PORTS*PREG_BITS-1:0] ldwb_dest = '0;
  logic [LOAD_PORTS*64-1:0] ldwb_data = '0;
  logic [LANES-1:0] res_valid;
  logic [LANES*64-1:0] res_data;
  logic [LANES*PREG_BITS-1:0] res_dest;
  logic [LANES*2-1:0] res_width;
  logic [LANES-1:0] cancel_valid;
  logic [LANES*ENTRY_BITS-1:0] cancel_index;
  logic cluster_ready;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS+TOP_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS+TOP_CHAINS-1:0] scan_out;

  iex_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .disp_valid    (disp_valid),
    .disp_index    (disp_index),
    .disp_payload  (disp_payload),
    .iss_valid     (iss_valid),
    .iss_index     (iss_index),
    .ldwb_valid    (ldwb_valid),
    .ldwb_dest     (ldwb_dest),
    .ldwb_data     (ldwb_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_dest      (res_dest),
    .res_width     (res_width),
    .cancel_valid  (cancel_valid),
    .cancel_index  (cancel_index),
    .cluster_ready (cluster_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  cluster_model model;
  scheduler planner;
  rng_t rng;
  rng_t ahb_rng;
  stim_t stage;
  string test_name = "";
  int seed = 1;
  int cycle = 0;
  int hcycle = 0;
  bit monitor_on = 1'b0;
  int bench_errors = 0;
  int bench_checks = 0;
  bit traffic_run = 1'b0;
  bit reader_run = 1'b0;

  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR cycle %0d (hclk %0d): %s", cycle, hcycle, text);
  endfunction

  function automatic void check(bit ok, string text);
    bench_checks++;
    if (!ok)
      fail(text);
  endfunction

  // STIMULUS, DRIVEN AT THE FALLING EDGE OF CLK
  always @(negedge clk) begin
    if (stage != null) begin
      disp_valid = stage.disp_valid;
      disp_index = stage.disp_index_bus();
      disp_payload = stage.disp_payload_bus();
      iss_valid = stage.iss_valid;
      iss_index = stage.iss_index_bus();
      ldwb_valid = stage.ldwb_valid;
      ldwb_dest = stage.ldwb_dest_bus();
      ldwb_data = stage.ldwb_data_bus();
      stage.clear();
    end
  end

  // Test code stages the inputs of the current cycle a quarter period after the
  // rising edge, once the model has taken the previous cycle.
  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #(clk_period / 4.0);
    end
  endtask

  task automatic htick(int n = 1);
    repeat (n) begin
      @(posedge hclk);
      #(hclk_period / 4.0);
    end
  endtask

  // COUNT_EN AS SEEN ON CLK
  // A MODE change reaches clk two or three cycles after its hclk edge, so counts
  // made in the cycles around it may or may not be taken.
  real mode_time[$];
  bit mode_count[$];
  bit count_settled = 1'b1;

  function automatic void mode_changed(logic [1:0] value);
    mode_time.push_back($realtime);
    mode_count.push_back(value[1]);
  endfunction

  function automatic void count_enable(output bit sure, output bit maybe);
    real window;
    window = 4.5 * clk_period;
    while (mode_time.size() > 0 && mode_time[0] <= $realtime - window) begin
      count_settled = mode_count[0];
      void'(mode_time.pop_front());
      void'(mode_count.pop_front());
    end
    sure = count_settled;
    maybe = count_settled;
    foreach (mode_count[i]) begin
      sure = sure && mode_count[i];
      maybe = maybe || mode_count[i];
    end
  endfunction

  // DIRECTED EXPECTATIONS
  typedef struct {
    int at;
    int lane;
    int kind;
    bit check_value;
    logic [63:0] data;
    int dest;
    int width;
    int index;
    string name;
  } expect_t;

  expect_t expects[$];

  function automatic void expect_kind(int lane, int at, int kind, int index, string name);
    expect_t e;
    e.at = at;
    e.lane = lane;
    e.kind = kind;
    e.check_value = 1'b0;
    e.data = '0;
    e.dest = -1;
    e.width = -1;
    e.index = index;
    e.name = name;
    expects.push_back(e);
  endfunction

  function automatic void expect_value(int lane, int at, logic [63:0] data, int dest, int width, string name);
    expect_t e;
    e.at = at;
    e.lane = lane;
    e.kind = KIND_RESULT;
    e.check_value = 1'b1;
    e.data = data;
    e.dest = dest;
    e.width = width;
    e.index = -1;
    e.name = name;
    expects.push_back(e);
  endfunction

  function automatic void check_expects(int c);
    expect_t keep[$];
    foreach (expects[i]) begin
      expect_t e;
      int kind;
      e = expects[i];
      if (e.at > c) begin
        keep.push_back(e);
        continue;
      end
      if (e.at < c) begin
        fail($sformatf("%s: expectation for cycle %0d never checked", e.name, e.at));
        continue;
      end
      kind = res_valid[e.lane] ? KIND_RESULT : cancel_valid[e.lane] ? KIND_CANCEL : KIND_NONE;
      check(kind == e.kind, $sformatf("%s: lane %0d reports kind %0d, expected %0d", e.name, e.lane, kind, e.kind));
      if (kind == KIND_CANCEL && e.index >= 0)
        check(int'(cancel_index[e.lane*ENTRY_BITS +: ENTRY_BITS]) == e.index,
              $sformatf("%s: cancel_index %0d, expected %0d", e.name, cancel_index[e.lane*ENTRY_BITS +: ENTRY_BITS], e.index));
      if (kind == KIND_RESULT && e.check_value) begin
        check(res_data[e.lane*64 +: 64] === e.data,
              $sformatf("%s: res_data %h, expected %h", e.name, res_data[e.lane*64 +: 64], e.data));
        if (e.dest >= 0)
          check(int'(res_dest[e.lane*PREG_BITS +: PREG_BITS]) == e.dest,
                $sformatf("%s: res_dest %0d, expected %0d", e.name, res_dest[e.lane*PREG_BITS +: PREG_BITS], e.dest));
        if (e.width >= 0)
          check(int'(res_width[e.lane*2 +: 2]) == e.width,
                $sformatf("%s: res_width %0d, expected %0d", e.name, res_width[e.lane*2 +: 2], e.width));
      end
    end
    expects = keep;
  endfunction

  // LATENCY, GRANT TO REPORT
  int grant_fifo[LANES][$];
  int latency_min = 1000000;
  int latency_max = 0;
  int latency_count = 0;

  function automatic void measure_latency(int c);
    for (int l = 0; l < LANES; l++) begin
      if (res_valid[l] || cancel_valid[l]) begin
        if (grant_fifo[l].size() == 0) begin
          fail($sformatf("lane %0d reports with no grant outstanding", l));
        end else begin
          int latency;
          latency = c - grant_fifo[l].pop_front();
          latency_count++;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
      if (iss_valid[l])
        grant_fifo[l].push_back(c);
      while (grant_fifo[l].size() > 0 && grant_fifo[l][0] < c - 64) begin
        fail($sformatf("lane %0d: the grant of cycle %0d was never reported", l, grant_fifo[l][0]));
        void'(grant_fifo[l].pop_front());
      end
    end
  endfunction

  // LIGHT MONITOR
  // Long runs check every lane against a table of results per entry and count
  // RESULTS for the counter model, without the full model.
  bit light = 1'b0;
  logic [63:0] light_expect[LANES][ENTRIES];
  int light_dest[LANES][ENTRIES];
  int light_entry[RING][LANES];
  int light_results = 0;

  function automatic void light_step(int c, bit sure, bit maybe);
    for (int l = 0; l < LANES; l++) begin
      int e;
      bit ok;
      e = light_entry[(c - LATENCY) % RING][l];
      bench_checks++;
      if (e < 0) begin
        ok = !res_valid[l] && !cancel_valid[l];
      end else begin
        ok = res_valid[l] && !cancel_valid[l] && res_data[l*64 +: 64] === light_expect[l][e]
             && int'(res_dest[l*PREG_BITS +: PREG_BITS]) == light_dest[l][e]
             && res_width[l*2 +: 2] == width_class(light_expect[l][e]);
      end
      if (!ok)
        fail($sformatf("lane %0d: res_valid %0d cancel_valid %0d data %h dest %0d width %0d for entry %0d",
                       l, res_valid[l], cancel_valid[l], res_data[l*64 +: 64], res_dest[l*PREG_BITS +: PREG_BITS],
                       res_width[l*2 +: 2], e));
      if (res_valid[l]) begin
        light_results++;
        if (maybe)
          model.counts.count(COUNT_RESULTS, sure);
      end
      light_entry[c % RING][l] = iss_valid[l] ? int'(iss_index[l*ENTRY_BITS +: ENTRY_BITS]) : -1;
    end
    model.counts.end_cycle(c);
  endfunction

  // CORE MONITOR
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  real ready_change_time = -1000.0;
  real rst_change_time = -1000.0;
  logic ready_seen = 1'b0;

  always @(posedge clk) begin
    bit sure;
    bit maybe;
    if (rst_n) begin
      rst_high_edges++;
      rst_low_edges = 0;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end
    if (!monitor_on && !rst_n && rst_low_edges >= 6)
      monitor_on = 1'b1;

    if (monitor_on) begin
      // SYNCHRONIZED CORE RESET
      if (!rst_n && rst_low_edges >= 3)
        check(!cluster_ready, $sformatf("cluster_ready high with rst_n low for %0d edges", rst_low_edges));
      if (rst_n && rst_high_edges <= 2)
        check(!cluster_ready, $sformatf("cluster_ready high %0d edges after rst_n rose", rst_high_edges));
      if (rst_n && rst_high_edges >= 3)
        check(cluster_ready, $sformatf("cluster_ready low %0d edges after rst_n rose", rst_high_edges));

      count_enable(sure, maybe);
      if (light) begin
        light_step(cycle, sure, maybe);
      end else begin
        model.step(cycle, cluster_ready, disp_valid, disp_index, disp_payload, iss_valid, iss_index,
                   ldwb_valid, ldwb_dest, ldwb_data, res_valid, res_data, res_dest, res_width,
                   cancel_valid, cancel_index, sure, maybe);
        if (cluster_ready) begin
          measure_latency(cycle);
        end else begin
          for (int l = 0; l < LANES; l++)
            grant_fifo[l].delete();
        end
      end
      check_expects(cycle);
      if (model.errors + bench_errors > 40) begin
        $display("ERROR too many errors, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    end

    if (cluster_ready !== ready_seen)
      ready_change_time = $realtime;
    ready_seen = cluster_ready;
    cycle++;
  end

  // rst_n is asynchronous, so it moves at a chosen point inside the clk cycle.
  task automatic core_reset_assert(real fraction);
    @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b0;
    rst_change_time = $realtime;
    model.rst_fall = cycle;
  endtask

  task automatic core_reset_release(real fraction);
    @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b1;
    rst_change_time = $realtime;
  endtask

  // hresetn changes just after an hclk edge, as from the fabric's own synchronizer.
  task automatic fabric_reset_set(logic value);
    @(posedge hclk);
    #0.1;
    hresetn = value;
  endtask

  // AHB MASTER, FABRIC AND DEFAULT SLAVE
  // The fabric decodes address bit 12 to the cluster (0) or to a default slave
  // with wait states (1) and muxes the data-phase slave's HREADYOUT onto HREADY.
  localparam logic [11:0] A_MODE = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_MISPREDICT = 12'h010;
  localparam logic [11:0] A_CANCEL = 12'h020;
  localparam logic [11:0] A_RESULTS = 12'h030;
  localparam logic [1:0] T_IDLE = 2'b00;
  localparam logic [1:0] T_BUSY = 2'b01;
  localparam logic [1:0] T_NONSEQ = 2'b10;

  typedef struct {
    bit to_dut;
    logic [11:0] addr;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    int waits;
    int id;
  } ahb_req_t;

  typedef struct {
    bit done;
    bit aborted;
    logic [31:0] rdata;
    bit error;
    int waits;
    int accept_hcycle;
    int accept_cycle;                    // clk cycles at the address phase and at the end
    int done_cycle;
  } ahb_rsp_t;

  ahb_req_t ahb_queue[$];
  ahb_rsp_t ahb_rsp[int];
  int ahb_ids = 0;
  bit address_valid = 1'b0;
  ahb_req_t address_phase;
  bit data_valid = 1'b0;
  ahb_req_t data_phase;
  int data_waits = 0;
  bit select_dut = 1'b0;
  bit select_dut_next = 1'b0;
  bit other_busy = 1'b0;
  int other_wait = 0;
  logic other_hreadyout = 1'b1;
  bit reset_probe = 1'b0;

  assign ahb_hready = select_dut ? ahb_hreadyout : other_hreadyout;

  always @(posedge hclk) begin
    hcycle++;
    if (!hresetn) begin
      if (data_valid)
        ahb_rsp[data_phase.id].aborted = 1'b1;
      if (address_valid)
        ahb_rsp[address_phase.id].aborted = 1'b1;
      data_valid = 1'b0;
      address_valid = 1'b0;
      select_dut_next = 1'b0;
      other_busy = 1'b0;
      other_wait = 0;
    end else if (ahb_hready) begin
      if (data_valid) begin
        ahb_rsp[data_phase.id].done = 1'b1;
        ahb_rsp[data_phase.id].rdata = select_dut ? ahb_hrdata : {20'hdef00, data_phase.addr};
        ahb_rsp[data_phase.id].error = select_dut ? ahb_hresp : 1'b0;
        ahb_rsp[data_phase.id].waits = data_waits;
        ahb_rsp[data_phase.id].done_cycle = cycle;
      end
      data_valid = 1'b0;
      other_busy = 1'b0;
      select_dut_next = address_valid && address_phase.to_dut;
      if (address_valid) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        data_waits = 0;
        ahb_rsp[address_phase.id].accept_hcycle = hcycle;
        ahb_rsp[address_phase.id].accept_cycle = cycle;
        if (!address_phase.to_dut && address_phase.trans[1]) begin
          other_busy = 1'b1;
          other_wait = address_phase.waits;
        end
        address_valid = 1'b0;
      end
    end else begin
      data_waits++;
      if (other_busy && other_wait > 0)
        other_wait--;
    end
  end

  always @(negedge hclk) begin
    select_dut = select_dut_next;
    other_hreadyout = !(other_busy && other_wait > 0);
    if (!address_valid && hresetn && ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_valid = 1'b1;
    end
    if (reset_probe && !hresetn) begin
      ahb_hsel = 1'b1;
      ahb_haddr = A_MODE;
      ahb_htrans = T_NONSEQ;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_hwdata = '0;
    end else begin
      if (address_valid) begin
        ahb_hsel = address_phase.to_dut;
        ahb_haddr = address_phase.addr;
        ahb_htrans = address_phase.trans;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = T_IDLE;
      end
      if (data_valid)
        ahb_hwdata = data_phase.wdata;
    end
  end

  function automatic ahb_req_t request(bit to_dut, logic [11:0] addr, logic [1:0] trans, bit write,
                                       logic [2:0] size, logic [31:0] wdata, int waits);
    ahb_req_t r;
    r.to_dut = to_dut;
    r.addr = addr;
    r.trans = trans;
    r.write = write;
    r.size = size;
    r.wdata = wdata;
    r.waits = waits;
    r.id = 0;
    return r;
  endfunction

  function automatic int ahb_send(ahb_req_t r);
    ahb_rsp_t blank;
    blank.done = 1'b0;
    blank.aborted = 1'b0;
    blank.rdata = '0;
    blank.error = 1'b0;
    blank.waits = 0;
    blank.accept_hcycle = -1;
    blank.accept_cycle = -1;
    blank.done_cycle = -1;
    r.id = ahb_ids;
    ahb_ids++;
    ahb_rsp[r.id] = blank;
    ahb_queue.push_back(r);
    return r.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_rsp_t response);
    int guard;
    guard = 0;
    while (!ahb_rsp[id].done && !ahb_rsp[id].aborted && guard < 300) begin
      @(negedge hclk);
      guard++;
    end
    if (guard >= 300)
      fail($sformatf("AHB transfer %0d never ends", id));
    response = ahb_rsp[id];
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_rsp_t response;
    int id;
    id = ahb_send(request(1'b1, addr, T_NONSEQ, 1'b0, 3'd2, '0, 0));
    ahb_wait(id, response);
    data = response.rdata;
    error = response.error;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    ahb_rsp_t response;
    int id;
    id = ahb_send(request(1'b1, addr, T_NONSEQ, 1'b1, 3'd2, data, 0));
    ahb_wait(id, response);
    error = response.error;
  endtask

  // AHB MONITOR
  // Checks every transfer that the cluster takes against the register map,
  // the response rules and the bench's own counts.
  bit ahb_on = 1'b0;
  int hreset_edges = 0;
  bit seen_busy = 1'b0;
  bit seen_idle = 1'b0;
  logic [11:0] seen_addr = '0;
  bit seen_write = 1'b0;
  logic [2:0] seen_size = '0;
  int seen_cycle = 0;
  real seen_time = 0.0;
  int seen_waits = 0;
  bit seen_error_cycle = 1'b0;
  bit seen_expect_error = 1'b0;
  bit seen_clearing = 1'b0;
  logic [1:0] mode_model = 2'b11;
  int ahb_checks = 0;
  int counter_reads = 0;
  int ahb_errors = 0;

  function automatic void ahb_check(bit ok, string text);
    ahb_checks++;
    if (!ok) begin
      ahb_errors++;
      $display("ERROR hclk %0d (cycle %0d): AHB %s", hcycle, cycle, text);
    end
  endfunction

  function automatic int counter_index(logic [11:0] addr);
    if (addr >= A_MISPREDICT && addr <= A_MISPREDICT + 12'hc && addr[1:0] == 2'b00)
      return int'(addr[3:2]);
    if (addr >= A_CANCEL && addr <= A_CANCEL + 12'hc && addr[1:0] == 2'b00)
      return COUNT_CANCEL + int'(addr[3:2]);
    if (addr == A_RESULTS)
      return COUNT_RESULTS;
    return -1;
  endfunction

  // STATUS.CORE_READY follows cluster_ready within 8 clk and 8 hclk cycles while
  // hresetn is high, and a tag restart in a fabric reset holds it at 0 for up to 18
  // clk and 16 hclk cycles after hresetn rises, so it is known once rst_n and
  // cluster_ready have been still for the first time and hresetn for the second.
  // hresetn changes just after an hclk edge, so the falling edge after it dates the change to
  // within half an hclk cycle, which the record takes as the edge before.
  real hresetn_change_time = -1000.0;
  logic hresetn_before = 1'b0;

  always @(negedge hclk) begin
    if (hresetn !== hresetn_before)
      hresetn_change_time = $realtime - hclk_period / 2.0;
    hresetn_before = hresetn;
  end

  function automatic bit ready_sure(real since);
    real last;
    last = ready_change_time > rst_change_time ? ready_change_time : rst_change_time;
    return hresetn && last < since - 8.0 * (hclk_period + clk_period)
           && hresetn_change_time < since - (18.0 * clk_period + 16.0 * hclk_period);
  endfunction

  function automatic void ahb_response(bit error, logic [31:0] rdata, logic [31:0] wdata);
    int index;
    string what;
    index = counter_index(seen_addr);
    what = $sformatf("%s of %h (hsize %0d)", seen_write ? "write" : "read", seen_addr, seen_size);
    if (seen_size != 3'd2) begin
      ahb_check(error, $sformatf("%s answered OKAY, expected ERROR", what));
      return;
    end
    if (seen_addr == A_MODE) begin
      ahb_check(!error && seen_waits == 0, $sformatf("%s: error %0d after %0d wait states", what, error, seen_waits));
      if (seen_write) begin
        mode_model = wdata[1:0];
        mode_changed(mode_model);
      end else begin
        ahb_check(rdata == {30'd0, mode_model}, $sformatf("MODE reads %h, expected %h", rdata, mode_model));
      end
    end else if (seen_addr == A_STATUS) begin
      ahb_check(!error && seen_waits == 0, $sformatf("%s: error %0d after %0d wait states", what, error, seen_waits));
      if (!seen_write)
        ahb_check(rdata[31:1] == '0, $sformatf("STATUS reads %h, reserved bits set", rdata));
      if (!seen_write && ready_sure(seen_time))
        ahb_check(rdata[0] == ready_seen, $sformatf("STATUS reads %h with cluster_ready %0d", rdata, ready_seen));
    end else if (index >= 0) begin
      if (seen_expect_error)
        ahb_check(error, $sformatf("%s answered OKAY in core reset", what));
      else if (ready_sure(seen_time) && ready_seen)
        ahb_check(!error, $sformatf("%s answered ERROR with the core domain up", what));
      if (!error && !seen_write && ready_sure(seen_time) && ready_seen) begin
        counter_reads++;
        ahb_check(model.counts.fits(index, rdata, seen_cycle - 2, cycle - 1),
                  $sformatf("counter %0d reads %0d; cycles %0d to %0d allow%s", index, rdata,
                            seen_cycle - 2, cycle - 1, model.counts.range_text(index, seen_cycle - 2, cycle - 1)));
      end
      if (seen_clearing)
        model.counts.end_clear(index, error ? CLEAR_ERROR : CLEAR_OKAY);
    end else begin
      ahb_check(!error && seen_waits == 0, $sformatf("%s: error %0d after %0d wait states", what, error, seen_waits));
      if (!seen_write)
        ahb_check(rdata == '0, $sformatf("unmapped %h reads %h", seen_addr, rdata));
    end
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges == 1) begin
        mode_model = 2'b11;
        mode_changed(mode_model);
      end
      if (hreset_edges >= 2) begin
        ahb_on = 1'b1;
        ahb_check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == '0,
                  $sformatf("outputs in fabric reset: hreadyout %0d hresp %0d hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      if (seen_busy && seen_clearing)
        model.counts.end_clear(counter_index(seen_addr), CLEAR_CUT);
      seen_busy = 1'b0;
    end else begin
      hreset_edges = 0;
      if (ahb_on && seen_busy) begin
        if (seen_idle) begin
          ahb_check(ahb_hreadyout && !ahb_hresp, "IDLE or BUSY transfer not answered OKAY at once");
          seen_busy = 1'b0;
        end else if (!ahb_hreadyout) begin
          if (ahb_hresp) begin
            ahb_check(!seen_error_cycle, "ERROR response with more than one first cycle");
            seen_error_cycle = 1'b1;
          end else begin
            ahb_check(!seen_error_cycle, "hresp falls inside an ERROR response");
            seen_waits++;
          end
          if (seen_waits > 40) begin
            ahb_check(1'b0, $sformatf("transfer to %h waits over 40 cycles", seen_addr));
            seen_busy = 1'b0;
          end
        end else begin
          if (ahb_hresp)
            ahb_check(seen_error_cycle, "ERROR response of one cycle");
          else
            ahb_check(!seen_error_cycle, "ERROR response without its second cycle");
          ahb_response(ahb_hresp, ahb_hrdata, ahb_hwdata);
          seen_busy = 1'b0;
        end
      end
      if (ahb_on && ahb_hsel && ahb_hready) begin
        int index;
        seen_busy = 1'b1;
        seen_idle = !ahb_htrans[1];
        seen_addr = ahb_haddr;
        seen_write = ahb_hwrite;
        seen_size = ahb_hsize;
        seen_cycle = cycle;
        seen_time = $realtime;
        seen_waits = 0;
        seen_error_cycle = 1'b0;
        seen_expect_error = 1'b0;
        seen_clearing = 1'b0;
        index = counter_index(ahb_haddr);
        if (!seen_idle && index >= 0 && ahb_hsize == 3'd2) begin
          seen_expect_error = ready_sure($realtime) && !ready_seen;
          if (ahb_hwrite && !seen_expect_error) begin
            model.counts.begin_clear(index);
            seen_clearing = 1'b1;
          end
        end
      end
    end
  end

  // BACKGROUND COUNTER AND STATUS READS
  task automatic ahb_reader();
    logic [31:0] data;
    bit error;
    while (reader_run) begin
      case (ahb_rng.below(8))
        0: ahb_read(A_STATUS, data, error);
        1: ahb_read(A_MODE, data, error);
        2: ahb_read(A_RESULTS, data, error);
        3, 4: ahb_read(A_CANCEL + 12'(4 * ahb_rng.below(LANES)), data, error);
        default: ahb_read(A_MISPREDICT + 12'(4 * ahb_rng.below(LANES)), data, error);
      endcase
      htick(ahb_rng.below(5));
    end
  endtask

  // TRAFFIC FROM THE SCHEDULER
  task automatic traffic(int cycles);
    repeat (cycles) begin
      planner.plan(cycle, cluster_ready, stage);
      tick();
    end
  endtask

  task automatic traffic_background();
    tick();
    while (traffic_run) begin
      planner.plan(cycle, cluster_ready, stage);
      tick();
    end
  endtask

  // Stops new work and lets every replay finish.
  task automatic drain();
    int guard;
    planner.grant_percent = 0;
    planner.prepare_percent = 0;
    planner.load_percent = 0;
    planner.drop_prepared(cycle);
    guard = 0;
    while (!planner.idle() && guard < 400) begin
      planner.plan(cycle, cluster_ready, stage);
      tick();
      guard++;
    end
    check(planner.idle(), "replays do not finish");
    tick(LATENCY + 3);
  endtask

  // DIRECTED OPERATIONS
  int next_entry[LANES];
  int step_entry[string];
  int step_lane[string];

  function automatic logic [63:0] init_value(int r);
    case (r % 4)
      0: return 64'(r);
      1: return 64'h100 * 64'(r) + 64'd7;
      2: return 64'h0123_0000 + 64'h1_0001 * 64'(r);
      default: return 64'h0123_4567_0000_0000 ^ (64'h9e37_79b9 * 64'(r));
    endcase
  endfunction

  task automatic load_registers();
    for (int r = 0; r < PREG_COUNT; r += LOAD_PORTS) begin
      for (int p = 0; p < LOAD_PORTS; p++)
        if (r + p < PREG_COUNT)
          stage.load(p, r + p, init_value(r + p));
      tick();
    end
  endtask

  // Dispatches and grants a payload in this cycle. With kind < 0 only the model judges the outcome.
  function automatic int put(string name, int lane, logic [4:0] opcode, int rd, int rs1, int rs2,
                             logic [31:0] imm, bit imm_sel, int pred, int kind);
    int entry;
    entry = next_entry[lane];
    next_entry[lane] = (entry + 1) % ENTRIES;
    stage.dispatch(lane, entry, payload_word(opcode, rd, rs1, rs2, imm, imm_sel, pred));
    stage.grant(lane, entry);
    step_entry[name] = entry;
    step_lane[name] = lane;
    if (kind >= 0)
      expect_kind(lane, cycle + LATENCY, kind, entry, name);
    return entry;
  endfunction

  function automatic void regrant(string name, int kind);
    int lane;
    int entry;
    lane = step_lane[name];
    entry = step_entry[name];
    stage.grant(lane, entry);
    if (kind >= 0)
      expect_kind(lane, cycle + LATENCY, kind, entry, {name, " again"});
  endfunction

  function automatic void reuse(string name, logic [4:0] opcode, int rd, int rs1, int rs2,
                                logic [31:0] imm, bit imm_sel, int pred, int kind);
    int lane;
    int entry;
    lane = step_lane[name];
    entry = step_entry[name];
    stage.dispatch(lane, entry, payload_word(opcode, rd, rs1, rs2, imm, imm_sel, pred));
    stage.grant(lane, entry);
    if (kind >= 0)
      expect_kind(lane, cycle + LATENCY, kind, entry, {name, " rewritten"});
  endfunction

  // RUN END
  task automatic finish_run(bit ok, string what);
    int errors;
    int checks;
    tick(2);
    if (stage.conflicts != 0)
      fail($sformatf("%0d stimulus conflicts in the bench", stage.conflicts));
    foreach (expects[i])
      fail($sformatf("%s: expectation for cycle %0d never reached", expects[i].name, expects[i].at));
    if (!ok)
      fail(what);
    errors = model.errors + bench_errors + ahb_errors;
    checks = model.checks + bench_checks + ahb_checks;
    $display("checks %0d (model %0d, directed %0d, AHB %0d), results %0d, cancels %0d, unknown outcomes %0d, errors %0d",
             checks, model.checks, bench_checks, ahb_checks, model.results, model.cancels,
             model.unknown_outcomes, errors);
    for (int i = 0; i < CASES; i++)
      $display("COVER replay %s %0d", case_name(i), model.case_count[i]);
    if (errors == 0 && checks > 0 && model.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int window;
    int first_grant;
    int results_before;
    int grants_before;
    int results_in_window;
    int grants_in_window;
    bit error;
    string mix;
    planner.load_percent = 45;
    planner.recent_percent = 55;
    planner.prepare_percent = 20;
    planner.imm_percent = 35;
    // +width_mix=paper draws the operand widths of opcodes 0-8 from the shares of integer
    // additions whose operands both fit in 16 bits (36%) and in 32 bits (93%), section I and
    // Fig. 1(e) of "Width-Aware Fine-Grained Dynamic Supply Gating: A Design Methodology for
    // Low-Power Datapath and Memory".
    if ($value$plusargs("width_mix=%s", mix)) begin
      check(mix == "paper", $sformatf("unknown width mix '%s'", mix));
      planner.width_mix = 1'b1;
      planner.narrow_percent = 36;
      planner.word_percent = 93;
    end
    // +gating_off measures the same traffic without operand gating, for its power saving.
    // +gating_on writes MODE with gating on, so that its traffic starts in the same cycle.
    if ($test$plusargs("gating_off") || $test$plusargs("gating_on")) begin
      ahb_write(A_MODE, $test$plusargs("gating_off") ? 32'h2 : 32'h3, error);
      check(!error, "MODE write refused");
      htick(4);
    end
    traffic(100);
    window = 2000;
    first_grant = cycle;
    grants_before = planner.grants;
    traffic(LATENCY);
    results_before = model.results;
    traffic(window - LATENCY);
    grants_in_window = planner.grants - grants_before;
    traffic(LATENCY);
    results_in_window = model.results - results_before;
    drain();
    check(grants_in_window == LANES * window,
          $sformatf("workload granted %0d in %0d cycles, not four a cycle", grants_in_window, window));
    check(planner.mispredictions == 0, "workload mispredicted");
    $display("workload: %0d grants from cycle %0d, %0d results in %0d cycles, %0d loads",
             grants_in_window, first_grant, results_in_window, window, planner.loads);
    $display("workload widths: ADD %0d %0d %0d, gated opcodes %0d %0d %0d (both in 16 bits, both in 32 bits, wider)",
             planner.add_widths[0], planner.add_widths[1], planner.add_widths[2],
             planner.gated_widths[0], planner.gated_widths[1], planner.gated_widths[2]);
    $display("FIGURE ops_per_kcycle %0d", results_in_window * 1000 / window);
    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE latency_min %0d", latency_min);
    finish_run(latency_count > 0 && model.cancels == 0, "workload has cancels or no results");
  endtask

  // RUN: CHAIN
  task automatic run_chain();
    int links;
    int window_start;
    int window_end;
    int chain_results;
    int previous;
    logic [63:0] value;
    links = 1100;
    stage.load(0, 0, 64'd100);
    tick();
    previous = 0;
    value = 64'd100;
    window_start = cycle + LATENCY + 50;
    window_end = window_start + 1000;
    chain_results = 0;
    for (int k = 0; k < links; k++) begin
      int rd;
      int delta;
      int pred;
      rd = 1 + (k % 60);
      delta = rng.range(-300, 300);
      if ($signed(value) > 20000)
        delta = -rng.range(1, 300);
      if ($signed(value) < -20000)
        delta = rng.range(1, 300);
      value = value + 64'(delta);
      pred = width_class(value) == 2'd0 ? rng.below(2) : 1;
      void'(put($sformatf("chain %0d", k), 0, OP_ADD, rd, previous, 0, 32'(delta), 1'b1, pred, -1));
      expect_value(0, cycle + LATENCY, value, rd, int'(width_class(value)), $sformatf("chain %0d", k));
      previous = rd;
      tick();
      if (cycle >= window_start && cycle < window_end && res_valid[0])
        chain_results++;
    end
    tick(LATENCY + 2);
    $display("chain: %0d links, %0d results in cycles %0d to %0d", links, chain_results, window_start, window_end - 1);
    $display("FIGURE chain_per_kcycle %0d", chain_results);
    finish_run(chain_results > 0, "no chain results");
  endtask

  // RUN: ALU VECTORS
  typedef struct {
    int at;
    int lane;
    int index;
    int ra;
    int rb;
    bit imm_sel;
  } vector_grant_t;

  task automatic run_alu();
    string path;
    int fd;
    logic [207:0] vectors[0:2047];
    int queue[LANES][$];
    vector_grant_t pending[$];
    int lane_busy[LANES][int];
    // Sources rotate through the low registers, destinations use the last eight.
    localparam int SOURCE_REGS = PREG_COUNT - 8;
    int reg_free[PREG_COUNT];
    int next_reg;
    int next_dest;
    int granted;
    int guard;
    int turn;
    path = "tests/cases/alu_vectors.hex";
    void'($value$plusargs("alu_file=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_run(1'b0, $sformatf("cannot read %s", path));
      return;
    end
    $fclose(fd);
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh(path, vectors);

    // VECTOR FILE AGAINST THE BENCH MODEL
    foreach (vectors[i]) begin
      logic [7:0] op_byte;
      logic [63:0] expected;
      int lane;
      op_byte = vectors[i][207:200];
      lane = int'(op_byte[7:6]);
      if (op_byte[5] !== 1'b0 || vectors[i][7:0] > 8'd3) begin
        fail($sformatf("%s line %0d is missing or malformed", path, i));
        continue;
      end
      expected = execute(lane, op_byte[4:0], vectors[i][199:136], vectors[i][135:72]);
      check(expected === vectors[i][71:8] && width_class(expected) == vectors[i][1:0],
            $sformatf("vector %0d (lane %0d opcode %0d a %h b %h) holds %h class %0d, the bench computes %h class %0d",
                      i, lane, op_byte[4:0], vectors[i][199:136], vectors[i][135:72], vectors[i][71:8],
                      vectors[i][7:0], expected, width_class(expected)));
      queue[lane].push_back(i);
    end

    // THROUGH THE LANES
    // Operands go in through the load ports, or as the immediate where B fits one,
    // and are granted from the load's cycle to five cycles after it.
    foreach (reg_free[r])
      reg_free[r] = FAR_PAST;
    next_reg = 0;
    next_dest = 0;
    granted = 0;
    turn = 0;
    guard = 0;
    while (granted < 2048 && guard < 4000) begin
      int loads_left;
      vector_grant_t keep[$];
      guard++;
      loads_left = LOAD_PORTS;
      for (int n = 0; n < LANES && loads_left > 0; n++) begin
        int lane;
        int index;
        int need;
        bit use_imm;
        logic [63:0] b;
        int delay;
        vector_grant_t g;
        lane = (turn + n) % LANES;
        if (queue[lane].size() == 0)
          continue;
        index = queue[lane][0];
        b = vectors[index][135:72];
        use_imm = b == sext32(b[31:0]) && rng.chance(60);
        need = use_imm ? 1 : 2;
        if (need > loads_left)
          continue;
        if (reg_free[next_reg] > cycle || reg_free[(next_reg + 1) % SOURCE_REGS] > cycle)
          break;
        void'(queue[lane].pop_front());
        g.lane = lane;
        g.index = index;
        g.imm_sel = use_imm;
        g.ra = next_reg;
        next_reg = (next_reg + 1) % SOURCE_REGS;
        stage.load(LOAD_PORTS - loads_left, g.ra, vectors[index][199:136]);
        loads_left--;
        if (!use_imm) begin
          g.rb = next_reg;
          next_reg = (next_reg + 1) % SOURCE_REGS;
          stage.load(LOAD_PORTS - loads_left, g.rb, b);
          loads_left--;
        end else begin
          g.rb = rng.below(PREG_COUNT);
        end
        case (rng.below(4))
          0: delay = 0;
          1: delay = 1;
          2: delay = 2;
          default: delay = 5;
        endcase
        while (lane_busy[lane].exists(cycle + delay))
          delay++;
        g.at = cycle + delay;
        lane_busy[lane][g.at] = 1;
        reg_free[g.ra] = g.at + 3;
        if (!use_imm)
          reg_free[g.rb] = g.at + 3;
        pending.push_back(g);
      end
      turn = (turn + 1) % LANES;

      foreach (pending[i]) begin
        vector_grant_t g;
        g = pending[i];
        if (g.at == cycle) begin
          int rd;
          int rd_field;
          int entry;
          logic [7:0] op_byte;
          op_byte = vectors[g.index][207:200];
          rd = SOURCE_REGS + next_dest;
          next_dest = (next_dest + 1) % 8;
          rd_field = rng.chance(20) ? rd | (1 << PREG_BITS) : rd;
          entry = next_entry[g.lane];
          next_entry[g.lane] = (entry + 1) % ENTRIES;
          stage.dispatch(g.lane, entry, payload_word(op_byte[4:0], rd_field, g.ra, g.rb,
                                                     vectors[g.index][103:72], g.imm_sel, 3));
          stage.grant(g.lane, entry);
          expect_value(g.lane, cycle + LATENCY, vectors[g.index][71:8], rd, int'(vectors[g.index][1:0]),
                       $sformatf("vector %0d", g.index));
          granted++;
        end else begin
          keep.push_back(g);
        end
      end
      pending = keep;
      tick();
    end
    tick(LATENCY + 2);
    $display("alu: %0d vectors granted", granted);
    finish_run(granted == 2048, "not every vector was granted");
  endtask

  // RUN: REPLAY TRACE
  task automatic run_trace();
    string path;
    int fd;
    logic [743:0] lines[0:1023];
    int malformed;
    int expected;
    int disagreements;
    path = "tests/cases/replay_trace.hex";
    void'($value$plusargs("trace_file=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_run(1'b0, $sformatf("cannot read %s", path));
      return;
    end
    $fclose(fd);
    foreach (lines[i])
      lines[i] = '1;
    $readmemh(path, lines);
    malformed = 0;
    foreach (lines[i]) begin
      bit bad;
      bad = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        bad = bad || lines[i][l*68 + 64 +: 4] > 4'd1;
        bad = bad || lines[i][424 + l*80 + 76 +: 4] > 4'd2;
      end
      for (int p = 0; p < LOAD_PORTS; p++)
        bad = bad || lines[i][272 + p*76 + 72 +: 4] > 4'd1;
      if (bad) begin
        malformed++;
        fail($sformatf("%s line %0d is missing or malformed", path, i));
      end
    end
    if (malformed != 0) begin
      finish_run(1'b0, "trace file unusable");
      return;
    end

    // line 0 goes in the first cycle with cluster_ready high
    while (!cluster_ready)
      tick();
    expected = 0;
    disagreements = 0;
    for (int i = 0; i < 1024 + LATENCY + 1; i++) begin
      if (i < 1024) begin
        for (int p = 0; p < LOAD_PORTS; p++)
          if (lines[i][272 + p*76 + 72 +: 4] == 4'd1)
            stage.load(p, int'(lines[i][272 + p*76 + 64 +: 8]), lines[i][272 + p*76 +: 64]);
        for (int l = 0; l < LANES; l++) begin
          if (i == 0 && lines[0][l*68 + 64 +: 4] == 4'd1)
            stage.dispatch(l, 0, lines[0][l*68 +: 64]);
          if (i + 1 < 1024 && lines[i + 1][l*68 + 64 +: 4] == 4'd1)
            stage.dispatch(l, (i + 1) % ENTRIES, lines[i + 1][l*68 +: 64]);
          if (lines[i][l*68 + 64 +: 4] == 4'd1)
            stage.grant(l, i % ENTRIES);
          case (int'(lines[i][424 + l*80 + 76 +: 4]))
            KIND_RESULT: begin
              expect_value(l, cycle + LATENCY, lines[i][424 + l*80 + 12 +: 64],
                           int'(lines[i][424 + l*80 + 4 +: 8]), int'(lines[i][424 + l*80 +: 4]),
                           $sformatf("trace line %0d lane %0d", i, l));
              expected++;
            end
            KIND_CANCEL: begin
              expect_kind(l, cycle + LATENCY, KIND_CANCEL, i % ENTRIES, $sformatf("trace line %0d lane %0d", i, l));
              expected++;
            end
            default: begin
              if (lines[i][l*68 + 64 +: 4] == 4'd1)
                fail($sformatf("trace line %0d lane %0d has a grant and no expectation", i, l));
            end
          endcase
        end
      end
      tick();

      // the bench model against the reference model's expectation
      if (i >= 1 && i <= 1024) begin
        for (int l = 0; l < LANES; l++) begin
          op_rec op;
          int kind;
          kind = int'(lines[i - 1][424 + l*80 + 76 +: 4]);
          op = model.find(l, cycle - 2);
          if (kind == KIND_NONE || op == null)
            continue;
          if (!op.cancel_known)
            continue;
          if ((kind == KIND_CANCEL) != op.cancel
              || (kind == KIND_RESULT && op.value_known && op.value !== lines[i - 1][424 + l*80 + 12 +: 64])) begin
            disagreements++;
            fail($sformatf("trace line %0d lane %0d: the file expects %s %h, the bench model %s %h",
                           i - 1, l, kind == KIND_CANCEL ? "a cancel" : "result", lines[i - 1][424 + l*80 + 12 +: 64],
                           op.cancel ? "a cancel" : "result", op.value));
          end
        end
      end
    end
    $display("trace: %0d expectations, %0d disagreements between the trace and the bench model", expected, disagreements);
    finish_run(expected > 0, "trace holds no expectation");
  endtask

  // RUN: MISPREDICTION AND REPLAY
  typedef struct {
    int at;
    string what;                                  // "op", "again", "load", "reuse", "value", "free"
    string name;
    int lane;
    logic [4:0] opcode;
    int rd;
    int rs1;
    int rs2;
    logic [31:0] imm;
    bit imm_sel;
    int pred;
    int kind;
    logic [63:0] data;
  } step_t;

  step_t steps[$];

  function automatic void op_at(int at, string name, int lane, logic [4:0] opcode, int rd, int rs1, int rs2,
                                logic [31:0] imm, bit imm_sel, int pred, int kind);
    step_t s;
    s.at = at;
    s.what = "op";
    s.name = name;
    s.lane = lane;
    s.opcode = opcode;
    s.rd = rd;
    s.rs1 = rs1;
    s.rs2 = rs2;
    s.imm = imm;
    s.imm_sel = imm_sel;
    s.pred = pred;
    s.kind = kind;
    s.data = '0;
    steps.push_back(s);
  endfunction

  function automatic void again_at(int at, string name, int kind);
    step_t s;
    s = '{at: at, what: "again", name: name, lane: 0, opcode: '0, rd: 0, rs1: 0, rs2: 0, imm: '0,
          imm_sel: 1'b0, pred: 0, kind: kind, data: '0};
    steps.push_back(s);
  endfunction

  function automatic void load_at(int at, int port, int r, logic [63:0] data);
    step_t s;
    s = '{at: at, what: "load", name: "", lane: port, opcode: '0, rd: r, rs1: 0, rs2: 0, imm: '0,
          imm_sel: 1'b0, pred: 0, kind: 0, data: data};
    steps.push_back(s);
  endfunction

  // The entry of an earlier step gets a new payload and is granted in the same cycle.
  function automatic void reuse_at(int at, string name, logic [4:0] opcode, int rd, int rs1, int rs2,
                                   logic [31:0] imm, bit imm_sel, int pred, int kind);
    op_at(at, name, 0, opcode, rd, rs1, rs2, imm, imm_sel, pred, kind);
    steps[$].what = "reuse";
  endfunction

  function automatic void value_at(int at, int lane, logic [63:0] data, int dest, string name);
    step_t s;
    s = '{at: at, what: "value", name: name, lane: lane, opcode: '0, rd: dest, rs1: 0, rs2: 0, imm: '0,
          imm_sel: 1'b0, pred: 0, kind: KIND_RESULT, data: data};
    steps.push_back(s);
  endfunction

  function automatic void free_at(int at, int lane);
    step_t s;
    s = '{at: at, what: "free", name: "", lane: lane, opcode: '0, rd: 0, rs1: 0, rs2: 0, imm: '0,
          imm_sel: 1'b0, pred: 0, kind: 0, data: '0};
    steps.push_back(s);
  endfunction

  task automatic run_steps();
    int last;
    last = 0;
    foreach (steps[i])
      if (steps[i].at > last)
        last = steps[i].at;
    for (int k = 0; k <= last; k++) begin
      foreach (steps[i]) begin
        step_t s;
        s = steps[i];
        if (s.at != k)
          continue;
        if (s.what == "op")
          void'(put(s.name, s.lane, s.opcode, s.rd, s.rs1, s.rs2, s.imm, s.imm_sel, s.pred, s.kind));
        else if (s.what == "again")
          regrant(s.name, s.kind);
        else if (s.what == "reuse")
          reuse(s.name, s.opcode, s.rd, s.rs1, s.rs2, s.imm, s.imm_sel, s.pred, s.kind);
        else if (s.what == "value")
          expect_value(s.lane, cycle + LATENCY, s.data, s.rd, int'(width_class(s.data)), s.name);
        else if (s.what == "free")
          model.leave_value(s.lane, cycle);
        else
          stage.load(s.lane, s.rd, s.data);
      end
      tick();
    end
    steps.delete();
    tick(LATENCY + 8);
  endtask

  task automatic clear_counters();
    bit error;
    for (int i = 0; i < LANES; i++) begin
      ahb_write(A_MISPREDICT + 12'(4 * i), '0, error);
      ahb_write(A_CANCEL + 12'(4 * i), '0, error);
    end
    ahb_write(A_RESULTS, '0, error);
  endtask

  task automatic expect_counter(logic [11:0] addr, int value, string name);
    logic [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    check(!error && data == 32'(value), $sformatf("%s reads %0d (error %0d), expected %0d", name, data, error, value));
  endtask

  task automatic run_mispredict();
    load_registers();

    // R1: CONSUMERS 1 TO 7 CYCLES AFTER A CANCELLED PRODUCER
    load_at(0, 0, 10, 64'h7ff0);
    load_at(0, 1, 11, 64'h10);
    op_at(1, "R1 P", 0, OP_ADD, 20, 10, 11, 0, 1'b0, 1, KIND_RESULT);
    op_at(2, "R1 B", 1, OP_AND, 21, 20, 0, 32'hff, 1'b1, 1, KIND_CANCEL);
    for (int d = 1; d <= 7; d++)
      op_at(2 + d, $sformatf("R1 C%0d", d), 2 + d % 2, d % 3 == 0 ? OP_XOR : OP_ADD, 30 + d,
            d % 2 == 1 || d == 4 ? 21 : 11, d % 2 == 1 || d == 4 ? 11 : 21, 32'(d), d == 4, 1, KIND_CANCEL);
    again_at(10, "R1 B", KIND_RESULT);
    for (int d = 1; d <= 7; d++)
      again_at(10 + d, $sformatf("R1 C%0d", d), KIND_RESULT);
    run_steps();

    // R2: FOUR-DEEP NARROW CHAIN, ONE REPLAY ROUND
    tick(20);
    clear_counters();
    tick(4);
    load_at(0, 0, 12, 64'h7fff_ffff);
    op_at(1, "R2 A", 0, OP_ADD, 40, 12, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    op_at(2, "R2 B", 1, OP_AND, 41, 40, 0, 32'h7f, 1'b1, 0, KIND_CANCEL);
    op_at(3, "R2 C", 1, OP_ADD, 42, 41, 0, 32'd5, 1'b1, 0, KIND_CANCEL);
    op_at(4, "R2 D", 1, OP_ADD, 43, 42, 0, -32'sd3, 1'b1, 0, KIND_CANCEL);
    op_at(5, "R2 E", 1, OP_SUB, 44, 43, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    op_at(9, "R2 other", 1, OP_OR, 45, 11, 0, 32'h300, 1'b1, 1, KIND_RESULT);
    again_at(10, "R2 B", KIND_RESULT);
    again_at(11, "R2 C", KIND_RESULT);
    again_at(12, "R2 D", KIND_RESULT);
    again_at(13, "R2 E", KIND_RESULT);
    run_steps();
    expect_counter(A_CANCEL + 12'd4, 4, "R2 CANCEL[1]");
    expect_counter(A_CANCEL, 0, "R2 CANCEL[0]");
    expect_counter(A_MISPREDICT, 1, "R2 MISPREDICT[0]");
    expect_counter(A_RESULTS, 6, "R2 RESULTS");
    tick();

    // R3: MISPREDICTED LOGIC AND SHIFT RESULTS
    // Producer k at 2 + 2k, its one-cycle dependent at 3 + 2k on lane
    // k % 2 + 2 * (k / 4 % 2), and the dependent again at 11 + 2k.
    load_at(0, 0, 13, 64'h1_0000_0000);
    load_at(0, 1, 14, 64'h5);
    load_at(1, 0, 15, 64'h8000_0000_0000_0000);
    load_at(1, 1, 16, 64'hffff_ffff_ffff_fff0);
    for (int k = 0; k < 12; k++) begin
      logic [4:0] opcode;
      int rs1;
      int rs2;
      logic [31:0] imm;
      bit imm_sel;
      int pred;
      int kind;
      string name;
      kind = KIND_CANCEL;
      imm_sel = 1'b1;
      rs2 = 0;
      imm = '0;
      case (k)
        0: begin name = "xor"; opcode = OP_XOR; rs1 = 13; rs2 = 14; imm_sel = 1'b0; pred = 1; end
        1: begin name = "or"; opcode = OP_OR; rs1 = 13; rs2 = 14; imm_sel = 1'b0; pred = 0; end
        2: begin name = "sll"; opcode = OP_SLL; rs1 = 14; imm = 32'd40; pred = 0; end
        3: begin name = "srl"; opcode = OP_SRL; rs1 = 13; imm = 32'd1; pred = 1; end
        4: begin name = "sra"; opcode = OP_SRA; rs1 = 15; imm = 32'd4; pred = 1; end
        5: begin name = "sllw"; opcode = OP_SLLW; rs1 = 14; imm = 32'd28; pred = 0; end
        6: begin name = "and"; opcode = OP_AND; rs1 = 15; rs2 = 16; imm_sel = 1'b0; pred = 1; end
        7: begin name = "sraw narrow"; opcode = OP_SRAW; rs1 = 16; imm = 32'd33; pred = 1; kind = KIND_RESULT; end
        8: begin name = "srlw"; opcode = OP_SRLW; rs1 = 16; imm = 32'd1; pred = 0; end
        9: begin name = "addw"; opcode = OP_ADDW; rs1 = 12; imm = 32'd1; pred = 1; end
        10: begin name = "and narrow"; opcode = OP_AND; rs1 = 13; rs2 = 14; imm_sel = 1'b0; pred = 0; kind = KIND_RESULT; end
        default: begin name = "slt"; opcode = OP_SLT; rs1 = 15; rs2 = 14; imm_sel = 1'b0; pred = 0; kind = KIND_RESULT; end
      endcase
      op_at(2 + 2 * k, {"R3 ", name}, k % 2, opcode, 50 + k, rs1, rs2, imm, imm_sel, pred, KIND_RESULT);
      op_at(3 + 2 * k, {"R3 ", name, " dep"}, k % 2 + 2 * (k / 4 % 2), k % 3 == 0 ? OP_ADD : k % 3 == 1 ? OP_XOR : OP_SUB,
            110 + k, 50 + k, 14, 0, 1'b0, 3, kind);
      if (kind == KIND_CANCEL)
        again_at(11 + 2 * k, {"R3 ", name, " dep"}, KIND_RESULT);
    end
    run_steps();

    // REPLAYS OF REPLAYS
    // RR1: the replayed B is itself a misprediction, so C is cancelled twice.
    load_at(0, 0, 17, 64'h7fff_fff0);
    op_at(1, "RR1 A", 0, OP_ADD, 80, 17, 0, 32'h20, 1'b1, 1, KIND_RESULT);
    op_at(2, "RR1 B", 1, OP_ADD, 81, 80, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    op_at(3, "RR1 C", 2, OP_ADD, 82, 81, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    again_at(10, "RR1 B", KIND_RESULT);
    again_at(11, "RR1 C", KIND_CANCEL);
    again_at(19, "RR1 C", KIND_RESULT);
    // RR2: a new mispredicted producer of the second source cancels the replay again.
    load_at(0, 1, 18, 64'h3);
    op_at(4, "RR2 P", 0, OP_ADD, 83, 12, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    op_at(5, "RR2 Y", 3, OP_ADD, 84, 83, 18, 0, 1'b0, 1, KIND_CANCEL);
    op_at(12, "RR2 Q", 0, OP_SLL, 18, 14, 0, 32'd36, 1'b1, 0, KIND_RESULT);
    again_at(13, "RR2 Y", KIND_CANCEL);
    again_at(21, "RR2 Y", KIND_RESULT);
    // a grant in the cycle of its own cancel executes the payload as it stands
    op_at(22, "RR3 P", 0, OP_ADD, 85, 12, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    op_at(23, "RR3 D", 1, OP_XOR, 86, 85, 0, 32'hf0f0, 1'b1, 1, KIND_CANCEL);
    again_at(30, "RR3 D", KIND_RESULT);
    run_steps();

    // PREDICTIONS THAT ARE NOT MISPREDICTIONS
    load_at(0, 0, 19, 64'h7ff0);
    load_at(0, 1, 22, 64'hffff_ffff_ffff_edcc);
    load_at(1, 0, 23, 64'h0123_4567_89ab_cdef);
    op_at(2, "16 as 8", 0, OP_ADD, 90, 19, 0, 32'd5, 1'b1, 0, KIND_RESULT);
    op_at(3, "16 as 8 dep", 1, OP_ADD, 91, 90, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    op_at(4, "neg 16 as 8", 2, OP_SUB, 92, 22, 0, 32'd2, 1'b1, 0, KIND_RESULT);
    op_at(5, "neg 16 as 8 dep", 3, OP_XOR, 93, 92, 19, 0, 1'b0, 1, KIND_RESULT);
    op_at(6, "64 as 32", 0, OP_ADD, 94, 23, 0, 32'd1, 1'b1, 2, KIND_RESULT);
    op_at(8, "64 as 32 dep", 1, OP_ADD, 95, 94, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(9, "8 as 64", 2, OP_AND, 96, 23, 0, 32'h7f, 1'b1, 3, KIND_RESULT);
    op_at(11, "8 as 64 dep", 3, OP_ADD, 97, 96, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    // a consumer one cycle behind a wide prediction is taken as a narrow link
    op_at(12, "narrow as 32", 0, OP_ADD, 98, 19, 0, 32'd1, 1'b1, 2, KIND_RESULT);
    op_at(13, "narrow as 32 dep", 1, OP_ADD, 99, 98, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    op_at(14, "wide as 64", 0, OP_ADD, 100, 23, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(15, "wide as 64 dep", 2, OP_ADD, 101, 100, 0, 32'd1, 1'b1, 3, KIND_CANCEL);
    again_at(23, "wide as 64 dep", KIND_RESULT);
    run_steps();

    finish_run(bench_checks > 100, "too few directed checks");
  endtask

  // RUN: RANDOM REPLAY TRAFFIC
  task automatic run_random();
    planner.grant_percent = 75;
    planner.load_percent = 35;
    planner.recent_percent = 70;
    planner.wrong_percent = 35;
    planner.random_pred_percent = 10;
    planner.prepare_percent = 30;
    planner.imm_percent = 35;
    planner.odd_percent = 5;
    planner.waw_percent = 15;
    planner.rd_high_percent = 10;
    reader_run = 1'b1;
    fork
      ahb_reader();
    join_none
    traffic(3000);
    drain();
    reader_run = 1'b0;
    htick(20);
    tick();
    $display("random: %0d grants, %0d replays, %0d mispredicted grants, %0d loads, %0d counter reads",
             planner.grants, planner.replays, planner.mispredictions, planner.loads, counter_reads);
    finish_run(planner.replays > 50 && planner.mispredictions > 20 && counter_reads > 10,
               "random traffic had too few replays, mispredictions or counter reads");
  endtask

  // RUN: CORE RESET
  localparam int KEEP_FIRST_REG = PREG_COUNT - 8;
  localparam int KEEP_FIRST_ENTRY = 60;

  task automatic garbage_while_low();
    while (!cluster_ready) begin
      for (int l = 0; l < LANES; l++) begin
        stage.dispatch(l, KEEP_FIRST_ENTRY + rng.below(4), rng.next());
        stage.grant(l, rng.below(ENTRIES));
      end
      stage.load(0, KEEP_FIRST_REG + rng.below(4), rng.next());
      stage.load(1, KEEP_FIRST_REG + rng.below(4), rng.next());
      tick();
    end
  endtask

  // A COUNTER ACCESS CAUGHT BY A SHORT CORE RESET, WITH A COUNTER READ RIGHT BEHIND IT
  // Rounds 0 to 15 clear MISPREDICT[2], rounds 16 to 31 read it, and a read of RESULTS waits
  // behind on the bus. rst_n falls 1 ps plus k eighths of a clk cycle (k = 0 to 15) after the hclk
  // edge that takes the first address phase, and stays low for three to four clk cycles. Just
  // before, a read of RESULTS leaves an earlier value in the holding register. The read behind
  // is repeated until it ends OKAY, since STATUS.CORE_READY can fall and rise again behind the
  // first. Each access that ends OKAY must return its counter as it stood in a clk cycle of its
  // own window.
  task automatic core_reset_sweep();
    ahb_rsp_t response;
    logic [31:0] data;
    bit error;
    int first_id;
    int behind_id;
    int first_cycle;
    int behind_cycle;
    int end_cycle;
    int behind_ok;
    int behind_error;
    int caught_error;
    behind_ok = 0;
    behind_error = 0;
    caught_error = 0;
    planner.grant_percent = 90;
    traffic_run = 1'b1;
    fork
      traffic_background();
    join_none
    for (int round = 0; round < 32; round++) begin
      int k;
      bit clear;
      real low_cycles;
      k = round % 16;
      clear = round < 16;
      low_cycles = 3.0 + 0.25 * (round % 5);
      htick(20);
      ahb_read(A_RESULTS, data, error);
      check(!error, "RESULTS read before the core reset answered ERROR");
      htick(2);
      first_id = ahb_send(request(1'b1, A_MISPREDICT + 12'h8, T_NONSEQ, clear, 3'd2, '0, 0));
      behind_id = ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b0, 3'd2, '0, 0));
      do begin
        @(posedge hclk);
        #0.001;
      end while (ahb_rsp[first_id].accept_hcycle < 0);
      first_cycle = cycle;
      fork
        begin
          #(clk_period * k / 8.0);
          rst_n = 1'b0;
          rst_change_time = $realtime;
          model.rst_fall = cycle;
          #(clk_period * low_cycles);
          rst_n = 1'b1;
          rst_change_time = $realtime;
        end
      join_none
      while (ahb_rsp[behind_id].accept_hcycle < 0 && !ahb_rsp[behind_id].aborted) begin
        @(posedge hclk);
        #0.001;
      end
      behind_cycle = cycle;
      ahb_wait(first_id, response);
      if (!clear && response.done && !response.error)
        check(model.counts.fits(2, response.rdata, first_cycle - 2, behind_cycle - 1),
              $sformatf("round %0d: MISPREDICT[2] read caught by the core reset returns %0d; cycles %0d to %0d allow%s",
                        round, response.rdata, first_cycle - 2, behind_cycle - 1,
                        model.counts.range_text(2, first_cycle - 2, behind_cycle - 1)));
      if (response.error)
        caught_error++;
      ahb_wait(behind_id, response);
      end_cycle = cycle;
      for (int repeats = 0; repeats < 20 && response.done && response.error; repeats++) begin
        behind_error++;
        behind_id = ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b0, 3'd2, '0, 0));
        while (ahb_rsp[behind_id].accept_hcycle < 0 && !ahb_rsp[behind_id].aborted) begin
          @(posedge hclk);
          #0.001;
        end
        behind_cycle = cycle;
        ahb_wait(behind_id, response);
        end_cycle = cycle;
      end
      check(response.done, $sformatf("round %0d: RESULTS read behind never ends", round));
      if (response.done && !response.error) begin
        behind_ok++;
        check(model.counts.fits(COUNT_RESULTS, response.rdata, behind_cycle - 2, end_cycle - 1),
              $sformatf("round %0d (%s, rst_n low %0d/8 cycle after the address phase): RESULTS read behind returns %0d; cycles %0d to %0d allow%s",
                        round, clear ? "clear" : "read", k, response.rdata, behind_cycle - 2, end_cycle - 1,
                        model.counts.range_text(COUNT_RESULTS, behind_cycle - 2, end_cycle - 1)));
      end
    end
    htick(20);
    traffic_run = 1'b0;
    tick(2);
    $display("core_reset sweep: %0d of 32 caught accesses answered ERROR, %0d of 32 reads behind answered OKAY after %0d ERROR",
             caught_error, behind_ok, behind_error);
    check(behind_ok == 32, $sformatf("only %0d rounds end with a read behind answered OKAY", behind_ok));
  endtask

  task automatic run_core_reset();
    logic [63:0] keep_payload[LANES][4];
    logic [31:0] data;
    bit error;
    ahb_rsp_t response;
    int id;
    int low_start;
    int wait_id;

    // kept registers and payload entries, outside the traffic's range
    for (int r = KEEP_FIRST_REG; r < PREG_COUNT; r += 2) begin
      stage.load(0, r, init_value(r + 1));
      stage.load(1, r + 1, init_value(r + 2));
      tick();
    end
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < LANES; l++) begin
        keep_payload[l][k] = payload_word(k == 1 ? OP_XOR : OP_ADD, KEEP_FIRST_REG + 4 + k % 2,
                                          KEEP_FIRST_REG + k, KEEP_FIRST_REG + (k + 1) % 4,
                                          32'(17 * (k + 1)), k != 1, 3);
        stage.dispatch(l, KEEP_FIRST_ENTRY + k, keep_payload[l][k]);
      end
      tick();
    end
    planner.reg_last = KEEP_FIRST_REG - 1;
    planner.entry_last = KEEP_FIRST_ENTRY - 1;
    planner.wrong_percent = 20;
    planner.grant_percent = 90;

    reader_run = 1'b1;
    fork
      ahb_reader();
    join_none
    traffic(300);

    // CORE RESET IN MID-TRAFFIC
    fork
      core_reset_assert(0.37);
      traffic(2);
    join
    while (cluster_ready)
      traffic(1);
    low_start = cycle;
    planner.plan(cycle, cluster_ready, stage);
    fork
      garbage_while_low();
      begin
        tick(5);
        core_reset_release(0.61);
      end
    join
    check(cycle - low_start >= 5, $sformatf("cluster_ready low for %0d cycles only", cycle - low_start));

    // FIRST CYCLE WITH CLUSTER_READY HIGH
    // Lane 0 writes a new payload and grants it, lanes 1 and 2 grant payloads kept
    // through the reset, and load port 0 writes a register that lane 3 reads next.
    stage.dispatch(0, KEEP_FIRST_ENTRY, payload_word(OP_SUB, KEEP_FIRST_REG + 5, KEEP_FIRST_REG, 0, 32'd3, 1'b1, 3));
    stage.grant(0, KEEP_FIRST_ENTRY);
    expect_value(0, cycle + LATENCY, init_value(KEEP_FIRST_REG + 1) - 64'd3, KEEP_FIRST_REG + 5, -1,
                 "new payload in the first ready cycle");
    stage.grant(1, KEEP_FIRST_ENTRY + 1);
    expect_value(1, cycle + LATENCY, init_value(KEEP_FIRST_REG + 2) ^ init_value(KEEP_FIRST_REG + 3),
                 KEEP_FIRST_REG + 5, -1, "payload kept through the reset");
    stage.grant(2, KEEP_FIRST_ENTRY + 2);
    expect_value(2, cycle + LATENCY, init_value(KEEP_FIRST_REG + 3) + 64'd51, KEEP_FIRST_REG + 4, -1,
                 "kept payload, kept register");
    stage.load(0, KEEP_FIRST_REG + 7, 64'h0bad_cafe_1234_5678);
    tick();
    stage.dispatch(3, KEEP_FIRST_ENTRY + 3, payload_word(OP_ADD, KEEP_FIRST_REG + 6, KEEP_FIRST_REG + 7, 0, 32'd1, 1'b1, 3));
    stage.grant(3, KEEP_FIRST_ENTRY + 3);
    expect_value(3, cycle + LATENCY, 64'h0bad_cafe_1234_5679, KEEP_FIRST_REG + 6, -1, "load of the first ready cycle");
    tick();
    traffic(400);

    // SHORTEST CORE RESET IN FULL TRAFFIC
    // rst_n is low for exactly three cycles, so operations granted just before it
    // are still in the pipeline when cluster_ready rises and must not report.
    planner.grant_percent = 100;
    fork
      begin
        @(posedge clk);
        #(clk_period * 0.37);
        rst_n = 1'b0;
        rst_change_time = $realtime;
        model.rst_fall = cycle;
        #(clk_period * 3.0);
        rst_n = 1'b1;
        rst_change_time = $realtime;
      end
      traffic(30);
    join
    planner.grant_percent = 90;
    traffic(200);

    // R5 MIRROR: CORE RESET WHILE A COUNTER READ WAITS
    reader_run = 1'b0;
    htick(30);
    @(posedge hclk);
    #0.1;
    rst_n = 1'b0;
    rst_change_time = $realtime;
    model.rst_fall = cycle;
    wait_id = ahb_send(request(1'b1, A_MISPREDICT, T_NONSEQ, 1'b0, 3'd2, '0, 0));
    fork
      begin
        ahb_wait(wait_id, response);
        check(response.done && response.error, $sformatf("counter read waiting through a core reset ends with error %0d (done %0d)",
                                               response.error, response.done));
      end
      begin
        tick();
        while (cluster_ready)
          traffic(1);
        planner.plan(cycle, cluster_ready, stage);
        tick(30);
      end
    join
    ahb_read(A_STATUS, data, error);
    check(!error && data[0] == 1'b0, $sformatf("STATUS reads %h in core reset", data));
    ahb_read(A_RESULTS, data, error);
    check(error, "counter read in core reset answered OKAY");
    ahb_read(A_MODE, data, error);
    check(!error && data[1:0] == 2'b11, $sformatf("MODE reads %h in core reset", data));
    core_reset_release(0.23);
    tick();
    reader_run = 1'b1;
    fork
      ahb_reader();
    join_none
    traffic(500);
    reader_run = 1'b0;
    htick(40);
    core_reset_sweep();
    drain();
    htick(20);
    ahb_read(A_STATUS, data, error);
    check(!error && data[0] == 1'b1, $sformatf("STATUS reads %h after the core reset", data));
    tick();
    finish_run(counter_reads > 10, "too few counter reads");
  endtask

  // RUN: FABRIC RESET
  // A counter read that ended OKAY returns its own counter as it stood in a clk cycle of its
  // window, also when it sent its request only once the answer to a cut request had arrived.
  // The AHB monitor leaves such a read unjudged, since it comes right after a fabric reset.
  function automatic void check_counter_read(int id, logic [11:0] addr, int round);
    ahb_rsp_t r;
    r = ahb_rsp[id];
    if (!r.done || r.error)
      return;
    check(model.counts.fits(counter_index(addr), r.rdata, r.accept_cycle - 2, r.done_cycle),
          $sformatf("round %0d: %h reads %0d after the fabric reset; cycles %0d to %0d allow%s", round, addr, r.rdata,
                    r.accept_cycle - 2, r.done_cycle, model.counts.range_text(counter_index(addr), r.accept_cycle - 2, r.done_cycle)));
  endfunction

  task automatic run_fabric_reset();
    logic [31:0] data;
    bit error;
    ahb_rsp_t response;
    int id;
    int first_id;
    int ids[$];
    int cut;
    int release_hcycle;
    logic [11:0] other;
    cut = 0;
    planner.wrong_percent = 20;
    planner.grant_percent = 85;
    traffic_run = 1'b1;
    fork
      traffic_background();
    join_none
    tick(150);

    ahb_read(A_MODE, data, error);
    check(!error && data[1:0] == 2'b11, $sformatf("MODE reads %h after the first fabric reset", data));
    ahb_write(A_MODE, 32'h0, error);
    ahb_read(A_MODE, data, error);
    check(!error && data[1:0] == 2'b00, $sformatf("MODE reads %h after writing 0", data));
    htick(40);

    // R5: A COUNTER READ CUT BY THE FABRIC RESET, AT SEVERAL POINTS OF ITS HANDSHAKE
    // A short reset leaves the answer to the cut request on its way back to hclk, where the
    // next request must not take it. The clk phase moves from one round to the next.
    for (int n = 0; n < 20; n++) begin
      bit counter_first;
      counter_first = n % 5 != 4;
      other = n % 2 == 1 ? A_CANCEL + 12'(4 * (n % LANES)) : A_MISPREDICT + 12'(4 * (n % LANES));
      id = ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b0, 3'd2, '0, 0));
      while (ahb_rsp[id].accept_hcycle < 0)
        @(negedge hclk);
      htick(n % 4);
      fabric_reset_set(1'b0);
      reset_probe = 1'b1;
      htick(n / 4 % 2);
      ids.delete();
      if (counter_first) begin
        first_id = ahb_send(request(1'b1, other, T_NONSEQ, 1'b0, 3'd2, '0, 0));
        ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
        ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b1, 3'd2, 32'h2, 0)));
        ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      end else begin
        first_id = ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b1, 3'd2, 32'h1, 0));
        ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
        ids.push_back(ahb_send(request(1'b1, other, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      end
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      reset_probe = 1'b0;
      release_hcycle = hcycle;
      ahb_wait(first_id, response);
      check(response.done && !response.error && response.accept_hcycle == release_hcycle + 1,
            $sformatf("first transfer after the fabric reset: done %0d error %0d taken at hclk %0d, released at %0d",
                      response.done, response.error, response.accept_hcycle, release_hcycle));
      if (ahb_rsp[id].aborted)
        cut++;
      foreach (ids[i])
        ahb_wait(ids[i], response);
      if (counter_first) begin
        check(ahb_rsp[ids[0]].rdata[1:0] == 2'b11, $sformatf("MODE reads %h after the fabric reset", ahb_rsp[ids[0]].rdata));
        check(ahb_rsp[ids[2]].rdata[1:0] == 2'b10, $sformatf("MODE reads %h after writing 2", ahb_rsp[ids[2]].rdata));
        check_counter_read(first_id, other, n);
      end else begin
        check(ahb_rsp[ids[0]].rdata[1:0] == 2'b01, $sformatf("MODE reads %h after writing 1 first", ahb_rsp[ids[0]].rdata));
        check_counter_read(ids[1], other, n);
      end
      htick(7 + n % 5);
    end

    // FABRIC RESET WHILE THE DEFAULT SLAVE HOLDS HREADY LOW
    id = ahb_send(request(1'b0, 12'h040, T_NONSEQ, 1'b1, 3'd2, 32'h1234_5678, 4));
    while (ahb_rsp[id].accept_hcycle < 0)
      @(negedge hclk);
    htick(1);
    check(!ahb_hready, "default slave does not hold HREADY low");
    fabric_reset_set(1'b0);
    htick(2);
    first_id = ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b1, 3'd2, 32'h2, 0));
    ids.delete();
    ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
    ids.push_back(ahb_send(request(1'b1, A_CANCEL + 12'h8, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
    ids.push_back(ahb_send(request(1'b1, A_STATUS, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
    fabric_reset_set(1'b1);
    release_hcycle = hcycle;
    ahb_wait(first_id, response);
    check(response.done && !response.error && response.accept_hcycle == release_hcycle + 1, "first write after the fabric reset");
    foreach (ids[i])
      ahb_wait(ids[i], response);
    check(ahb_rsp[ids[0]].rdata[1:0] == 2'b10, $sformatf("MODE reads %h after writing 2", ahb_rsp[ids[0]].rdata));
    check(ahb_rsp[ids[2]].rdata[0] == 1'b1, "STATUS reads 0 after the fabric reset");

    // FABRIC RESET WITH THE BUS IDLE, THEN A COUNTER READ AT ONCE
    htick(25);
    fabric_reset_set(1'b0);
    htick(3);
    first_id = ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b0, 3'd2, '0, 0));
    fabric_reset_set(1'b1);
    release_hcycle = hcycle;
    ahb_wait(first_id, response);
    check(response.done && !response.error && response.accept_hcycle == release_hcycle + 1,
          "counter read in the first cycle after the fabric reset");
    ahb_read(A_MODE, data, error);
    check(data[1:0] == 2'b11, $sformatf("MODE reads %h after the fabric reset", data));
    reset_pair_sweep();
    held_access_sweep();
    restart_sweep(2.0);
    restart_sweep(0.7);
    restart_sweep(3.3);

    htick(30);
    traffic_run = 1'b0;
    tick(2);
    drain();
    $display("fabric_reset: %0d of 20 counter reads cut by the reset, %0d counter reads checked", cut, counter_reads);
    finish_run(counter_reads >= 16 && cut >= 10, "too few counter reads or cut requests");
  endtask

  // FABRIC RESET RIGHT AFTER A SHORT CORE RESET
  // hclk first slows to pair_hclk_period. Each round clears one counter (RESULTS in even rounds)
  // and resets the core for three to four clk cycles in full traffic, with rst_n falling k
  // sixteenths of an hclk cycle after an hclk edge (k = 0 to 15). The fabric is then reset for
  // three hclk edges, the first of them the first (rounds 0 to 15) or the second (rounds 16 to 31)
  // after cluster_ready rises, while the hclk side can still see the core domain in reset. Once
  // STATUS.CORE_READY reads 1, every counter is read and must hold what was counted since the core
  // reset, as it stood in a clk cycle of the read's own window.
  real pair_hclk_period = 4.0;

  task automatic read_counter_checked(logic [11:0] addr, int round, output bit ok);
    ahb_rsp_t response;
    int id;
    int first_cycle;
    id = ahb_send(request(1'b1, addr, T_NONSEQ, 1'b0, 3'd2, '0, 0));
    while (ahb_rsp[id].accept_hcycle < 0 && !ahb_rsp[id].aborted) begin
      @(posedge hclk);
      #0.001;
    end
    first_cycle = cycle;
    ahb_wait(id, response);
    ok = response.done && !response.error;
    check(ok, $sformatf("round %0d: read of %h ends with done %0d error %0d", round, addr, response.done, response.error));
    if (ok)
      check(model.counts.fits(counter_index(addr), response.rdata, first_cycle - 2, cycle - 1),
            $sformatf("round %0d: %h reads %0d after both resets; cycles %0d to %0d allow%s", round, addr,
                      response.rdata, first_cycle - 2, cycle - 1,
                      model.counts.range_text(counter_index(addr), first_cycle - 2, cycle - 1)));
  endtask

  task automatic wait_core_ready(string where);
    logic [31:0] data;
    bit error;
    int polls;
    polls = 0;
    do begin
      htick(2);
      ahb_read(A_STATUS, data, error);
      polls++;
    end while (!data[0] && polls < 30);
    check(data[0] == 1'b1, $sformatf("%s: STATUS reads %h", where, data));
  endtask

  task automatic reset_pair_sweep();
    localparam logic [11:0] COUNTER_ADDR[COUNTERS] = '{
      A_MISPREDICT, A_MISPREDICT + 12'h4, A_MISPREDICT + 12'h8, A_MISPREDICT + 12'hc,
      A_CANCEL, A_CANCEL + 12'h4, A_CANCEL + 12'h8, A_CANCEL + 12'hc, A_RESULTS};
    bit error;
    bit ok;
    int reads_ok;
    reads_ok = 0;
    planner.grant_percent = 100;
    @(posedge hclk);
    hclk_period = pair_hclk_period;
    wait_core_ready("first round");

    for (int round = 0; round < 32; round++) begin
      logic [11:0] cleared;
      real low_cycles;
      cleared = round % 2 == 0 ? A_RESULTS : COUNTER_ADDR[round / 2 % (COUNTERS - 1)];
      low_cycles = 3.0 + 0.25 * (round % 5);
      ahb_write(cleared, '0, error);
      check(!error, $sformatf("round %0d: clear of %h answered ERROR", round, cleared));
      htick(3);

      // CORE RESET
      @(posedge hclk);
      #(hclk_period * (round % 16) / 16.0 + 0.01);
      rst_n = 1'b0;
      rst_change_time = $realtime;
      model.rst_fall = cycle;
      #(clk_period * low_cycles);
      rst_n = 1'b1;
      rst_change_time = $realtime;
      @(posedge cluster_ready);

      // FABRIC RESET
      if (round >= 16) begin
        @(posedge hclk);
        #0.1;
      end else begin
        #0.01;
      end
      hresetn = 1'b0;
      repeat (3)
        @(posedge hclk);
      #0.1;
      hresetn = 1'b1;

      // EVERY COUNTER
      wait_core_ready($sformatf("round %0d, after both resets", round));
      for (int n = 0; n < COUNTERS; n++) begin
        read_counter_checked(COUNTER_ADDR[(round + n) % COUNTERS], round, ok);
        reads_ok += ok;
      end
      htick(1 + round % 3);
    end
    $display("reset_pair: hclk %0.3f ns, %0d of %0d counter reads after both resets answered OKAY",
             hclk_period, reads_ok, 32 * COUNTERS);
    check(reads_ok == 32 * COUNTERS, "counter reads after both resets answered ERROR");
  endtask

  // A COUNTER ACCESS HELD BEHIND A CUT REQUEST WHEN CORE_READY FALLS
  // hclk first speeds up to 0.5 ns, so that an answer from clk takes many hclk cycles. In each
  // round a read of RESULTS is cut by a fabric reset of one hclk edge right after its address
  // phase, and a clear of CANCEL[n] is taken in the first cycle after it, where it must wait for
  // the cut request's answer before it sends its own. rst_n falls k quarters of an hclk cycle
  // after the read's address phase (k = 0 to 15), for four clk cycles, so CORE_READY can fall
  // while the clear still waits. The clear must end, and with ERROR if it ends after the core
  // reset, which met it first then; the counters after the reset are checked as in every run.
  task automatic held_access_sweep();
    ahb_rsp_t response;
    int cut_id;
    int clear_id;
    int clear_error;
    real rise_time;
    clear_error = 0;
    @(posedge hclk);
    hclk_period = 0.5;
    wait_core_ready("held access sweep");
    for (int round = 0; round < 16; round++) begin
      logic [11:0] cleared;
      cleared = A_CANCEL + 12'(4 * (round % LANES));
      htick(4);
      cut_id = ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b0, 3'd2, '0, 0));
      while (ahb_rsp[cut_id].accept_hcycle < 0)
        @(negedge hclk);
      rise_time = -1.0;
      fork
        begin
          @(negedge cluster_ready);
          @(posedge cluster_ready);
          rise_time = $realtime;
        end
        begin
          #(hclk_period * round / 4.0);
          rst_n = 1'b0;
          rst_change_time = $realtime;
          model.rst_fall = cycle;
          #(clk_period * 4.0);
          rst_n = 1'b1;
          rst_change_time = $realtime;
        end
      join_none
      fabric_reset_set(1'b0);
      clear_id = ahb_send(request(1'b1, cleared, T_NONSEQ, 1'b1, 3'd2, '0, 0));
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      ahb_wait(clear_id, response);
      check(response.done, $sformatf("round %0d: clear held behind a cut read never ends", round));
      check(rise_time < 0.0 || response.error, $sformatf("round %0d: clear held behind a cut read ends OKAY after the core reset",
                                                       round));
      if (response.error)
        clear_error++;
      wait_core_ready($sformatf("held access sweep, round %0d", round));
    end
    $display("held_access: %0d of 16 held clears answered ERROR", clear_error);
    check(clear_error >= 4, $sformatf("only %0d held clears answered ERROR", clear_error));
  endtask

  // A FABRIC RESET RIGHT AFTER A SHORT CORE RESET, WITH A CLEAR AT ONCE
  // For each hclk period in turn, 88 rounds in full traffic. rst_n falls for 3.1 to 3.7 clk
  // cycles, one clk cycle to three clk and two hclk cycles before the address phase of a counter
  // read, and the fabric is reset for one or two hclk edges from the first edge after that address
  // phase or a later one, the first, second or third where the period allows, so that the fabric
  // reset acts 3.0 to 13.75 ns after rst_n falls, in steps of 0.25 ns. A clear of RESULTS takes
  // the first cycle after hresetn rises. Zero to three counter reads go before each round. Once
  // STATUS.CORE_READY reads 1, every counter is read and must hold, as it stood in a clk cycle of
  // the read's own window, what the model counts: a clear answered OKAY was taken, one answered
  // ERROR had no effect.
  localparam int RESTART_STEPS = 44;

  task automatic restart_sweep(real period);
    localparam logic [11:0] COUNTER_ADDR[COUNTERS] = '{
      A_MISPREDICT, A_MISPREDICT + 12'h4, A_MISPREDICT + 12'h8, A_MISPREDICT + 12'hc,
      A_CANCEL, A_CANCEL + 12'h4, A_CANCEL + 12'h8, A_CANCEL + 12'hc, A_RESULTS};
    ahb_rsp_t response;
    bit ok;
    int reads_ok;
    int clear_ok;
    int clear_error;
    int read_id;
    int clear_id;
    int reads;
    reads = 0;
    reads_ok = 0;
    clear_ok = 0;
    clear_error = 0;
    planner.grant_percent = 100;
    @(posedge hclk);
    hclk_period = period;
    wait_core_ready($sformatf("restart sweep at hclk %0.3f ns", period));

    for (int round = 0; round < 2 * RESTART_STEPS; round++) begin
      real acts;
      real lead;
      real lead_most;
      real low_cycles;
      int ahead;
      int first_edge;
      int edges;
      acts = 3.0 + 0.25 * (round / 2);
      edges = 1 + round % 2;
      low_cycles = 3.1 + 0.3 * (round % 3);
      lead_most = 3.0 * clk_period + 2.0 * hclk_period;
      first_edge = acts - lead_most > hclk_period ? int'($ceil((acts - lead_most) / hclk_period)) : 1;
      lead = acts - first_edge * hclk_period;
      if (lead < clk_period)
        lead = clk_period;
      for (int n = 0; n < round % 4; n++) begin
        read_counter_checked(COUNTER_ADDR[(round + n) % COUNTERS], round, ok);
        reads_ok += ok;
        reads++;
      end

      // CORE RESET AND THE COUNTER READ
      // The read takes its address phase ahead hclk edges from now, and rst_n falls lead before it.
      @(posedge hclk);
      ahead = $ceil((lead + 0.2) / hclk_period) + 1;
      fork
        begin
          #(ahead * hclk_period - lead);
          rst_n = 1'b0;
          rst_change_time = $realtime;
          model.rst_fall = cycle;
          #(clk_period * low_cycles);
          rst_n = 1'b1;
          rst_change_time = $realtime;
        end
      join_none
      repeat (ahead - 1)
        @(posedge hclk);
      #0.1;
      read_id = ahb_send(request(1'b1, COUNTER_ADDR[round % COUNTERS], T_NONSEQ, 1'b0, 3'd2, '0, 0));

      // FABRIC RESET, AND THE CLEAR IN THE FIRST CYCLE AFTER IT
      @(posedge hclk);
      repeat (first_edge - 1)
        @(posedge hclk);
      #0.1;
      hresetn = 1'b0;
      clear_id = ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b1, 3'd2, '0, 0));
      repeat (edges)
        @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      ahb_wait(read_id, response);
      ahb_wait(clear_id, response);
      check(response.done, $sformatf("round %0d: clear after the fabric reset never ends", round));
      if (response.done && !response.error)
        clear_ok++;
      if (response.done && response.error)
        clear_error++;
      if (rst_n !== 1'b1)
        @(posedge rst_n);

      // EVERY COUNTER
      wait_core_ready($sformatf("restart sweep round %0d, after both resets", round));
      for (int n = 0; n < COUNTERS; n++) begin
        read_counter_checked(COUNTER_ADDR[(round + n) % COUNTERS], round, ok);
        reads_ok += ok;
        reads++;
      end
    end
    $display("restart: hclk %0.3f ns, %0d rounds, %0d clears after both resets answered OKAY and %0d ERROR, %0d of %0d counter reads answered OKAY",
             hclk_period, 2 * RESTART_STEPS, clear_ok, clear_error, reads_ok, reads);
    check(reads_ok == reads, "counter reads in the restart sweep answered ERROR");
  endtask

  // WRITE PORT PAIRS
  // Ports 0 to 3 are the lanes and 4 and 5 the loads. Each round pairs the six ports off, and the
  // five rounds together meet every pair once.
  localparam int PAIR_ROUNDS = 5;
  localparam int ROUND_PORTS[PAIR_ROUNDS][WRITE_PORTS] = '{
    '{0, 1, 2, 3, 4, 5}, '{0, 2, 1, 4, 3, 5}, '{0, 3, 1, 5, 2, 4}, '{0, 4, 1, 3, 2, 5}, '{0, 5, 1, 2, 3, 4}};
  localparam logic [7:0] FOUR_BITS[14] = '{8'h0f, 8'hf0, 8'h33, 8'hcc, 8'h55, 8'haa, 8'h3c, 8'hc3, 8'h5a, 8'ha5,
                                           8'h69, 8'h96, 8'h66, 8'h99};

  // Every byte has four bits set and differs from the same byte of the other ports in the round,
  // so each port holds a one where any other holds a zero.
  function automatic logic [63:0] port_value(int round, int port);
    logic [63:0] value;
    for (int b = 0; b < 8; b++)
      value[8*b +: 8] = FOUR_BITS[(port + 2 * b + 3 * round) % 14];
    return value;
  endfunction

  // Registers first to last take three collisions a cycle, each pair of the round writing one
  // register in one cycle. A lane copies its source register, which holds the lane's value, and
  // a load in cycle g + 5 lands with the lanes' results of cycle g. The four sources start at
  // register sources. Once every write has landed, each register is read back from the file.
  task automatic pair_round(int round, int first, int last, int sources);
    int count;
    int winner[int];
    count = (last - first + 3) / 3;
    for (int l = 0; l < LANES; l++)
      load_at(l / LOAD_PORTS, l % LOAD_PORTS, sources + l, port_value(round, l));
    for (int k = 0; k < count; k++) begin
      int base;
      base = first + 3 * k > last - 2 ? last - 2 : first + 3 * k;
      for (int j = 0; j < 3; j++) begin
        int ports[2];
        ports = '{ROUND_PORTS[round][2 * j], ROUND_PORTS[round][2 * j + 1]};
        foreach (ports[i]) begin
          if (ports[i] < LANES)
            op_at(3 + k, $sformatf("round %0d, register %0d, port %0d", round, base + j, ports[i]), ports[i], OP_OR,
                  base + j, sources + ports[i], 0, 32'd0, 1'b1, 3, KIND_RESULT);
          else
            load_at(8 + k, ports[i] - LANES, base + j, port_value(round, ports[i]));
        end
        winner[base + j] = ports[0] > ports[1] ? ports[0] : ports[1];
      end
    end
    for (int r = first; r <= last; r++) begin
      int at;
      at = count + 12 + (r - first) / LANES;
      op_at(at, $sformatf("round %0d, register %0d read", round, r), (r - first) % LANES, OP_OR, r, r, 0, 32'd0, 1'b1,
            3, KIND_RESULT);
      value_at(at, (r - first) % LANES, port_value(round, winner[r]), r,
               $sformatf("round %0d, register %0d holds port %0d", round, r, winner[r]));
    end
    run_steps();
  endtask

  // RUN: COLLISIONS
  task automatic run_collisions();
    bit error;
    load_registers();
    load_at(0, 0, 2, 64'h1234_5678_9abc_def0);
    load_at(0, 1, 3, 64'h12);
    load_at(1, 0, 4, 64'h7fff_ffff);
    load_at(1, 1, 5, 64'h0000_0040_0000_0000);

    // TWO LANES WRITE ONE REGISTER IN ONE CYCLE
    op_at(2, "lane 0 wide", 0, OP_ADD, 70, 2, 0, 32'd0, 1'b1, 3, KIND_RESULT);
    op_at(2, "lane 3 narrow", 3, OP_ADD, 70, 3, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    op_at(2, "lane 1 narrow", 1, OP_OR, 71, 3, 0, 32'h100, 1'b1, 1, KIND_RESULT);
    op_at(2, "lane 2 wide", 2, OP_XOR, 71, 2, 3, 0, 1'b0, 3, KIND_RESULT);
    op_at(3, "link to lane 3", 0, OP_ADD, 72, 70, 0, 32'd2, 1'b1, 0, KIND_RESULT);
    op_at(4, "link to lane 2", 1, OP_ADD, 73, 71, 0, 32'd2, 1'b1, 3, KIND_RESULT);
    op_at(5, "late bypass, two lanes", 2, OP_SUB, 74, 70, 71, 0, 1'b0, 3, KIND_RESULT);
    op_at(12, "tag of lane 3", 3, OP_ADD, 75, 70, 0, 32'd3, 1'b1, 3, KIND_RESULT);
    op_at(12, "tag of lane 2", 0, OP_ADD, 76, 71, 0, 32'd3, 1'b1, 3, KIND_RESULT);
    op_at(13, "tag of lane 2, logic", 1, OP_XOR, 77, 71, 3, 0, 1'b0, 3, KIND_RESULT);

    // POISON FOLLOWS THE WINNING LANE
    op_at(20, "mispredicted", 2, OP_ADD, 78, 4, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    op_at(21, "lane 0 clean", 0, OP_ADD, 79, 3, 0, 32'd5, 1'b1, 1, KIND_RESULT);
    op_at(21, "lane 1 cancelled", 1, OP_ADD, 79, 78, 0, 32'd0, 1'b1, 1, KIND_CANCEL);
    op_at(23, "mispredicted 2", 3, OP_ADD, 80, 4, 0, 32'd2, 1'b1, 0, KIND_RESULT);
    op_at(24, "lane 0 cancelled", 0, OP_ADD, 81, 80, 0, 32'd0, 1'b1, 1, KIND_CANCEL);
    op_at(24, "lane 1 clean", 1, OP_SUB, 81, 3, 0, 32'd5, 1'b1, 1, KIND_RESULT);
    op_at(26, "poisoned by lane 1", 2, OP_ADD, 82, 79, 0, 32'd1, 1'b1, 3, KIND_CANCEL);
    op_at(28, "linked to clean lane 1", 3, OP_ADD, 83, 81, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(30, "not poisoned, lane 1 won", 2, OP_ADD, 84, 81, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    again_at(29, "lane 1 cancelled", KIND_RESULT);
    again_at(34, "poisoned by lane 1", KIND_RESULT);
    again_at(32, "lane 0 cancelled", KIND_RESULT);
    run_steps();

    // LANE AND LOAD WRITE ONE REGISTER IN ONE CYCLE
    // The load of cycle g + 5 lands with the result of the grant of cycle g.
    load_at(0, 0, 6, 64'h55);
    op_at(1, "mispredicted 3", 0, OP_ADD, 85, 4, 0, 32'd9, 1'b1, 0, KIND_RESULT);
    op_at(2, "cancelled, load wins", 1, OP_ADD, 86, 85, 0, 32'd0, 1'b1, 3, KIND_CANCEL);
    load_at(7, 0, 86, 64'h66);
    op_at(7, "load value, not poisoned", 2, OP_ADD, 87, 86, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(3, "narrow lane result", 3, OP_ADD, 88, 6, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    load_at(8, 1, 88, 64'h7654_3210_0123_4567);
    op_at(12, "wide load tag", 0, OP_ADD, 89, 88, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(4, "wide lane result", 3, OP_ADD, 90, 2, 0, 32'd0, 1'b1, 3, KIND_RESULT);
    load_at(9, 0, 90, 64'h21);
    op_at(13, "narrow load tag", 1, OP_ADD, 91, 90, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    again_at(10, "cancelled, load wins", KIND_RESULT);
    run_steps();

    // TWO LOADS WRITE ONE REGISTER IN ONE CYCLE
    load_at(0, 0, 92, 64'h0fed_cba9_8765_4321);
    load_at(0, 1, 92, 64'h44);
    load_at(1, 0, 93, 64'h33);
    load_at(1, 1, 93, 64'h7edc_ba98_7654_3210);
    op_at(1, "load port 1 wins", 0, OP_ADD, 94, 92, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(4, "load port 1 tag", 1, OP_ADD, 95, 93, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(8, "load port 1 tag, logic", 2, OP_OR, 96, 93, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    run_steps();

    // READS IN THE CYCLE OF A WRITE
    op_at(0, "producer", 0, OP_ADD, 97, 3, 0, 32'h30, 1'b1, 3, KIND_RESULT);
    op_at(3, "late bypass", 1, OP_ADD, 98, 97, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(4, "old value before the load", 2, OP_ADD, 99, 5, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(5, "loaded value one cycle early", 3, OP_ADD, 100, 5, 0, 32'd2, 1'b1, 3, KIND_RESULT);
    load_at(6, 1, 5, 64'h0000_0000_0000_0abc);
    op_at(6, "loaded value", 0, OP_ADD, 101, 5, 0, 32'd3, 1'b1, 3, KIND_RESULT);
    run_steps();

    // OPERAND GATING FOR EVERY OPCODE
    // Each lane runs a wide operation and then an operation with narrow sources,
    // so a tile that gates where it must not would show a stale operand byte.
    load_at(0, 0, 20, 64'h0123_4567_89ab_cdef);
    load_at(0, 1, 21, 64'h7edc_ba98_7654_3210);
    load_at(1, 0, 22, 64'h1234);
    load_at(1, 1, 23, 64'hffff_ffff_ffff_ffab);
    load_at(2, 0, 24, 64'hffff_ffff_ffff_8001);
    load_at(2, 1, 25, 64'h25);
    for (int o = 0; o < 17; o++) begin
      for (int l = 0; l < LANES; l++) begin
        bit imm_sel;
        imm_sel = (o + l) % 3 == 0;
        op_at(8 + 2 * o, $sformatf("wide before opcode %0d lane %0d", o, l), l, OP_ADD, 40 + l, 20, 21, 0, 1'b0, 3,
              KIND_RESULT);
        op_at(9 + 2 * o, $sformatf("narrow opcode %0d lane %0d", o, l), l, o == 16 ? 5'd27 : 5'(o), 44 + l,
              22 + (o + l) % 3, 22 + (o + 2 * l + 1) % 4, imm_sel ? 32'h25 : 32'h0, imm_sel, 3, KIND_RESULT);
      end
    end
    run_steps();

    // WIDTH TAGS AT THE EDGE OF THE GATING WINDOW
    load_at(0, 0, 26, 64'h12);
    load_at(0, 1, 27, 64'h34);
    op_at(8, "wide over a narrow tag", 1, OP_ADD, 26, 20, 0, 32'd0, 1'b1, 3, KIND_RESULT);
    op_at(14, "six cycles after", 2, OP_ADD, 50, 26, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(15, "seven cycles after", 3, OP_XOR, 51, 26, 0, 32'h5, 1'b1, 3, KIND_RESULT);
    op_at(16, "eight cycles after", 0, OP_SUB, 52, 26, 22, 0, 1'b0, 3, KIND_RESULT);
    load_at(9, 0, 27, 64'h0fed_cba9_8765_4321);
    op_at(10, "one cycle after a wide load", 0, OP_ADD, 53, 27, 0, 32'd1, 1'b1, 3, KIND_RESULT);
    op_at(11, "two cycles after a wide load", 1, OP_OR, 54, 27, 0, 32'h10, 1'b1, 3, KIND_RESULT);
    op_at(12, "three cycles after a wide load", 2, OP_AND, 55, 27, 22, 0, 1'b0, 3, KIND_RESULT);
    run_steps();

    // DISPATCH WRITES AGAINST GRANTS OF THE SAME ENTRY
    stage.dispatch(2, 62, payload_word(OP_ADD, 102, 3, 0, 32'd1000, 1'b1, 3));
    stage.dispatch(3, 63, payload_word(OP_ADD, 103, 3, 0, 32'd2000, 1'b1, 3));
    tick(20);
    stage.dispatch(2, 62, payload_word(OP_SUB, 104, 3, 0, 32'd1000, 1'b1, 3));
    stage.grant(2, 62);
    expect_value(2, cycle + LATENCY, 64'h12 - 64'd1000, 104, -1, "dispatch and grant in one cycle");
    stage.grant(3, 63);
    expect_value(3, cycle + LATENCY, 64'h12 + 64'd2000, 103, -1, "grant before the dispatch");
    tick();
    stage.dispatch(3, 63, payload_word(OP_XOR, 105, 3, 0, 32'h5555, 1'b1, 3));
    tick(9);
    stage.grant(3, 63);
    expect_value(3, cycle + LATENCY, 64'h12 ^ 64'h5555, 105, -1, "grant after the dispatch");
    tick(LATENCY + 4);

    // GATED ADDS WITH BOTH COPIED SIGNS SET
    // The addends are narrow and negative, and the subtrahend narrow and positive, so every
    // gated byte generates a carry into the byte above it.
    load_at(0, 0, 28, 64'hffff_ffff_ffff_8001);
    load_at(0, 1, 29, 64'hffff_ffff_ffff_ff80);
    load_at(1, 0, 30, 64'h7fff);
    for (int l = 0; l < LANES; l++) begin
      op_at(8 + l, $sformatf("gated add, lane %0d", l), l, OP_ADD, 56 + l, 28, 29, 0, 1'b0, 3, KIND_RESULT);
      value_at(8 + l, l, 64'hffff_ffff_ffff_7f81, 56 + l, $sformatf("gated add value, lane %0d", l));
      op_at(12 + l, $sformatf("gated subtract, lane %0d", l), l, OP_SUB, 60 + l, 28, 30, 0, 1'b0, 3, KIND_RESULT);
      value_at(12 + l, l, 64'hffff_ffff_ffff_0002, 60 + l, $sformatf("gated subtract value, lane %0d", l));
      op_at(16 + l, $sformatf("gated add immediate, lane %0d", l), l, OP_ADD, 64 + l, 29, 0, 32'hffff_8000, 1'b1, 3,
            KIND_RESULT);
      value_at(16 + l, l, 64'hffff_ffff_ffff_7f80, 64 + l, $sformatf("gated add immediate value, lane %0d", l));
    end
    run_steps();

    // EVERY PAIR OF WRITE PORTS ON EVERY REGISTER
    for (int round = 0; round < PAIR_ROUNDS; round++)
      pair_round(round, LANES, PREG_COUNT - 1, 0);
    for (int round = 0; round < PAIR_ROUNDS; round++)
      pair_round(round, 0, 5, PREG_COUNT - LANES);

    // REGISTER SPECIFIERS AT OR ABOVE PREG_COUNT
    // A destination beyond the file is reported and written nowhere, and a load to one writes
    // nothing. A source beyond the file has no poison and an undefined value, but it is linked
    // to the operations that name it as their destination. Every register is read back after.
    load_at(0, 0, PREG_COUNT, 64'h1111_2222_3333_4444);
    load_at(0, 1, SPECIFIERS - 1, 64'h5555_6666_7777_8888);
    load_at(1, 0, 10, 64'h0123_4567_89ab_cdef);
    op_at(2, "destination beyond the file", 0, OP_ADD, PREG_COUNT + 8, 10, 0, 32'd5, 1'b1, 3, KIND_RESULT);
    value_at(2, 0, 64'h0123_4567_89ab_cdf4, PREG_COUNT + 8, "destination beyond the file value");
    op_at(4, "misprediction beyond the file", 1, OP_ADD, PREG_COUNT + 9, 10, 0, 32'h20, 1'b1, 1, KIND_RESULT);
    op_at(5, "distance 1 beyond the file", 2, OP_ADD, PREG_COUNT + 10, PREG_COUNT + 9, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    op_at(7, "distance 2 beyond the file", 3, OP_XOR, PREG_COUNT + 11, PREG_COUNT + 10, 0, 32'd1, 1'b1, 3, KIND_CANCEL);
    op_at(8, "distance 3 beyond the file", 0, OP_ADD, PREG_COUNT + 12, 6, PREG_COUNT + 10, 0, 1'b0, 3, KIND_CANCEL);
    op_at(9, "unlinked source beyond the file", 1, OP_ADD, PREG_COUNT + 13, SPECIFIERS - 1, 0, 32'd1, 1'b1, 3,
          KIND_RESULT);
    op_at(10, "source bits above PREG_BITS", 2, OP_ADD, PREG_COUNT + 14, 10 | (1 << PREG_BITS), 0, 32'd3, 1'b1, 3,
          KIND_RESULT);
    value_at(10, 2, 64'h0123_4567_89ab_cdf2, PREG_COUNT + 14, "source bits above PREG_BITS value");
    again_at(13, "distance 1 beyond the file", KIND_RESULT);
    again_at(15, "distance 2 beyond the file", KIND_RESULT);
    again_at(16, "distance 3 beyond the file", KIND_RESULT);
    for (int r = 0; r < PREG_COUNT; r++)
      op_at(24 + r / LANES, $sformatf("register %0d after the writes beyond the file", r), r % LANES, OP_OR, r, r, 0,
            32'd0, 1'b1, 3, KIND_RESULT);
    run_steps();
    finish_run(bench_checks > 50, "too few directed checks");
  endtask

  // RUN: AHB
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] first;
    bit error;
    ahb_rsp_t response;
    int ids[$];
    logic [11:0] unmapped[$];
    planner.wrong_percent = 25;
    planner.grant_percent = 80;
    traffic_run = 1'b1;
    fork
      traffic_background();
    join_none
    tick(200);

    // RESET VALUES AND REGISTER MAP
    ahb_read(A_MODE, data, error);
    check(!error && data[1:0] == 2'b11, $sformatf("MODE reset value %h", data));
    ahb_read(A_STATUS, data, error);
    check(!error && data[0] == 1'b1, $sformatf("STATUS %h", data));
    unmapped = '{12'h008, 12'h00c, 12'h034, 12'h038, 12'h03c, 12'h040, 12'h0f0, 12'h100, 12'h800, 12'hffc};
    for (int i = 0; i < 6; i++)
      unmapped.push_back(12'h040 + 12'(4 * ahb_rng.below(1000)));
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], '1, error);
      check(!error, $sformatf("write of unmapped %h answered ERROR", unmapped[i]));
      ahb_read(unmapped[i], data, error);
      check(!error && data == '0, $sformatf("unmapped %h reads %h", unmapped[i], data));
    end
    ahb_write(A_STATUS, 32'hffff_fffe, error);
    ahb_read(A_STATUS, data, error);
    check(!error && data == 32'h1, $sformatf("STATUS reads %h after a write", data));
    ahb_read(A_MODE, data, error);
    check(data[1:0] == 2'b11, "MODE changed by writes elsewhere");

    // MODE BITS WHILE TRAFFIC RUNS
    for (int v = 0; v < 4; v++) begin
      ahb_write(A_MODE, 32'(v) | 32'hffff_fffc, error);
      ahb_read(A_MODE, data, error);
      check(!error && data == 32'(v), $sformatf("MODE reads %h after writing %0d with the reserved bits set", data, v));
      htick(60);
    end

    // COUNTER READS
    for (int i = 0; i < COUNTERS; i++) begin
      logic [11:0] addr;
      addr = i < LANES ? A_MISPREDICT + 12'(4 * i) : i < 2 * LANES ? A_CANCEL + 12'(4 * (i - LANES)) : A_RESULTS;
      ahb_read(addr, data, error);
      check(!error, $sformatf("counter %h answered ERROR", addr));
    end
    ahb_read(A_RESULTS, first, error);
    htick(50);
    ahb_read(A_RESULTS, data, error);
    check(data > first, "RESULTS does not count");

    // COUNT_EN OFF STOPS COUNTING
    ahb_write(A_MODE, 32'h1, error);
    htick(10);
    ahb_read(A_RESULTS, first, error);
    htick(100);
    ahb_read(A_RESULTS, data, error);
    check(data == first, $sformatf("RESULTS moves from %0d to %0d with COUNT_EN off", first, data));
    ahb_write(A_MODE, 32'h3, error);

    // CLEARS, WITH THE CORE QUIET
    traffic_run = 1'b0;
    tick(2);
    drain();
    for (int i = 0; i < COUNTERS; i++) begin
      logic [11:0] addr;
      addr = i < LANES ? A_MISPREDICT + 12'(4 * i) : i < 2 * LANES ? A_CANCEL + 12'(4 * (i - LANES)) : A_RESULTS;
      ahb_read(addr, first, error);
      ahb_write(addr, 32'hdead_beef, error);
      check(!error, $sformatf("clear of %h answered ERROR", addr));
      ahb_read(addr, data, error);
      check(!error && data == '0, $sformatf("counter %h reads %0d after its clear (was %0d)", addr, data, first));
    end
    traffic_run = 1'b1;
    planner.grant_percent = 80;
    planner.prepare_percent = 25;
    planner.load_percent = 40;
    fork
      traffic_background();
    join_none
    htick(100);

    // WRONG HSIZE: TWO-CYCLE ERROR, NO EFFECT
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ids.delete();
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b1, 3'(size), 32'h0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'(size), 32'h0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_STATUS, T_NONSEQ, 1'b0, 3'(size), 32'h0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_RESULTS, T_NONSEQ, 1'b1, 3'(size), 32'h0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_CANCEL + 12'(4 * (size % 4)), T_NONSEQ, 1'b0, 3'(size), 32'h0, 0)));
      ids.push_back(ahb_send(request(1'b1, 12'h200, T_NONSEQ, 1'b0, 3'(size), 32'h0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, 32'h0, 0)));
      foreach (ids[i]) begin
        ahb_wait(ids[i], response);
        if (i < 6)
          check(response.done && response.error && response.waits >= 1, $sformatf("hsize %0d transfer %0d: error %0d", size, i, response.error));
      end
      check(ahb_rsp[ids[6]].rdata[1:0] == 2'b11, $sformatf("MODE reads %h after a write with hsize %0d",
                                                           ahb_rsp[ids[6]].rdata, size));
    end
    ahb_read(A_RESULTS, data, error);
    check(data > 32'd100, $sformatf("RESULTS reads %0d after writes with a wrong hsize", data));

    // BACK-TO-BACK, IDLE, BUSY AND HSEL LOW
    for (int round = 0; round < 12; round++) begin
      logic [1:0] value;
      int mode_id;
      value = 2'(ahb_rng.below(4));
      ids.delete();
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b1, 3'd2, {30'h3fff_ffff, value}, 0)));
      mode_id = ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0));
      ids.push_back(mode_id);
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_IDLE, 1'b1, 3'd2, '0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_BUSY, 1'b1, 3'd2, '0, 0)));
      ids.push_back(ahb_send(request(1'b0, A_MODE, T_NONSEQ, 1'b1, 3'd2, '0, ahb_rng.below(4))));
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      ids.push_back(ahb_send(request(1'b0, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, ahb_rng.below(4))));
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b1, 3'd2, 32'(~value), 0)));
      ids.push_back(ahb_send(request(1'b1, round % 2 == 1 ? A_RESULTS : A_CANCEL + 12'h4, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_STATUS, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      ids.push_back(ahb_send(request(1'b1, A_MODE, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      ids.push_back(ahb_send(request(1'b1, 12'h0a0, T_NONSEQ, 1'b0, 3'd2, '0, 0)));
      foreach (ids[i]) begin
        ahb_wait(ids[i], response);
        check(response.done && !response.error, $sformatf("back-to-back round %0d transfer %0d: done %0d error %0d",
                                                round, i, response.done, response.error));
      end
      check(ahb_rsp[ids[1]].rdata[1:0] == value, $sformatf("back-to-back MODE read %h, expected %0d",
                                                           ahb_rsp[ids[1]].rdata, value));
      check(ahb_rsp[ids[5]].rdata[1:0] == value, $sformatf("MODE read %h after IDLE, BUSY and hsel low, expected %0d",
                                                           ahb_rsp[ids[5]].rdata, value));
      check(ahb_rsp[ids[10]].rdata[1:0] == ~value, $sformatf("MODE read %h, expected %0d", ahb_rsp[ids[10]].rdata, ~value));
      htick(ahb_rng.below(20));
    end
    ahb_write(A_MODE, 32'h3, error);
    htick(30);
    traffic_run = 1'b0;
    tick(2);
    drain();
    finish_run(counter_reads >= 20, "too few counter reads");
  endtask

  // RUN: CASES OF THE REPLAY MODELS
  // Each block starts at cycle 0 of its case, and predictions are 8 or 16 bits.
  task automatic run_models();
    logic [63:0] value;
    load_registers();

    // DISTANCE 1 MISPREDICTION
    value = init_value(2) + 64'd5;
    op_at(0, "M1 A", 0, OP_ADD, 20, 2, 0, 32'd5, 1'b1, 1, KIND_RESULT);
    value_at(0, 0, value, 20, "M1 A value");
    op_at(1, "M1 B", 0, OP_ADD, 21, 20, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    again_at(9, "M1 B", KIND_RESULT);
    value_at(9, 0, value + 64'd1, 21, "M1 B value");
    run_steps();

    // LATE BYPASS
    op_at(0, "LB A narrow", 0, OP_ADD, 22, 4, 0, 32'h100, 1'b1, 1, KIND_RESULT);
    op_at(0, "LB A wide", 1, OP_ADD, 23, 3, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    op_at(3, "LB B narrow", 2, OP_XOR, 24, 22, 0, 32'h55, 1'b1, 1, KIND_RESULT);
    value_at(3, 2, 64'h104 ^ 64'h55, 24, "LB B narrow value");
    op_at(3, "LB B wide", 3, OP_SUB, 25, 23, 5, 0, 1'b0, 1, KIND_RESULT);
    value_at(3, 3, init_value(3) + 64'd1 - init_value(5), 25, "LB B wide value");
    run_steps();

    // LINK ACROSS A REPLAY
    // C is linked to the replay of B at distance 4, so the poison that the first
    // grant of B left on r27 does not cancel it.
    value = init_value(2) + 64'h10;
    op_at(0, "LR A", 1, OP_ADD, 26, 2, 0, 32'h10, 1'b1, 1, KIND_RESULT);
    op_at(1, "LR B", 0, OP_AND, 27, 26, 0, 32'h7f, 1'b1, 0, KIND_CANCEL);
    again_at(9, "LR B", KIND_RESULT);
    value_at(9, 0, value & 64'h7f, 27, "LR B value");
    op_at(13, "LR C", 2, OP_ADD, 28, 27, 0, 32'h1000, 1'b1, 1, KIND_RESULT);
    value_at(13, 2, (value & 64'h7f) + 64'h1000, 28, "LR C value");
    run_steps();

    // STALE POISON
    op_at(0, "SP A", 3, OP_ADD, 29, 2, 0, 32'h10, 1'b1, 1, KIND_RESULT);
    op_at(1, "SP B", 2, OP_AND, 30, 29, 0, 32'h7f, 1'b1, 0, KIND_CANCEL);
    again_at(9, "SP B", KIND_RESULT);
    op_at(10, "SP C", 1, OP_OR, 31, 30, 0, 32'h300, 1'b1, 1, KIND_RESULT);
    value_at(10, 1, (value & 64'h7f) | 64'h300, 31, "SP C value");
    run_steps();

    // LANE PRIORITY
    op_at(0, "LP A", 0, OP_ADD, 32, 4, 0, 32'h11, 1'b1, 0, KIND_RESULT);
    op_at(0, "LP B", 1, OP_ADD, 32, 8, 0, 32'h22, 1'b1, 0, KIND_RESULT);
    op_at(1, "LP C", 2, OP_ADD, 33, 32, 0, 32'h100, 1'b1, 1, KIND_RESULT);
    value_at(1, 2, 64'h12a, 33, "LP C takes lane 1");
    op_at(7, "LP D", 3, OP_OR, 34, 32, 0, 32'h1000, 1'b1, 1, KIND_RESULT);
    value_at(7, 3, 64'h102a, 34, "LP D reads lane 1's write");
    op_at(12, "LP E", 0, OP_XOR, 35, 32, 0, 32'hff, 1'b1, 1, KIND_RESULT);
    value_at(12, 0, 64'hd5, 35, "LP E reads lane 1's write");
    run_steps();

    // GATING AT DISTANCE 5
    // r36 holds a narrow value and tag when B overwrites it with 32 bits.
    value = init_value(2) + 64'h40;
    load_at(0, 0, 36, 64'h33);
    op_at(4, "GD B", 1, OP_ADD, 36, 2, 0, 32'h40, 1'b1, 1, KIND_RESULT);
    op_at(9, "GD C add", 2, OP_ADD, 37, 36, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    value_at(9, 2, value + 64'd1, 37, "GD C add value");
    op_at(9, "GD C or", 0, OP_OR, 38, 36, 4, 0, 1'b0, 1, KIND_RESULT);
    value_at(9, 0, value | init_value(4), 38, "GD C or value");
    run_steps();

    // LOAD AGAINST A CANCELLED WRITE
    value = init_value(2) + 64'd7;
    op_at(0, "LC P", 0, OP_ADD, 39, 2, 0, 32'd7, 1'b1, 0, KIND_RESULT);
    op_at(1, "LC B", 1, OP_ADD, 40, 39, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    load_at(6, 0, 40, 64'h4444);
    op_at(7, "LC C", 2, OP_ADD, 41, 40, 0, 32'd2, 1'b1, 1, KIND_RESULT);
    value_at(7, 2, 64'h4446, 41, "LC C reads the load");
    op_at(8, "LC D", 3, OP_XOR, 42, 40, 0, 32'hf, 1'b1, 1, KIND_RESULT);
    value_at(8, 3, 64'h444b, 42, "LC D reads the load");
    again_at(9, "LC B", KIND_RESULT);
    value_at(9, 1, value + 64'd1, 40, "LC B value");
    run_steps();

    // DOUBLE CANCEL
    value = init_value(2) + 64'd3;
    op_at(7, "DC B", 0, OP_ADD, 43, 2, 0, 32'd3, 1'b1, 1, KIND_RESULT);
    op_at(8, "DC C", 1, OP_ADD, 44, 43, 0, 32'h10, 1'b1, 1, KIND_CANCEL);
    op_at(15, "DC D", 2, OP_ADD, 45, 44, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    again_at(22, "DC C", KIND_RESULT);
    value_at(22, 1, value + 64'h10, 44, "DC C value");
    again_at(23, "DC D", KIND_CANCEL);
    again_at(31, "DC D", KIND_RESULT);
    value_at(31, 2, value + 64'h11, 45, "DC D value");
    run_steps();

    // ENTRY REUSE
    op_at(0, "ER A", 3, OP_ADD, 46, 4, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    value_at(0, 3, 64'd5, 46, "ER old payload");
    reuse_at(8, "ER A", OP_XOR, 47, 8, 0, 32'h30, 1'b1, 1, KIND_RESULT);
    value_at(8, 3, 64'h38, 47, "ER new payload");
    run_steps();

    // OWN SOURCE AS DESTINATION
    // The scheduler breaks the renaming rule: S writes r50, which it also reads.
    // After the first cancel every replay reads its own poisoned write and is
    // cancelled again, until a load rewrites r50.
    op_at(0, "OS P", 0, OP_ADD, 48, 2, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    op_at(1, "OS S", 1, OP_ADD, 50, 48, 50, 0, 1'b0, 1, KIND_CANCEL);
    again_at(9, "OS S", KIND_CANCEL);
    again_at(17, "OS S", KIND_CANCEL);
    again_at(25, "OS S", KIND_CANCEL);
    load_at(33, 0, 50, 64'h77);
    op_at(33, "OS C", 2, OP_ADD, 49, 50, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    value_at(33, 2, 64'h78, 49, "OS C reads the load");
    run_steps();

    // LOAD BEFORE AN OLDER OPERATION'S WRITE
    // The scheduler breaks the renaming rule: loads in cycle 5 (and 6) write
    // registers that operations granted 2, 3 and 4 cycles earlier also write.
    // The operation's file write comes later, so the register keeps its value.
    // The specification leaves the value that a consumer granted in the load's
    // cycle takes open, so only the kind of X is checked.
    op_at(2, "LW W3", 0, OP_ADD, 51, 4, 0, 32'h200, 1'b1, 1, KIND_RESULT);
    op_at(3, "LW W2", 1, OP_ADD, 52, 8, 0, 32'h300, 1'b1, 1, KIND_RESULT);
    op_at(2, "LW W4", 2, OP_ADD, 53, 12, 0, 32'h400, 1'b1, 1, KIND_RESULT);
    load_at(5, 0, 51, 64'h5555);
    load_at(5, 1, 52, 64'h6666);
    load_at(6, 0, 53, 64'h7777);
    op_at(5, "LW X3", 1, OP_ADD, 54, 51, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    free_at(5, 1);
    op_at(5, "LW X2", 2, OP_ADD, 55, 52, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    free_at(5, 2);
    op_at(6, "LW X4", 3, OP_ADD, 56, 53, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    free_at(6, 3);
    op_at(14, "LW Y3", 0, OP_ADD, 57, 51, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    value_at(14, 0, 64'h205, 57, "LW r51 keeps W3's value");
    op_at(14, "LW Y2", 1, OP_ADD, 58, 52, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    value_at(14, 1, 64'h309, 58, "LW r52 keeps W2's value");
    op_at(14, "LW Y4", 2, OP_ADD, 59, 53, 0, 32'd1, 1'b1, 1, KIND_RESULT);
    value_at(14, 2, 64'h40d, 59, "LW r53 keeps W4's value");
    run_steps();

    finish_run(bench_checks > 60 && model.case_count[CASE_AGAIN] >= 4, "too few directed checks or repeated cancels");
  endtask

  // RUN: COUNTER RANGE
  // RESULTS passes 2^18 after 65,536 cycles of four results, so the top bits of
  // the counter and of the holding register are read as ones.
  task automatic run_counters();
    int rounds;
    logic [31:0] data;
    bit error;
    for (int l = 0; l < LANES; l += LOAD_PORTS) begin
      for (int p = 0; p < LOAD_PORTS; p++)
        stage.load(p, 100 + l + p, init_value(100 + l + p));
      tick();
    end
    tick(2);
    for (int e = 0; e < 8; e++) begin
      for (int l = 0; l < LANES; l++) begin
        light_expect[l][e] = init_value(100 + l) + 64'(3 * e + l);
        light_dest[l][e] = 16 + 8 * l + e;
        stage.dispatch(l, e, payload_word(OP_ADD, light_dest[l][e], 100 + l, 0, 32'(3 * e + l), 1'b1, 3));
      end
      tick();
    end
    tick(LATENCY + 2);
    foreach (light_entry[i, l])
      light_entry[i][l] = -1;
    light = 1'b1;

    reader_run = 1'b1;
    fork
      ahb_reader();
    join_none
    rounds = 65600;
    for (int k = 0; k < rounds; k++) begin
      for (int l = 0; l < LANES; l++)
        stage.grant(l, k % 8);
      tick();
    end
    tick(LATENCY + 2);
    reader_run = 1'b0;
    htick(20);
    ahb_read(A_RESULTS, data, error);
    check(!error && data == 32'(light_results) && data[18],
          $sformatf("RESULTS reads %0d (error %0d) after %0d results", data, error, light_results));
    $display("counters: %0d results, RESULTS reads %h, %0d counter reads", light_results, data, counter_reads);
    finish_run(light_results == LANES * rounds && counter_reads > 100, "results missing or too few counter reads");
  endtask

  // RUN: COUNTER WRAP
  // A wrap takes 2^30 cycles of four results and the ports cannot preset a counter, so this run
  // has RESULTS, MISPREDICT[0] and CANCEL[1] preset just below the wrap by a deposit on the
  // counter register, with COUNT_EN off. Only the top in tb/iex_tb_preset.sv makes the deposit.
  // Sign-off builds this bench without it, because its benches may not reach inside dut, and
  // there the run fails.
  localparam logic [31:0] WRAP_RESULTS = 32'hffff_fffd;
  localparam logic [31:0] WRAP_MISPREDICT = 32'hffff_ffff;
  localparam logic [31:0] WRAP_CANCEL = 32'hffff_fffe;

  bit preset_request = 1'b0;
  bit preset_done = 1'b0;
  bit preset_valid[COUNTERS];
  logic [31:0] preset_value[COUNTERS];

  task automatic preset_counter(int index, logic [31:0] value);
    preset_valid[index] = 1'b1;
    preset_value[index] = value;
    model.counts.preset(index, value);
  endtask

  task automatic expect_count(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    $display("counter_wrap: %s reads %h, expected %h", name, data, value);
    check(!error && data == value, $sformatf("%s reads %h (error %0d), expected %h", name, data, error, value));
  endtask

  task automatic run_counter_wrap();
    bit error;
    load_registers();
    tick(4);

    // PRESET
    ahb_write(A_MODE, 32'h1, error);
    tick(8);
    foreach (preset_valid[i])
      preset_valid[i] = 1'b0;
    preset_counter(COUNT_RESULTS, WRAP_RESULTS);
    preset_counter(0, WRAP_MISPREDICT);
    preset_counter(COUNT_CANCEL + 1, WRAP_CANCEL);
    preset_request = 1'b1;
    tick(2);
    if (!preset_done) begin
      finish_run(1'b0, "no counter preset in this build, counter_wrap runs with tb/iex_tb_preset.sv as top");
      return;
    end
    expect_count(A_RESULTS, WRAP_RESULTS, "preset RESULTS");
    expect_count(A_MISPREDICT, WRAP_MISPREDICT, "preset MISPREDICT[0]");
    expect_count(A_CANCEL + 12'd4, WRAP_CANCEL, "preset CANCEL[1]");
    ahb_write(A_MODE, 32'h3, error);
    tick(8);

    // FOUR RESULTS IN ONE CYCLE ACROSS THE WRAP
    for (int l = 0; l < LANES; l++)
      op_at(1, $sformatf("wrap %0d", l), l, OP_ADD, 60 + l, 20 + l, 0, 32'(l + 1), 1'b1, 3, KIND_RESULT);
    run_steps();
    expect_count(A_RESULTS, WRAP_RESULTS + 32'd4, "RESULTS after four results");

    // ONE MISPREDICTION AND FOUR CANCELS ACROSS THE WRAP
    load_at(0, 0, 12, 64'h7fff_ffff);
    op_at(1, "R2 A", 0, OP_ADD, 40, 12, 0, 32'd1, 1'b1, 0, KIND_RESULT);
    op_at(2, "R2 B", 1, OP_AND, 41, 40, 0, 32'h7f, 1'b1, 0, KIND_CANCEL);
    op_at(3, "R2 C", 1, OP_ADD, 42, 41, 0, 32'd5, 1'b1, 0, KIND_CANCEL);
    op_at(4, "R2 D", 1, OP_ADD, 43, 42, 0, -32'sd3, 1'b1, 0, KIND_CANCEL);
    op_at(5, "R2 E", 1, OP_SUB, 44, 43, 0, 32'd1, 1'b1, 1, KIND_CANCEL);
    op_at(9, "R2 other", 1, OP_OR, 45, 11, 0, 32'h300, 1'b1, 1, KIND_RESULT);
    again_at(10, "R2 B", KIND_RESULT);
    again_at(11, "R2 C", KIND_RESULT);
    again_at(12, "R2 D", KIND_RESULT);
    again_at(13, "R2 E", KIND_RESULT);
    run_steps();
    expect_count(A_MISPREDICT, WRAP_MISPREDICT + 32'd1, "MISPREDICT[0] after one misprediction");
    expect_count(A_CANCEL + 12'd4, WRAP_CANCEL + 32'd4, "CANCEL[1] after four cancels");
    expect_count(A_RESULTS, WRAP_RESULTS + 32'd10, "RESULTS after ten results");
    expect_count(A_CANCEL, 32'd0, "CANCEL[0]");

    // CLEAR AFTER THE WRAP
    ahb_write(A_RESULTS, '0, error);
    expect_count(A_RESULTS, 32'd0, "RESULTS after its clear");
    $display("counter_wrap: %0d counter reads", counter_reads);
    finish_run(bench_checks >= 9 && counter_reads >= 8, "too few counter checks");
  endtask

  // RUN: POWER-UP
  // Both resets after a power-up, from a state of the counter handshake set by a deposit that
  // only the top in tb/iex_tb_preset.sv makes (the bits are listed there). Sign-off builds this
  // bench without that top, because its benches may not reach inside dut, and there the run
  // fails. Each case ends, once CORE_READY is known by the interface specification's bounds,
  // with a STATUS read that must show 1, a clear that must end OKAY, and a read of every counter
  // that must end OKAY and hold what the model counts since the core reset.
  // +power_up=1 and +power_up=2 start at time 0, with clk rising at multiples of 1.112 ns
  // (+period_ns=1.112 +clk_phase_ns=0.556) and hclk at 2.0 ns. In both the slave powers up with
  // pause and restarted set, request tag 10 and its CORE_READY synchronizer at 1, and the core
  // domain with ready set, paused set and the restarted flag seen.
  //   1 (+hclk_phase_ns=0.814): the core reset synchronizer powers up at 0. rst_n and hresetn
  //     fall at 0.04 ns; hresetn rises after the hclk edges of 0.814 and 2.814 ns, rst_n at
  //     8.197 ns. STATUS is read at the hclk edge of 80.814 ns.
  //   2 (+hclk_phase_ns=1.753): the core domain powers up out of reset. hresetn is low from
  //     0.04 ns for the seven hclk edges from 1.753 to 13.753 ns, and rst_n from 23.985 to
  //     29.496 ns. STATUS is read at the hclk edge of 71.753 ns.
  // +power_up=0 is a sweep at the bench's clocks of POWER_UP_ROUNDS power-ups of the handshake,
  // each from random bits of the bench's seed on all of its registers, in three kinds by turns:
  // both resets falling together, hresetn low for one to three hclk edges and rst_n for 3.1 clk
  // cycles up to six clk cycles past hresetn's rise; the fabric reset first, for one to eight
  // edges, and the core reset 0 to 20 ns after it; the core reset first, the fabric reset
  // falling 0 to 30 ns after rst_n, with hresetn high at power-up. The core reset synchronizer
  // takes random bits too where rst_n falls at power-up.
  localparam int POWER_UP_ROUNDS = 300;
  localparam logic [63:0] POWER_UP_ISSUE = {11'd0, 2'b00,                  // core reset synchronizer
                                            2'b11, 2'b11, 4'b1100,         // counters: synchronizers
                                            1'b0, 1'b1, 2'b10, 2'b10, 2'b10, 1'b1,
                                            4'b1100, 4'b1100, 2'b00, 2'b11, 2'b11,  // slave: synchronizers
                                            1'b0, 2'b11, 1'b0, 1'b1, 1'b0, 4'h0, 1'b0,
                                            1'b1, 4'hf, 2'b10, 1'b1, 1'b1};
  bit powerup_request = 1'b0;
  bit powerup_reset_sync = 1'b0;
  int powerup_done = 0;
  logic [63:0] powerup_bits = '0;
  real clk_phase = 0.0;

  task automatic power_up_deposit(logic [63:0] bits, bit reset_sync);
    int deposits;
    deposits = powerup_done;
    powerup_bits = bits;
    powerup_reset_sync = reset_sync;
    powerup_request = 1'b1;
    #0.001;
    powerup_request = 1'b0;
    check(powerup_done == deposits + 1, "no power-up deposit in this build, power_up runs with tb/iex_tb_preset.sv as top");
  endtask

  task automatic set_rst_n(logic value);
    rst_n = value;
    rst_change_time = $realtime;
    if (!value)
      model.rst_fall = cycle;
  endtask

  // The latest time at which STATUS.CORE_READY may still differ from cluster_ready.
  function automatic real ready_bound(real hresetn_rise, real ready_rise);
    real fabric;
    real core;
    fabric = hresetn_rise + 18.0 * clk_period + 16.0 * hclk_period;
    core = ready_rise + 8.0 * clk_period + 8.0 * hclk_period;
    return fabric > core ? fabric : core;
  endfunction

  task automatic power_up_checks(string where, int round, output int reads_ok);
    localparam logic [11:0] COUNTER_ADDR[COUNTERS] = '{
      A_MISPREDICT, A_MISPREDICT + 12'h4, A_MISPREDICT + 12'h8, A_MISPREDICT + 12'hc,
      A_CANCEL, A_CANCEL + 12'h4, A_CANCEL + 12'h8, A_CANCEL + 12'hc, A_RESULTS};
    logic [31:0] data;
    bit error;
    bit ok;
    logic [11:0] cleared;
    reads_ok = 0;
    ahb_read(A_STATUS, data, error);
    check(!error && data == 32'd1, $sformatf("%s: STATUS reads %h (error %0d) past the bounds, expected CORE_READY 1",
                                            where, data, error));
    cleared = COUNTER_ADDR[round % COUNTERS];
    ahb_write(cleared, '0, error);
    check(!error, $sformatf("%s: clear of %h answered ERROR", where, cleared));
    for (int n = 0; n < COUNTERS; n++) begin
      read_counter_checked(COUNTER_ADDR[(round + n) % COUNTERS], round, ok);
      reads_ok += ok;
    end
  endtask

  task automatic run_power_up_case(int which);
    real read_at;
    int reads_ok;
    #0.01;
    power_up_deposit(POWER_UP_ISSUE | (which == 2 ? 64'(3) << 51 : 64'd0), 1'b1);
    #(0.04 - $realtime);
    if (which == 1) begin
      set_rst_n(1'b0);
      hresetn = 1'b0;
      repeat (2)
        @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      #(8.197 - $realtime);
      set_rst_n(1'b1);
      read_at = 79.0;
    end else begin
      hresetn = 1'b0;
      repeat (7)
        @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      #(23.985 - $realtime);
      set_rst_n(1'b0);
      repeat (3)
        @(posedge clk);
      #0.01;
      monitor_on = 1'b1;
      #(29.496 - $realtime);
      set_rst_n(1'b1);
      read_at = 70.0;
    end
    #(read_at - $realtime);
    check(cluster_ready, $sformatf("power-up case %0d: cluster_ready low at %0.3f ns", which, $realtime));
    power_up_checks($sformatf("power-up case %0d", which), 0, reads_ok);
    $display("power_up: case %0d, STATUS read from %0.3f ns, %0d of %0d counter reads answered OKAY",
             which, read_at, reads_ok, COUNTERS);
    finish_run(powerup_done == 1 && reads_ok == COUNTERS, "power-up case did not end with every counter read OKAY");
  endtask

  task automatic run_power_up_sweep();
    int reads_ok;
    int all_ok;
    int kinds[3];
    all_ok = 0;
    kinds = '{0, 0, 0};
    for (int round = 0; round < POWER_UP_ROUNDS; round++) begin
      int kind;
      int edges;
      real fall;
      real hresetn_rise;
      real rst_rise;
      real rst_low;
      real gap;
      kind = round % 3;
      kinds[kind]++;
      htick(2 + rng.below(4));
      #(rng.below(1000) * 0.002);
      fall = $realtime;
      case (kind)
        0: begin
          // BOTH TOGETHER
          edges = 1 + rng.below(3);
          rst_low = clk_period * 3.1 + rng.below(1000) * 0.001 * (edges * hclk_period + 6.0 * clk_period);
          set_rst_n(1'b0);
          hresetn = 1'b0;
          power_up_deposit(rng.next(), 1'b1);
          fork
            begin
              #(rst_low);
              set_rst_n(1'b1);
            end
          join_none
          repeat (edges)
            @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
          hresetn_rise = $realtime;
        end
        1: begin
          // FABRIC RESET FIRST
          edges = 1 + rng.below(8);
          gap = rng.below(1000) * 0.02;
          rst_low = clk_period * (3.1 + rng.below(1000) * 0.005);
          hresetn = 1'b0;
          power_up_deposit(rng.next(), 1'b0);
          repeat (edges)
            @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
          hresetn_rise = $realtime;
          #(gap);
          set_rst_n(1'b0);
          #(rst_low);
          set_rst_n(1'b1);
        end
        default: begin
          // CORE RESET FIRST
          edges = 1 + rng.below(8);
          gap = rng.below(1000) * 0.03;
          rst_low = clk_period * (3.1 + rng.below(1000) * 0.005);
          set_rst_n(1'b0);
          power_up_deposit(rng.next(), 1'b1);
          fork
            begin
              #(rst_low);
              set_rst_n(1'b1);
            end
          join_none
          #(gap);
          @(posedge hclk);
          #0.1;
          hresetn = 1'b0;
          repeat (edges)
            @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
          hresetn_rise = $realtime;
        end
      endcase
      if (rst_n !== 1'b1)
        @(posedge rst_n);
      rst_rise = $realtime;
      if (cluster_ready !== 1'b1)
        @(posedge cluster_ready);
      if (ready_bound(hresetn_rise, $realtime) > $realtime)
        #(ready_bound(hresetn_rise, $realtime) - $realtime);
      power_up_checks($sformatf("power-up round %0d (kind %0d, %0d hclk edges, rst_n low %0.3f ns from %0.3f ns)",
                                round, kind, edges, rst_rise - fall, fall), round, reads_ok);
      if (reads_ok == COUNTERS)
        all_ok++;
    end
    $display("power_up: %0d rounds (%0d both together, %0d fabric reset first, %0d core reset first), %0d with every counter read OKAY",
             POWER_UP_ROUNDS, kinds[0], kinds[1], kinds[2], all_ok);
    finish_run(powerup_done == POWER_UP_ROUNDS && all_ok == POWER_UP_ROUNDS, "power-up rounds without every counter read OKAY");
  endtask

  task automatic run_power_up();
    int which;
    which = 0;
    void'($value$plusargs("power_up=%d", which));
    if (which == 0)
      run_power_up_sweep();
    else
      run_power_up_case(which);
  endtask

  // MAIN
  initial begin
    int watchdog_cycles;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    void'($value$plusargs("clk_phase_ns=%f", clk_phase));
    void'($value$plusargs("pair_hclk_period_ns=%f", pair_hclk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    rng = new(64'(seed));
    ahb_rng = new(64'(seed) + 64'd1000);
    planner = new(rng, model);
    stage = new();
    for (int l = 0; l < LANES; l++)
      next_entry[l] = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("run %s, clk period %0.3f ns, hclk period %0.3f ns, seed %0d", test_name, clk_period, hclk_period, seed);

    fork
      begin
        #(clk_phase);
        forever begin
          #(clk_period / 2.0);
          clk = ~clk;
        end
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = ~hclk;
          #(hclk_period / 2.0);
        end
      end
    join_none

    watchdog_cycles = test_name == "fabric_reset" || test_name == "power_up" ? 200000 : test_name == "counters" ? 80000 : 40000;
    fork
      begin
        #(watchdog_cycles * clk_period);
        $display("ERROR watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // POWER-UP CASES, WHICH SET BOTH RESETS FROM TIME 0
    if (test_name == "power_up" && $test$plusargs("power_up=") && !$test$plusargs("power_up=0")) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
      run_power_up();
    end

    // RESETS AT START
    repeat (4) @(posedge hclk);
    fabric_reset_set(1'b1);
    repeat (8) @(posedge clk);
    core_reset_release(0.41);
    while (!cluster_ready)
      tick();

    case (test_name)
      "workload": run_workload();
      "chain": run_chain();
      "alu": run_alu();
      "trace": run_trace();
      "mispredict": run_mispredict();
      "random": run_random();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "collisions": run_collisions();
      "ahb": run_ahb();
      "models": run_models();
      "counters": run_counters();
      "counter_wrap": run_counter_wrap();
      "power_up": run_power_up();
      default: finish_run(1'b0, $sformatf("unknown run '%s'", test_name));
    endcase
  end

endmodule
