// Replay counters on the core clock and the core side of the counter access handshake.
module iex_counters
  import iex_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             count_enable,     // MODE.COUNT_EN, synchronized

  // EVENTS, FROM THE RESULT REGISTERS
  input  logic [LANES-1:0] res_valid,
  input  logic [LANES-1:0] res_mispredict,
  input  logic [LANES-1:0] cancel_valid,

  // ACCESS HANDSHAKE WITH THE HCLK SIDE
  // Each request has a tag, a two-bit Gray count that the hclk side steps once per request. The
  // clk side answers every tag with the same tag: answered_tag once the request has been dealt
  // with, and taken_tag as well if it was taken, that is counted, cleared or read into holding.
  input  logic [1:0]       request_tag,      // hclk register
  input  logic [3:0]       request_select,   // stable while its tag can be taken
  input  logic             request_write,
  output logic [1:0]       taken_tag,
  output logic [1:0]       answered_tag,     // one clk cycle behind taken_tag
  output logic [31:0]      holding,          // stable until the next request is taken
  output logic             ready,            // out of reset and taking requests
  input  logic             pause,            // hclk register: take no request
  input  logic             restarted,        // hclk register: the tags have been restarted in this pause
  output logic             paused,           // pause seen
  output logic             paused_restarted  // pause seen, and then only the restarted tag, twice
);

  // MISPREDICT[0-3], CANCEL[0-3], RESULTS
  localparam int COUNTERS = 2 * LANES + 1;
  localparam int RESULTS = 2 * LANES;

  // HANDSHAKE
  // A request is taken in the cycle after its tag is seen. The synchronizers and the tags are not
  // reset, so a request is never taken twice, and one that is not taken is still answered with
  // taken_tag holding the tag before it. answered_tag follows one cycle later, so the hclk side
  // that sees it has seen taken_tag too.
  // After a core reset nothing is taken until a tag change has been seen. That change is either a
  // request sent before the hclk side saw ready low or one made while it sees ready low, which
  // selects no counter.
  // While pause is seen nothing is taken, and ready does not rise. The hclk side restarts the
  // tags only once it sees paused, and ends the pause once it sees paused_restarted: pause and
  // restarted are seen, and the synchronizer has shown the restarted tag in two cycles in a row,
  // so no tag from before the restart is still on its way to answered_tag. The tags are unknown
  // at power-up until the first restart reaches clk; the two gates keep ready and
  // paused_restarted known meanwhile.
  logic [1:0] request_seen;
  logic [1:0] seen_before;
  logic       changed;
  logic       take;
  logic       pause_seen;
  logic       restarted_seen;

  for (genvar b = 0; b < 2; b++) begin : gen_request_sync
    iex_sync #(
      .RESET_VALUE (1'b0)
    ) u_request_sync (
      .clk      (clk),
      .reset    (1'b0),
      .async_in (request_tag[b]),
      .sync_out (request_seen[b])
    );
  end

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_pause_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (pause),
    .sync_out (pause_seen)
  );

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_tag_restarted_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (restarted),
    .sync_out (restarted_seen)
  );

  assign changed = request_seen != seen_before;
  assign take = !core_reset && ready && changed && !pause_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else if (changed && !pause_seen) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    seen_before <= request_seen;
    answered_tag <= seen_before;
    paused <= pause_seen;
    paused_restarted <= pause_seen && restarted_seen && request_seen == 2'b00 && seen_before == 2'b00;
    if (core_reset || !ready) begin
      taken_tag <= {!request_seen[0], request_seen[1]};  // the Gray tag before it
    end else if (take) begin
      taken_tag <= request_seen;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] count_next;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0]       clear;

  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    assign increment[n] = 3'(count_enable && res_mispredict[n]);
    assign increment[LANES + n] = 3'(count_enable && cancel_valid[n]);
  end

  function automatic logic [2:0] result_count(input logic [LANES-1:0] valid);
    result_count = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      result_count = result_count + 3'(valid[l]);
    end
  endfunction

  assign increment[RESULTS] = count_enable ? result_count(res_valid) : 3'd0;

  for (genvar n = 0; n < COUNTERS; n++) begin : gen_counter
    assign clear[n] = take && request_write && request_select == 4'(n);
    assign count_next[n] = clear[n] ? 32'd0 : count[n] + 32'(increment[n]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (take && !request_write) begin
      holding <= count[request_select];
    end
  end

endmodule
