// Width tags and poison bits of the physical registers, with the load writeback stages of the top.
module iex_width_tags
  import iex_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_reset,

  // LOAD WRITEBACK PORTS
  input  logic [LOAD_PORTS-1:0]                      ldwb_valid,    // qualified by cluster_ready
  input  logic [LOAD_PORTS-1:0][PREG_BITS-1:0]       ldwb_dest,
  input  logic [LOAD_PORTS-1:0][63:0]                ldwb_data,
  output logic [1:0][LOAD_PORTS-1:0]                 load_valid,    // loads on ldwb_ one and two cycles ago
  output logic [1:0][LOAD_PORTS-1:0][PREG_BITS-1:0]  load_dest,

  // RESULT WRITES
  input  logic [LANES-1:0]                           poison_valid,  // EX3
  input  logic [LANES-1:0][PREG_BITS-1:0]            poison_dest,
  input  logic [LANES-1:0]                           poison_value,
  input  logic [LANES-1:0]                           tag_valid,     // WB
  input  logic [LANES-1:0][PREG_BITS-1:0]            tag_dest,
  input  logic [LANES-1:0][1:0]                      tag_width,

  // DS READS
  input  logic [READ_PORTS-1:0][PREG_BITS-1:0]       read_index,
  output logic [READ_PORTS-1:0]                      read_wide,     // tag of 32 or 64 bits
  output logic [READ_PORTS-1:0]                      read_poison
);

  // Registers are addressed as groups of eight: upper index bits select the group, the lower
  // three the member.
  localparam int GROUPS = (PREG_COUNT + 7) / 8;

  // LOAD STAGES
  logic [LOAD_PORTS-1:0][1:0]      ldwb_width;
  logic [1:0][LOAD_PORTS-1:0][1:0] load_width;

  for (genvar p = 0; p < LOAD_PORTS; p++) begin : gen_load_width
    logic fits_8;
    logic fits_16;
    logic fits_32;

    assign fits_8 = &ldwb_data[p][63:7] || !(|ldwb_data[p][63:7]);
    assign fits_16 = &ldwb_data[p][63:15] || !(|ldwb_data[p][63:15]);
    assign fits_32 = &ldwb_data[p][63:31] || !(|ldwb_data[p][63:31]);
    assign ldwb_width[p][1] = !fits_16;
    assign ldwb_width[p][0] = !fits_32 || (fits_16 && !fits_8);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[0], ldwb_valid};
    end
  end

  always_ff @(posedge clk) begin
    load_dest <= {load_dest[0], ldwb_dest};
    load_width <= {load_width[0], ldwb_width};
  end

  // WRITE PORTS, LANES 0-3 THEN LOADS 0-1
  logic [WRITE_PORTS-1:0]                 tag_port_valid;
  logic [WRITE_PORTS-1:0][PREG_BITS-1:0]  tag_port_dest;
  logic [WRITE_PORTS-1:0][1:0]            tag_port_data;
  logic [WRITE_PORTS-1:0]                 poison_port_valid;
  logic [WRITE_PORTS-1:0][PREG_BITS-1:0]  poison_port_dest;
  logic [WRITE_PORTS-1:0]                 poison_port_data;

  assign tag_port_valid = {load_valid[1], tag_valid};
  assign tag_port_dest = {load_dest[1], tag_dest};
  assign tag_port_data = {load_width[1], tag_width};
  assign poison_port_valid = {load_valid[0], poison_valid};
  assign poison_port_dest = {load_dest[0], poison_dest};
  assign poison_port_data = {{LOAD_PORTS{1'b0}}, poison_value};

  // WRITE DECODE
  // A port is dropped when a higher-numbered port writes the same register in the same cycle,
  // so at most one port addresses an entry and the entry logic below is a plain AND-OR.
  function automatic logic [WRITE_PORTS-1:0] winners(
    input logic [WRITE_PORTS-1:0]                valid,
    input logic [WRITE_PORTS-1:0][PREG_BITS-1:0] dest
  );
    for (int p = 0; p < WRITE_PORTS; p++) begin
      winners[p] = valid[p];
      for (int q = p + 1; q < WRITE_PORTS; q++) begin
        winners[p] = winners[p] && !(valid[q] && dest[q] == dest[p]);
      end
    end
  endfunction

  function automatic logic [GROUPS-1:0] group_decode(input logic valid, input logic [PREG_BITS-1:0] index);
    for (int g = 0; g < GROUPS; g++) begin
      group_decode[g] = valid && index[PREG_BITS-1:3] == (PREG_BITS-3)'(g);
    end
  endfunction

  function automatic logic [7:0] member_decode(input logic [PREG_BITS-1:0] index);
    for (int i = 0; i < 8; i++) begin
      member_decode[i] = index[2:0] == 3'(i);
    end
  endfunction

  logic [WRITE_PORTS-1:0]                  tag_win;
  logic [WRITE_PORTS-1:0][GROUPS-1:0]      tag_group;
  logic [WRITE_PORTS-1:0][7:0]             tag_member;
  logic [WRITE_PORTS-1:0]                  poison_win;
  logic [WRITE_PORTS-1:0][GROUPS-1:0]      poison_group;
  logic [WRITE_PORTS-1:0][7:0]             poison_member;

  assign tag_win = winners(tag_port_valid, tag_port_dest);
  assign poison_win = winners(poison_port_valid, poison_port_dest);

  for (genvar p = 0; p < WRITE_PORTS; p++) begin : gen_port
    assign tag_group[p] = group_decode(tag_win[p], tag_port_dest[p]);
    assign tag_member[p] = member_decode(tag_port_dest[p]);
    assign poison_group[p] = group_decode(poison_win[p], poison_port_dest[p]);
    assign poison_member[p] = member_decode(poison_port_dest[p]);
  end

  // TAGS AND POISON BITS
  logic [PREG_COUNT-1:0][1:0] tag;
  logic [PREG_COUNT-1:0][1:0] tag_next;
  logic [PREG_COUNT-1:0]      poison;
  logic [PREG_COUNT-1:0]      poison_next;

  for (genvar r = 0; r < PREG_COUNT; r++) begin : gen_entry
    logic [WRITE_PORTS-1:0] tag_hit;
    logic [WRITE_PORTS-1:0] poison_hit;
    logic [1:0]             tag_data;
    logic                   poison_data;

    for (genvar p = 0; p < WRITE_PORTS; p++) begin : gen_port
      assign tag_hit[p] = tag_group[p][r / 8] && tag_member[p][r % 8];
      assign poison_hit[p] = poison_group[p][r / 8] && poison_member[p][r % 8];
    end

    always_comb begin
      tag_data = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        tag_data = tag_data | ({2{tag_hit[p]}} & tag_port_data[p]);
      end
    end

    assign poison_data = |(poison_hit & poison_port_data);

    assign tag_next[r] = |tag_hit ? tag_data : tag[r];
    assign poison_next[r] = |poison_hit ? poison_data : poison[r];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag <= {PREG_COUNT{WIDTH_64}};
      poison <= '0;
    end else begin
      tag <= tag_next;
      poison <= poison_next;
    end
  end

  // READ PORTS
  for (genvar i = 0; i < READ_PORTS; i++) begin : gen_read
    logic [GROUPS-1:0]     group;
    logic [7:0]            member;
    logic [PREG_COUNT-1:0] wide_hit;
    logic [PREG_COUNT-1:0] poison_hit;

    assign group = group_decode(1'b1, read_index[i]);
    assign member = member_decode(read_index[i]);

    for (genvar r = 0; r < PREG_COUNT; r++) begin : gen_entry
      assign wide_hit[r] = group[r / 8] && member[r % 8] && tag[r][1];
      assign poison_hit[r] = group[r / 8] && member[r % 8] && poison[r];
    end

    assign read_wide[i] = |wide_hit;
    assign read_poison[i] = |poison_hit;
  end

endmodule
