// Integer execution cluster: four ALU lanes over eight byte-slice tiles, with payload memories and replay control.
module iex_cluster
  import iex_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                 clk,
  input  logic                                 rst_n,           // asynchronous, synchronized inside
  input  logic                                 hclk,
  input  logic                                 hresetn,         // synchronous to hclk

  // DISPATCH WRITE
  input  logic [LANES-1:0]                     disp_valid,
  input  logic [LANES*ENTRY_BITS-1:0]          disp_index,
  input  logic [LANES*64-1:0]                  disp_payload,

  // ISSUE GRANT
  input  logic [LANES-1:0]                     iss_valid,
  input  logic [LANES*ENTRY_BITS-1:0]          iss_index,

  // LOAD WRITEBACK
  input  logic [LOAD_PORTS-1:0]                ldwb_valid,
  input  logic [LOAD_PORTS*PREG_BITS-1:0]      ldwb_dest,
  input  logic [LOAD_PORTS*64-1:0]             ldwb_data,

  // RESULTS
  output logic [LANES-1:0]                     res_valid,
  output logic [LANES*64-1:0]                  res_data,
  output logic [LANES*PREG_BITS-1:0]           res_dest,
  output logic [LANES*2-1:0]                   res_width,

  // REPLAY CANCEL
  output logic [LANES-1:0]                     cancel_valid,
  output logic [LANES*ENTRY_BITS-1:0]          cancel_index,

  output logic                                 cluster_ready,

  // AHB-LITE SLAVE ON HCLK
  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic [31:0]                          ahb_hrdata,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,

  // SCAN
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS+TOP_CHAINS-1:0]    scan_in,         // chains 0-3 through the row, 4 clk, 5 hclk
  output logic [SCAN_CHAINS+TOP_CHAINS-1:0]    scan_out
);

endmodule
