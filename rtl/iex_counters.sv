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
  input  logic             request,          // hclk register
  input  logic [3:0]       request_select,   // stable while request is high
  input  logic             request_write,
  output logic             acknowledge,
  output logic [31:0]      holding           // stable while acknowledge is high
);

  // MISPREDICT[0-3], CANCEL[0-3], RESULTS
  localparam int COUNTERS = 2 * LANES + 1;
  localparam int RESULTS = 2 * LANES;

  // HANDSHAKE
  logic request_seen;
  logic take;

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign take = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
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
