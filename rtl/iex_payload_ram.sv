// Payload memory of one lane: 64 words of 64 bits, one write and one read port on the core clock.
module iex_payload_ram
  import iex_pkg::*;
(
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_index,
  input  logic [63:0]           write_data,
  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_index,
  output logic [63:0]           read_data
);

  fakeregfile_64x64 u_memory (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_index),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
