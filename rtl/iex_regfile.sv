// One byte of every physical register, in flops with a clock gate on each entry.
module iex_regfile
  import iex_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,

  // WRITE PORTS, HIGHEST NUMBER WINS
  input  logic [WRITE_PORTS-1:0]                 write_valid,
  input  logic [WRITE_PORTS-1:0][PREG_BITS-1:0]  write_index,
  input  logic [WRITE_PORTS-1:0][7:0]            write_data,

  // READ PORTS
  input  logic [READ_PORTS-1:0][PREG_BITS-1:0]   read_index,
  output logic [READ_PORTS-1:0][7:0]             read_data
);

  logic [PREG_COUNT-1:0][7:0] entries;

  // ENTRIES
  for (genvar e = 0; e < PREG_COUNT; e++) begin : g_entry
    logic [WRITE_PORTS-1:0] hit;
    logic [WRITE_PORTS-1:0] higher;  // a higher port also writes this entry
    logic [WRITE_PORTS-1:0] winner;
    logic [7:0]             data;
    logic [7:0]             value;
    logic                   gated_clk;

    // Write decode
    for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_port
      assign hit[p] = write_valid[p] && (write_index[p] == PREG_BITS'(e));
    end

    // Priority select
    always_comb begin
      higher[WRITE_PORTS-1] = 1'b0;
      for (int p = WRITE_PORTS - 2; p >= 0; p--) begin
        higher[p] = higher[p+1] | hit[p+1];
      end
      winner = hit & ~higher;
    end

    always_comb begin
      data = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        data = data | ({8{winner[p]}} & write_data[p]);
      end
    end

    iex_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data;
    end

    assign entries[e] = value;
  end

  // READ MULTIPLEXERS
  always_comb begin
    for (int r = 0; r < READ_PORTS; r++) begin
      read_data[r] = entries[read_index[r]];
    end
  end

endmodule
