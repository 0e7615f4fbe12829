// AHB-Lite slave on hclk: MODE and STATUS registers, and counter accesses through a handshake to clk.
module iex_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,          // synchronous to hclk

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // MODE REGISTER
  output logic [1:0]  mode,             // bit 0 GATE_EN, bit 1 COUNT_EN

  // CORE DOMAIN
  input  logic        core_ready,       // clk register, low from a core reset until the handshake resumes
  output logic [1:0]  request_tag,      // Gray count, one step per request
  output logic [3:0]  request_select,   // MISPREDICT[0-3], CANCEL[0-3], RESULTS
  output logic        request_write,
  input  logic [1:0]  taken_tag,        // clk register
  input  logic [1:0]  answered_tag,     // clk register, one clk cycle behind taken_tag
  input  logic [31:0] holding,          // clk register, stable once taken_tag is seen
  output logic        pause,            // asks the clk side to take no request, for a tag restart
  output logic        restarted,        // the tags have been restarted in the current pause
  input  logic        paused,           // clk register, pause seen
  input  logic        paused_restarted  // clk register, paused and only the restarted tag seen
);

  // SYNCHRONIZERS
  // None is reset by hresetn. CORE_READY then shows the true core state in the first cycle after a
  // fabric reset, and the tags keep what the clk side has answered, so a request that a fabric
  // reset cuts off is still answered, and a later request waits for that answer.
  logic       hreset;
  logic       core_ready_seen;
  logic [1:0] taken_seen;
  logic [1:0] answered_seen;
  logic       paused_seen;
  logic       restarted_seen;

  assign hreset = !hresetn;

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_paused_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (paused),
    .sync_out (paused_seen)
  );

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_restarted_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (paused_restarted),
    .sync_out (restarted_seen)
  );

  for (genvar b = 0; b < 2; b++) begin : gen_tag_sync
    iex_sync #(
      .RESET_VALUE (1'b0)
    ) u_taken_sync (
      .clk      (hclk),
      .reset    (1'b0),
      .async_in (taken_tag[b]),
      .sync_out (taken_seen[b])
    );

    iex_sync #(
      .RESET_VALUE (1'b0)
    ) u_answered_sync (
      .clk      (hclk),
      .reset    (1'b0),
      .async_in (answered_tag[b]),
      .sync_out (answered_seen[b])
    );
  end

  // TAG RESTART
  // A fabric reset while STATUS.CORE_READY reads 0 restarts the tags: while the core domain is
  // seen not ready, which is also how the tags leave an unknown state, and while a restart is
  // under way, which it starts again from its first step, so that pause and restarted leave their
  // power-up state too. The slave first asks the clk side to pause, and changes tag, select and
  // write only once it sees the clk side paused, so the clk side takes none of them. restarted
  // tells the clk side that the tags have changed. The slave ends the pause once the clk side,
  // paused and seeing restarted, has seen the restarted tag twice in a row, so every answer still
  // on its way from before the restart has arrived, and it sends nothing more until it sees the
  // clk side no longer paused. A restart counts as the core domain not ready: STATUS.CORE_READY
  // reads 0 and counter accesses end with ERROR.
  logic restarting;
  logic core_ready_now;      // as STATUS.CORE_READY shows it

  assign restarting = pause || paused_seen;
  assign core_ready_now = core_ready_seen && !restarting;

  // ADDRESS PHASE DECODE
  logic        access;
  logic        size_ok;
  logic        mode_access;
  logic        status_access;
  logic        counter_access;
  logic [3:0]  counter_select;
  logic [1:0]  mode_next;
  logic [31:0] read_value;

  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = ahb_hsize == 3'd2;
  assign mode_access = ahb_haddr == 12'h000;
  assign status_access = ahb_haddr == 12'h004;
  assign counter_access = ahb_haddr[11:6] == 6'd0 && ahb_haddr[1:0] == 2'd0 && (ahb_haddr[5:4] == 2'b01 || ahb_haddr[5:4] == 2'b10 || ahb_haddr[5:2] == 4'b1100);
  assign counter_select = {ahb_haddr[5] && ahb_haddr[4], ahb_haddr[5] && !ahb_haddr[4], ahb_haddr[3:2]};

  // A MODE read right behind a MODE write returns the data being written.
  logic mode_write;

  assign mode_next = mode_write ? ahb_hwdata[1:0] : mode;

  always_comb begin
    read_value = '0;
    if (mode_access) begin
      read_value[1:0] = mode_next;
    end
    if (status_access) begin
      read_value[0] = core_ready_now;
    end
  end

  // RESPONSE STATE
  // hreadyout low with hresp low is a counter access waiting, and hreadyout low with hresp high is
  // the first cycle of an ERROR response. A counter access sends its request once the clk side has
  // answered the one before (answered), which can be later than its address phase only after a
  // fabric reset that kept the tags, and ends when its own tag is answered: OKAY if it was taken,
  // ERROR if a core reset met it first. One that has not sent its request when the core domain is
  // seen not ready ends with ERROR at once, so that every request sent then selects no counter.
  // No access waits during a restart, which only a fabric reset begins.
  logic       waiting;
  logic       error_first;
  logic       error;
  logic       start;
  logic       answered;
  logic       sent;             // the waiting access has sent its request
  logic [3:0] held_select;      // the waiting access, until its request is sent
  logic       held_write;
  logic [1:0] tag_next;

  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign error_first = !ahb_hreadyout && ahb_hresp;
  assign error = !size_ok || (counter_access && !core_ready_now);
  assign start = ahb_hreadyout && access && !error && counter_access;
  assign answered = answered_seen == request_tag;
  assign tag_next = {request_tag[0], !request_tag[1]};

  always_ff @(posedge hclk) begin
    if (hreset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      mode <= 2'b11;
      mode_write <= 1'b0;
    end else begin
      mode <= mode_next;
      mode_write <= 1'b0;
      if (error_first) begin
        ahb_hreadyout <= 1'b1;
      end else if (waiting) begin
        if (sent && answered) begin
          if (taken_seen == request_tag) begin
            ahb_hreadyout <= 1'b1;
            if (!request_write) begin
              ahb_hrdata <= holding;
            end
          end else begin
            ahb_hresp <= 1'b1;
          end
        end else if (!sent && !core_ready_seen) begin
          ahb_hresp <= 1'b1;
        end
      end else begin
        ahb_hresp <= 1'b0;
        if (access) begin
          if (error) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (counter_access) begin
            ahb_hreadyout <= 1'b0;
          end else if (!ahb_hwrite) begin
            ahb_hrdata <= read_value;
          end
          mode_write <= ahb_hwrite && size_ok && mode_access;
        end
      end
    end
  end

  // REQUEST
  // Outside a restart the tag steps, and select and write change, only when the clk side has
  // answered the tag, so they are stable whenever the clk side can take them. While the core
  // domain is seen not ready, the tag steps with no counter selected, which the clk side needs
  // after a core reset before it takes a request. A fabric reset while CORE_READY reads 1 keeps
  // the tags, and the next request waits for the answer to the last one.
  localparam logic [3:0] NO_COUNTER = 4'hf;

  always_ff @(posedge hclk) begin
    if (hreset && !core_ready_now) begin
      pause <= 1'b1;
      restarted <= 1'b0;
    end else if (pause) begin
      if (!restarted && paused_seen) begin
        restarted <= 1'b1;
        request_tag <= 2'b00;
        request_select <= NO_COUNTER;
        request_write <= 1'b1;
      end else if (restarted && restarted_seen) begin
        pause <= 1'b0;
      end
    end else if (hreset || restarting) begin
      // no request while the bus is in reset or the clk side is still seen paused
    end else if (start) begin
      sent <= answered;
      held_select <= counter_select;
      held_write <= ahb_hwrite;
      if (answered) begin
        request_tag <= tag_next;
        request_select <= counter_select;
        request_write <= ahb_hwrite;
      end
    end else if (waiting && !sent && answered && core_ready_seen) begin
      sent <= 1'b1;
      request_tag <= tag_next;
      request_select <= held_select;
      request_write <= held_write;
    end else if (!core_ready_seen && answered) begin
      request_tag <= tag_next;
      request_select <= NO_COUNTER;
      request_write <= 1'b1;
    end
  end

endmodule
