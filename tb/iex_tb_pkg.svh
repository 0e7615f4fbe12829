package iex_tb_pkg;

  import iex_pkg::*;

  // SIZES
  localparam int COUNTERS = 2 * LANES + 1;          // MISPREDICT 0-3, CANCEL 4-7, RESULTS 8
  localparam int COUNT_CANCEL = LANES;
  localparam int COUNT_RESULTS = 2 * LANES;
  localparam int HISTORY = 256;                     // counter snapshots kept, in clk cycles
  localparam int RING = 16;                         // grants kept, in clk cycles
  localparam int LATENCY = 7;
  localparam int FAR_PAST = -1000000;
  localparam int SPECIFIERS = 1 << PREG_BITS;       // register specifiers, the file and beyond it

  // OUTPUT KINDS
  localparam int KIND_NONE = 0;
  localparam int KIND_RESULT = 1;
  localparam int KIND_CANCEL = 2;

  // REPLAY CASES COUNTED BY THE MODEL
  localparam int CASES = 8;
  localparam int CASE_MISPREDICT = 0;
  localparam int CASE_CANCELLED = 1;                // distances 1 to 4 at 1 to 4
  localparam int CASE_POISONED = 5;
  localparam int CASE_AGAIN = 6;
  localparam int CASE_AT_CANCEL = 7;

  function automatic string case_name(int index);
    case (index)
      CASE_MISPREDICT: return "mispredict_d1";
      1: return "cancelled_d1";
      2: return "cancelled_d2";
      3: return "cancelled_d3";
      4: return "cancelled_d4";
      CASE_POISONED: return "poisoned";
      CASE_AGAIN: return "cancelled_again";
      default: return "grant_at_cancel";
    endcase
  endfunction

  // PAYLOAD WORD

  function automatic logic [63:0] payload_word(logic [4:0] opcode, int rd, int rs1, int rs2,
                                               logic [31:0] imm, bit imm_sel, int pred);
    logic [63:0] word;
    word = '0;
    word[4:0] = opcode;
    word[5] = imm_sel;
    word[7:6] = pred[1:0];
    word[15:8] = rd[7:0];
    word[23:16] = rs1[7:0];
    word[31:24] = rs2[7:0];
    word[63:32] = imm;
    return word;
  endfunction

  function automatic int field_rd(logic [63:0] word);
    return int'(word[8 +: PREG_BITS]);
  endfunction

  function automatic int field_rs1(logic [63:0] word);
    return int'(word[16 +: PREG_BITS]);
  endfunction

  function automatic int field_rs2(logic [63:0] word);
    return int'(word[24 +: PREG_BITS]);
  endfunction

  function automatic logic [63:0] sext32(logic [31:0] x);
    return {{32{x[31]}}, x};
  endfunction

  // OPERATIONS AND WIDTH CLASS

  function automatic logic [1:0] width_class(logic [63:0] v);
    if (&v[63:7] || ~|v[63:7])
      return 2'd0;
    if (&v[63:15] || ~|v[63:15])
      return 2'd1;
    if (&v[63:31] || ~|v[63:31])
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [63:0] execute(int lane, logic [4:0] opcode, logic [63:0] a, logic [63:0] b);
    logic shifter;
    logic [63:0] wide;
    logic [31:0] word;
    logic signed [63:0] signed_a;
    logic signed [31:0] signed_word;
    shifter = lane < SHIFT_LANES;
    signed_a = a;
    signed_word = a[31:0];
    case (opcode)
      5'd0: return a + b;
      5'd1: return a - b;
      5'd2: return a & b;
      5'd3: return a | b;
      5'd4: return a ^ b;
      5'd5: return {63'd0, $signed(a) < $signed(b)};
      5'd6: return {63'd0, a < b};
      5'd7: begin
        word = a[31:0] + b[31:0];
        return sext32(word);
      end
      5'd8: begin
        word = a[31:0] - b[31:0];
        return sext32(word);
      end
      5'd9: return shifter ? a << b[5:0] : 64'd0;
      5'd10: return shifter ? a >> b[5:0] : 64'd0;
      5'd11: begin
        wide = signed_a >>> b[5:0];
        return shifter ? wide : 64'd0;
      end
      5'd12: begin
        word = a[31:0] << b[4:0];
        return shifter ? sext32(word) : 64'd0;
      end
      5'd13: begin
        word = a[31:0] >> b[4:0];
        return shifter ? sext32(word) : 64'd0;
      end
      5'd14: begin
        word = signed_word >>> b[4:0];
        return shifter ? sext32(word) : 64'd0;
      end
      default: return 64'd0;
    endcase
  endfunction

  function automatic bit legal_opcode(int lane, int opcode);
    if (opcode <= 8)
      return 1'b1;
    return opcode <= 14 && lane < SHIFT_LANES;
  endfunction

  // RANDOM NUMBERS
  // The bench's own generator keeps every run the same under any simulator seed.

  class rng_t;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      logic [63:0] r;
      r = next();
      return int'(r[62:0] % 63'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function logic [63:0] corner();
      case (below(14))
        0: return 64'd0;
        1: return 64'd1;
        2: return '1;
        3: return 64'h7f;
        4: return 64'hffff_ffff_ffff_ff80;
        5: return 64'h7fff;
        6: return 64'h8000;
        7: return 64'hffff_ffff_ffff_8000;
        8: return 64'h7fff_ffff;
        9: return 64'h8000_0000;
        10: return 64'hffff_ffff_8000_0000;
        11: return 64'h7fff_ffff_ffff_ffff;
        12: return 64'h8000_0000_0000_0000;
        default: return 64'hffff;
      endcase
    endfunction

    function logic [63:0] of_class(int width);
      logic [63:0] v;
      v = next();
      case (width)
        0: v = {{56{v[7]}}, v[7:0]};
        1: begin
          v = {{48{v[15]}}, v[15:0]};
          if (width_class(v) == 2'd0)
            v[14] = ~v[7];
        end
        2: begin
          v = {{32{v[31]}}, v[31:0]};
          if (width_class(v) != 2'd2)
            v[30] = ~v[31];
        end
        default: begin
          if (width_class(v) != 2'd3)
            v[62] = ~v[63];
        end
      endcase
      return v;
    endfunction

    function logic [63:0] mixed();
      if (chance(10))
        return corner();
      return of_class(below(4));
    endfunction
  endclass

  // ONE GRANT AS THE SPECIFICATION SEES IT

  class op_rec;
    int lane;
    int cycle;
    int entry;
    logic [63:0] payload;
    bit payload_known;
    logic [63:0] source[2];
    bit source_known[2];
    logic [63:0] value;
    bit value_known;
    logic [1:0] width;
    bit cancel;
    bit cancel_known;
    bit discarded;
    bit judged;                                     // value compared at the ports
    bit replay;                                     // the entry's previous grant was cancelled
    logic [CASES-1:0] cause;

    function new(int lane, int cycle, int entry);
      this.lane = lane;
      this.cycle = cycle;
      this.entry = entry;
      payload = '0;
      payload_known = 1'b0;
      source[0] = '0;
      source[1] = '0;
      source_known[0] = 1'b0;
      source_known[1] = 1'b0;
      value = '0;
      value_known = 1'b0;
      width = 2'd3;
      cancel = 1'b0;
      cancel_known = 1'b0;
      discarded = 1'b0;
      judged = 1'b1;
      replay = 1'b0;
      cause = '0;
    endfunction

    function int rd();
      return field_rd(payload);
    endfunction

    function bit narrow();
      return payload[7:6] <= 2'd1;
    endfunction

    function bit imm_sel();
      return payload[5];
    endfunction
  endclass

  // ONE REGISTER WRITE
  // A result is seen by grants from vis on and lands in the file in wcycle. Records
  // are ordered by (wcycle, port), which is also the order in which the file takes them.

  class write_rec;
    int wcycle;
    int port;
    int vis;
    op_rec op;
    logic [63:0] value;
    bit known;
    bit poison;

    function new(int wcycle, int port, int vis, op_rec op, logic [63:0] value, bit known, bit poison);
      this.wcycle = wcycle;
      this.port = port;
      this.vis = vis;
      this.op = op;
      this.value = value;
      this.known = known;
      this.poison = poison;
    endfunction

    // a cancelled operation writes a value that took a wrong operand
    function bit data_known();
      if (op == null)
        return known;
      return op.value_known && op.cancel_known && !op.cancel;
    endfunction

    function logic [63:0] data();
      return op == null ? value : op.value;
    endfunction

    function bit poison_known();
      return op == null ? 1'b1 : op.cancel_known;
    endfunction

    function bit poisoned();
      return op == null ? poison : op.cancel;
    endfunction

    function bit after(write_rec other);
      return wcycle > other.wcycle || (wcycle == other.wcycle && port > other.port);
    endfunction
  endclass

  // REPLAY COUNTERS
  // lo counts what is surely counted, hi what may be. Reads are matched against
  // the snapshots of the clk cycles in which the request can have been taken.
  // plain_lo and plain_hi count the same as if no clear had been asked for, so that
  // a clear answered with ERROR, which has no effect, leaves them in force.

  typedef enum {CLEAR_OKAY, CLEAR_ERROR, CLEAR_CUT} clear_end_t;

  class counter_model;
    int unsigned lo[COUNTERS];
    int unsigned hi[COUNTERS];
    int unsigned plain_lo[COUNTERS];
    int unsigned plain_hi[COUNTERS];
    bit clearing[COUNTERS];
    int unsigned snap_lo[HISTORY][COUNTERS];
    int unsigned snap_hi[HISTORY][COUNTERS];
    int snap_cycle[HISTORY];

    function new();
      clear_all();
      foreach (snap_cycle[i])
        snap_cycle[i] = FAR_PAST;
      foreach (snap_lo[i, j]) begin
        snap_lo[i][j] = 0;
        snap_hi[i][j] = 0;
      end
    endfunction

    function void clear_all();
      for (int i = 0; i < COUNTERS; i++) begin
        lo[i] = 0;
        hi[i] = 0;
        plain_lo[i] = 0;
        plain_hi[i] = 0;
        clearing[i] = 1'b0;
      end
    endfunction

    function void count(int index, bit sure);
      if (sure && !clearing[index])
        lo[index]++;
      hi[index]++;
      if (sure)
        plain_lo[index]++;
      plain_hi[index]++;
    endfunction

    function void begin_clear(int index);
      lo[index] = 0;
      hi[index] = 0;
      clearing[index] = 1'b1;
    endfunction

    // A clear ends answered OKAY (taken), ERROR (no effect) or cut by a fabric reset
    // (taken or not).
    function void end_clear(int index, clear_end_t how);
      case (how)
        CLEAR_OKAY: begin
          plain_lo[index] = lo[index];
          plain_hi[index] = hi[index];
        end
        CLEAR_ERROR: begin
          lo[index] = plain_lo[index];
          hi[index] = plain_hi[index];
        end
        default: begin
          hi[index] = plain_hi[index];
          plain_lo[index] = lo[index];
        end
      endcase
      clearing[index] = 1'b0;
    endfunction

    function void preset(int index, int unsigned value);
      lo[index] = value;
      hi[index] = value;
      plain_lo[index] = value;
      plain_hi[index] = value;
    endfunction

    function void end_cycle(int c);
      int slot;
      slot = c % HISTORY;
      snap_cycle[slot] = c;
      for (int i = 0; i < COUNTERS; i++) begin
        snap_lo[slot][i] = lo[i];
        snap_hi[slot][i] = hi[i];
      end
    endfunction

    function bit fits(int index, int unsigned value, int first, int last);
      for (int c = first; c <= last; c++) begin
        int slot;
        if (c < 0)
          continue;
        slot = c % HISTORY;
        if (snap_cycle[slot] == c && value >= snap_lo[slot][index] && value <= snap_hi[slot][index])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function string range_text(int index, int first, int last);
      string s;
      s = "";
      for (int c = first; c <= last; c++) begin
        int slot;
        if (c < 0)
          continue;
        slot = c % HISTORY;
        if (snap_cycle[slot] == c)
          s = {s, $sformatf(" %0d:[%0d,%0d]", c, snap_lo[slot][index], snap_hi[slot][index])};
      end
      return s;
    endfunction
  endclass

  // CLUSTER MODEL
  // Follows the ports cycle by cycle and applies the rules of the interface
  // specification: operations, width class, links by grant distance, poison,
  // load timing, collisions and core reset.

  class cluster_model;
    logic [63:0] payload[LANES][ENTRIES];
    bit payload_known[LANES][ENTRIES];
    int payload_cycle[LANES][ENTRIES];
    write_rec writes[int][$];
    op_rec ring[RING][LANES];
    op_rec last_grant[int];                         // by lane * ENTRIES + entry
    bit unjudged[int];
    int case_count[CASES];
    counter_model counts;

    int errors;
    int checks;
    int results;
    int cancels;
    int unknown_outcomes;
    int rst_fall;                                  // cycle in which rst_n fell, or -1
    bit was_ready;

    function new();
      write_rec base;
      counts = new();
      errors = 0;
      checks = 0;
      results = 0;
      cancels = 0;
      unknown_outcomes = 0;
      rst_fall = -1;
      was_ready = 1'b0;
      foreach (payload[l, e]) begin
        payload[l][e] = '0;
        payload_known[l][e] = 1'b0;
        payload_cycle[l][e] = FAR_PAST;
      end
      foreach (ring[i, l])
        ring[i][l] = null;
      for (int r = 0; r < SPECIFIERS; r++) begin
        base = new(FAR_PAST, 0, FAR_PAST, null, '0, 1'b0, 1'b0);
        writes[r].push_back(base);
      end
      for (int i = 0; i < CASES; i++)
        case_count[i] = 0;
    endfunction

    // The grant on this lane in cycle c keeps its kind checked but not its value.
    function void leave_value(int lane, int c);
      unjudged[c * LANES + lane] = 1'b1;
    endfunction

    function void fail(int c, string text);
      errors++;
      $display("ERROR cycle %0d: %s", c, text);
    endfunction

    function op_rec find(int lane, int cycle);
      op_rec op;
      if (cycle < 0)
        return null;
      op = ring[cycle % RING][lane];
      if (op == null)
        return null;
      if (op.cycle != cycle)
        return null;
      return op;
    endfunction

    // REGISTER QUERIES

    function write_rec visible(int r, int g);
      for (int i = writes[r].size() - 1; i >= 0; i--)
        if (writes[r][i].vis <= g)
          return writes[r][i];
      return writes[r][0];
    endfunction

    function write_rec poison_source(int r, int g);
      for (int i = writes[r].size() - 1; i >= 0; i--)
        if (writes[r][i].wcycle <= g + 1)
          return writes[r][i];
      return writes[r][0];
    endfunction

    function write_rec link(int r, int g);
      for (int i = writes[r].size() - 1; i >= 0; i--) begin
        write_rec w;
        w = writes[r][i];
        if (w.op == null)
          continue;
        if (w.op.cycle > g - 1)
          continue;
        if (w.op.cycle >= g - 4)
          return w;
        return null;
      end
      return null;
    endfunction

    function void insert(int r, write_rec w);
      int i;
      i = writes[r].size();
      while (i > 0 && writes[r][i - 1].after(w))
        i--;
      writes[r].insert(i, w);
    endfunction

    function void prune(int r, int c);
      while (writes[r].size() > 1 && writes[r][1].wcycle < c - 12)
        void'(writes[r].pop_front());
    endfunction

    function bit reg_known(int r);
      write_rec w;
      w = writes[r][writes[r].size() - 1];
      return w.data_known();
    endfunction

    function logic [63:0] reg_value(int r);
      write_rec w;
      w = writes[r][writes[r].size() - 1];
      return w.data();
    endfunction

    // OPERATION OUTCOME

    function void evaluate(op_rec op, int g);
      int regs[2];
      int used;
      bit unsure;
      if (!op.payload_known) begin
        op.value_known = 1'b0;
        op.cancel_known = 1'b0;
        return;
      end
      regs[0] = field_rs1(op.payload);
      regs[1] = field_rs2(op.payload);
      used = op.imm_sel() ? 1 : 2;
      op.cancel = 1'b0;
      op.cause = '0;
      unsure = 1'b0;
      for (int s = 0; s < used; s++) begin
        write_rec w;
        write_rec producer;
        bit beyond;
        // A source beyond the file has an undefined value and no poison bit, but it links to
        // operations that name it as their destination.
        beyond = regs[s] >= PREG_COUNT;
        w = visible(regs[s], g);
        op.source[s] = w.data();
        op.source_known[s] = w.data_known() && !beyond;
        producer = link(regs[s], g);
        if (producer != null) begin
          if (!producer.op.cancel_known) begin
            unsure = 1'b1;
          end else if (producer.op.cancel) begin
            op.cancel = 1'b1;
            op.cause[CASE_CANCELLED + g - producer.op.cycle - 1] = 1'b1;
          end else if (g - producer.op.cycle == 1) begin
            if (!producer.op.value_known) begin
              unsure = 1'b1;
            end else if (producer.op.width >= 2'd2) begin
              op.cancel = 1'b1;
              op.cause[CASE_MISPREDICT] = 1'b1;
            end
          end
        end else if (!beyond) begin
          w = poison_source(regs[s], g);
          if (!w.poison_known()) begin
            unsure = 1'b1;
          end else if (w.poisoned()) begin
            op.cancel = 1'b1;
            op.cause[CASE_POISONED] = 1'b1;
          end
        end
      end
      op.cancel_known = op.cancel || !unsure;
      compute(op);
    endfunction

    function void compute(op_rec op);
      logic [63:0] b;
      bit b_known;
      if (op.imm_sel()) begin
        b = sext32(op.payload[63:32]);
        b_known = 1'b1;
      end else begin
        b = op.source[1];
        b_known = op.source_known[1];
      end
      op.value = execute(op.lane, op.payload[4:0], op.source[0], b);
      op.value_known = op.source_known[0] && b_known && op.judged;
      op.width = width_class(op.value);
    endfunction

    // A grant in the cycle before a load reads the loaded value. Its poison and
    // links are not affected, only the operand value.
    function void refresh_after_load(int c, int r);
      for (int l = 0; l < LANES; l++) begin
        op_rec op;
        op = find(l, c - 1);
        if (op == null)
          continue;
        if (!op.payload_known)
          continue;
        if (field_rs1(op.payload) == r || (!op.imm_sel() && field_rs2(op.payload) == r)) begin
          write_rec w;
          if (field_rs1(op.payload) < PREG_COUNT) begin
            w = visible(field_rs1(op.payload), c - 1);
            op.source[0] = w.data();
            op.source_known[0] = w.data_known();
          end
          if (!op.imm_sel() && field_rs2(op.payload) < PREG_COUNT) begin
            w = visible(field_rs2(op.payload), c - 1);
            op.source[1] = w.data();
            op.source_known[1] = w.data_known();
          end
          compute(op);
        end
      end
    endfunction

    // CORE RESET
    // Writes that land from two cycles before rst_n fell may or may not have
    // happened, so the registers and payload entries they touch become unknown.

    function void take_reset(int c);
      int fall;
      fall = rst_fall >= 0 ? rst_fall : c - 3;
      foreach (ring[i, l])
        if (ring[i][l] != null)
          ring[i][l].discarded = 1'b1;
      for (int r = 0; r < SPECIFIERS; r++) begin
        write_rec keep;
        write_rec base;
        bit unsure;
        logic [63:0] value;
        bit known;
        keep = writes[r][0];
        unsure = 1'b0;
        foreach (writes[r][i]) begin
          write_rec w;
          bit sure;
          w = writes[r][i];
          if (w.op == null)
            sure = w.wcycle <= fall - 1;
          else
            sure = w.wcycle <= fall - 2;
          if (sure) begin
            keep = w;
            unsure = 1'b0;
          end else begin
            unsure = 1'b1;
          end
        end
        value = keep.data();
        known = keep.data_known() && !unsure;
        base = new(FAR_PAST, 0, FAR_PAST, null, value, known, 1'b0);
        writes[r].delete();
        writes[r].push_back(base);
      end
      foreach (payload_cycle[l, e])
        if (payload_cycle[l][e] >= fall - 1)
          payload_known[l][e] = 1'b0;
      last_grant.delete();
      rst_fall = -1;
    endfunction

    // OUTPUT CHECK OF ONE LANE

    function void check_lane(int c, int l, op_rec op, bit optional, bit res, logic [63:0] data,
                             int dest, logic [1:0] width, bit cancel, int index,
                             bit count_sure, bit count_maybe);
      string where;
      where = $sformatf("lane %0d", l);

      // COUNTERS FROM WHAT THE LANE REPORTS
      if (count_maybe) begin
        if (res) begin
          counts.count(COUNT_RESULTS, count_sure);
          if (width >= 2'd2) begin
            if (op == null)
              counts.count(l, 1'b0);
            else if (!op.payload_known)
              counts.count(l, 1'b0);
            else if (op.narrow())
              counts.count(l, count_sure);
          end
        end
        if (cancel) begin
          counts.count(COUNT_CANCEL + l, count_sure);
          if (op == null)
            counts.count(l, 1'b0);
          else if (!op.payload_known || op.narrow())
            counts.count(l, 1'b0);
        end
      end

      if (res)
        results++;
      if (cancel)
        cancels++;

      if (res && cancel) begin
        fail(c, $sformatf("%s drives res_valid and cancel_valid together", where));
        return;
      end
      if (op == null) begin
        checks++;
        if (res || cancel)
          fail(c, $sformatf("%s reports %s with no grant in cycle %0d", where, res ? "a result" : "a cancel", c - LATENCY));
        return;
      end
      if (!res && !cancel) begin
        if (!optional) begin
          checks++;
          fail(c, $sformatf("%s reports nothing for the grant of cycle %0d (entry %0d)", where, op.cycle, op.entry));
        end
        return;
      end
      checks++;
      if (!op.cancel_known) begin
        unknown_outcomes++;
        if (res && op.payload_known && dest != op.rd())
          fail(c, $sformatf("%s res_dest %0d, expected %0d", where, dest, op.rd()));
        if (cancel && index != op.entry)
          fail(c, $sformatf("%s cancel_index %0d, expected %0d", where, index, op.entry));
        return;
      end
      if (op.cancel) begin
        if (!cancel) begin
          fail(c, $sformatf("%s reports a result (data %h) for the grant of cycle %0d, expected a cancel (entry %0d, payload %h)",
                            where, data, op.cycle, op.entry, op.payload));
          return;
        end
        if (index != op.entry)
          fail(c, $sformatf("%s cancel_index %0d, expected %0d", where, index, op.entry));
        return;
      end
      if (!res) begin
        fail(c, $sformatf("%s cancels the grant of cycle %0d (entry %0d, payload %h), expected result %h",
                          where, op.cycle, op.entry, op.payload, op.value));
        return;
      end
      checks++;
      if (dest != op.rd())
        fail(c, $sformatf("%s res_dest %0d, expected %0d (grant of cycle %0d)", where, dest, op.rd(), op.cycle));
      if (op.value_known) begin
        checks += 2;
        if (data !== op.value)
          fail(c, $sformatf("%s res_data %h, expected %h (grant of cycle %0d, payload %h, sources %h %h)",
                            where, data, op.value, op.cycle, op.payload, op.source[0], op.source[1]));
        if (width !== op.width)
          fail(c, $sformatf("%s res_width %0d, expected %0d (value %h)", where, width, op.width, op.value));
      end else begin
        unknown_outcomes++;
      end
    endfunction

    // ONE CLK CYCLE

    function void step(int c, bit ready,
                       logic [LANES-1:0] disp_valid, logic [LANES*ENTRY_BITS-1:0] disp_index,
                       logic [LANES*64-1:0] disp_payload,
                       logic [LANES-1:0] iss_valid, logic [LANES*ENTRY_BITS-1:0] iss_index,
                       logic [LOAD_PORTS-1:0] ldwb_valid, logic [LOAD_PORTS*PREG_BITS-1:0] ldwb_dest,
                       logic [LOAD_PORTS*64-1:0] ldwb_data,
                       logic [LANES-1:0] res_valid, logic [LANES*64-1:0] res_data,
                       logic [LANES*PREG_BITS-1:0] res_dest, logic [LANES*2-1:0] res_width,
                       logic [LANES-1:0] cancel_valid, logic [LANES*ENTRY_BITS-1:0] cancel_index,
                       bit count_sure, bit count_maybe);
      if (!ready) begin
        checks++;
        if (res_valid != '0 || cancel_valid != '0)
          fail(c, $sformatf("res_valid %b cancel_valid %b while cluster_ready is low", res_valid, cancel_valid));
        if (was_ready)
          take_reset(c);
        was_ready = 1'b0;
        counts.clear_all();
        for (int l = 0; l < LANES; l++)
          ring[c % RING][l] = null;
        counts.end_cycle(c);
        return;
      end
      was_ready = 1'b1;

      // OUTPUTS FOR THE GRANTS OF CYCLE c - 7
      for (int l = 0; l < LANES; l++) begin
        op_rec op;
        op = find(l, c - LATENCY);
        if (op != null)
          if (op.discarded)
            op = null;
        if (op != null)
          if (op.cancel_known && op.cancel) begin
            for (int i = 0; i < CASE_AGAIN; i++)
              case_count[i] += op.cause[i];
            case_count[CASE_AGAIN] += op.replay;
          end
        check_lane(c, l, op, rst_fall >= 0 && c > rst_fall, res_valid[l], res_data[l*64 +: 64],
                   int'(res_dest[l*PREG_BITS +: PREG_BITS]), res_width[l*2 +: 2], cancel_valid[l],
                   int'(cancel_index[l*ENTRY_BITS +: ENTRY_BITS]), count_sure, count_maybe);
      end
      counts.end_cycle(c);

      // DISPATCH WRITES
      for (int l = 0; l < LANES; l++) begin
        if (disp_valid[l]) begin
          int e;
          e = int'(disp_index[l*ENTRY_BITS +: ENTRY_BITS]);
          payload[l][e] = disp_payload[l*64 +: 64];
          payload_known[l][e] = 1'b1;
          payload_cycle[l][e] = c;
          last_grant.delete(l * ENTRIES + e);
        end
      end

      // LOAD WRITEBACK
      for (int p = 0; p < LOAD_PORTS; p++) begin
        if (ldwb_valid[p]) begin
          int r;
          write_rec w;
          r = int'(ldwb_dest[p*PREG_BITS +: PREG_BITS]);
          if (r >= PREG_COUNT)
            continue;
          w = new(c + 1, LANES + p, c - 1, null, ldwb_data[p*64 +: 64], 1'b1, 1'b0);
          insert(r, w);
          refresh_after_load(c, r);
        end
      end

      // ISSUE GRANTS
      for (int l = 0; l < LANES; l++) begin
        op_rec op;
        op = null;
        if (iss_valid[l]) begin
          write_rec w;
          op_rec previous;
          int e;
          e = int'(iss_index[l*ENTRY_BITS +: ENTRY_BITS]);
          op = new(l, c, e);
          op.payload = payload[l][e];
          op.payload_known = payload_known[l][e];
          if (unjudged.exists(c * LANES + l)) begin
            op.judged = 1'b0;
            unjudged.delete(c * LANES + l);
          end
          previous = last_grant.exists(l * ENTRIES + e) ? last_grant[l * ENTRIES + e] : null;
          if (previous != null) begin
            op.replay = previous.cancel_known && previous.cancel && !previous.discarded;
            if (op.replay && previous.cycle + LATENCY == c)
              case_count[CASE_AT_CANCEL]++;
          end
          last_grant[l * ENTRIES + e] = op;
          evaluate(op, c);
          // A destination beyond the file is kept for the links of its readers.
          if (op.payload_known) begin
            w = new(c + 6, l, c + 1, op, '0, 1'b0, 1'b0);
            insert(op.rd(), w);
          end
        end
        ring[c % RING][l] = op;
      end

      for (int r = 0; r < SPECIFIERS; r++)
        prune(r, c);
    endfunction
  endclass

  // STIMULUS OF ONE CLK CYCLE

  class stim_t;
    logic [LANES-1:0] disp_valid;
    int disp_index[LANES];
    logic [63:0] disp_payload[LANES];
    logic [LANES-1:0] iss_valid;
    int iss_index[LANES];
    logic [LOAD_PORTS-1:0] ldwb_valid;
    int ldwb_dest[LOAD_PORTS];
    logic [63:0] ldwb_data[LOAD_PORTS];
    int conflicts;

    function new();
      conflicts = 0;
      clear();
    endfunction

    function void clear();
      disp_valid = '0;
      iss_valid = '0;
      ldwb_valid = '0;
      for (int l = 0; l < LANES; l++) begin
        disp_index[l] = 0;
        disp_payload[l] = '0;
        iss_index[l] = 0;
      end
      for (int p = 0; p < LOAD_PORTS; p++) begin
        ldwb_dest[p] = 0;
        ldwb_data[p] = '0;
      end
    endfunction

    function void dispatch(int lane, int entry, logic [63:0] word);
      if (disp_valid[lane])
        conflicts++;
      disp_valid[lane] = 1'b1;
      disp_index[lane] = entry;
      disp_payload[lane] = word;
    endfunction

    function void grant(int lane, int entry);
      if (iss_valid[lane])
        conflicts++;
      iss_valid[lane] = 1'b1;
      iss_index[lane] = entry;
    endfunction

    function void load(int port, int r, logic [63:0] data);
      if (ldwb_valid[port])
        conflicts++;
      ldwb_valid[port] = 1'b1;
      ldwb_dest[port] = r;
      ldwb_data[port] = data;
    endfunction

    // PORT BUSES
    // Packed here because this Verilator drops lanes when the module unrolls a
    // loop over the class arrays.
    function logic [LANES*ENTRY_BITS-1:0] disp_index_bus();
      logic [LANES*ENTRY_BITS-1:0] bus;
      for (int l = 0; l < LANES; l++)
        bus[l*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(disp_index[l]);
      return bus;
    endfunction

    function logic [LANES*64-1:0] disp_payload_bus();
      logic [LANES*64-1:0] bus;
      for (int l = 0; l < LANES; l++)
        bus[l*64 +: 64] = disp_payload[l];
      return bus;
    endfunction

    function logic [LANES*ENTRY_BITS-1:0] iss_index_bus();
      logic [LANES*ENTRY_BITS-1:0] bus;
      for (int l = 0; l < LANES; l++)
        bus[l*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(iss_index[l]);
      return bus;
    endfunction

    function logic [LOAD_PORTS*PREG_BITS-1:0] ldwb_dest_bus();
      logic [LOAD_PORTS*PREG_BITS-1:0] bus;
      for (int p = 0; p < LOAD_PORTS; p++)
        bus[p*PREG_BITS +: PREG_BITS] = PREG_BITS'(ldwb_dest[p]);
      return bus;
    endfunction

    function logic [LOAD_PORTS*64-1:0] ldwb_data_bus();
      logic [LOAD_PORTS*64-1:0] bus;
      for (int p = 0; p < LOAD_PORTS; p++)
        bus[p*64 +: 64] = ldwb_data[p];
      return bus;
    endfunction
  endclass

  // SCHEDULER
  // Issues traffic as a correct scheduler would: a consumer only when its
  // producers allow it, every cancelled operation granted again after its cancel,
  // and no payload entry rewritten before grant + 8 of its last grant.

  localparam int ST_PREPARED = 0;
  localparam int ST_FLIGHT = 1;
  localparam int ST_CANCELLED = 2;
  localparam int ST_DONE = 3;

  class sched_op;
    int lane;
    int entry;
    logic [63:0] payload;
    int rd;
    int rs1;
    int rs2;
    bit imm_sel;
    int pred;
    int state;
    int grant_cycle;
    int grants;
    op_rec rec;

    function new(int lane, int entry, logic [63:0] payload);
      this.lane = lane;
      this.entry = entry;
      this.payload = payload;
      rd = field_rd(payload);
      rs1 = field_rs1(payload);
      rs2 = field_rs2(payload);
      imm_sel = payload[5];
      pred = int'(payload[7:6]);
      state = ST_PREPARED;
      grant_cycle = FAR_PAST;
      grants = 0;
      rec = null;
    endfunction
  endclass

  typedef struct {
    int cycle;
    int port;
    int dest;
    logic [63:0] data;
  } planned_load_t;

  class scheduler;
    rng_t rng;
    cluster_model model;

    // KNOBS
    int grant_percent;
    int load_percent;
    int recent_percent;
    int wrong_percent;                               // narrow prediction of a wide result
    int random_pred_percent;
    int prepare_percent;
    int imm_percent;
    bit width_mix;                                   // operand widths of opcodes 0-8 drawn from the two shares below
    int narrow_percent;                              // both operands fit in 16 bits
    int word_percent;                                // both fit in 32 bits, the narrow ones included
    int odd_percent;                                 // opcodes 15-31, shifts on lanes 2 and 3
    int waw_percent;
    int rd_high_percent;                             // rd bits above PREG_BITS set
    int reg_first;
    int reg_last;
    int entry_first;
    int entry_last;
    logic [LANES-1:0] lane_mask;
    logic [LOAD_PORTS-1:0] port_mask;

    // STATE
    sched_op producer[PREG_COUNT];
    int load_cycle[PREG_COUNT];
    bit unknown[PREG_COUNT];
    int readers[PREG_COUNT];
    int writers[PREG_COUNT];
    int prepared_writers[PREG_COUNT];
    logic [63:0] shadow[PREG_COUNT];
    sched_op owner[LANES][ENTRIES];
    int free_cycle[LANES][ENTRIES];
    sched_op prepared[LANES];
    sched_op flight[$];
    int recent[$];
    planned_load_t planned[$];
    bit was_ready;

    // STATISTICS
    int grants;
    int replays;
    int loads;
    int mispredictions;
    int add_widths[3];                               // ADD by operand pair: both 16 bits, both 32 bits, wider
    int gated_widths[3];                             // the opcodes that operand gating acts on

    function new(rng_t rng, cluster_model model);
      this.rng = rng;
      this.model = model;
      grant_percent = 100;
      load_percent = 40;
      recent_percent = 60;
      wrong_percent = 0;
      random_pred_percent = 0;
      prepare_percent = 25;
      imm_percent = 40;
      width_mix = 1'b0;
      narrow_percent = 0;
      word_percent = 0;
      odd_percent = 0;
      waw_percent = 0;
      rd_high_percent = 0;
      reg_first = 0;
      reg_last = PREG_COUNT - 1;
      entry_first = 0;
      entry_last = ENTRIES - 1;
      lane_mask = '1;
      port_mask = '1;
      was_ready = 1'b1;
      grants = 0;
      replays = 0;
      loads = 0;
      mispredictions = 0;
      for (int i = 0; i < 3; i++) begin
        add_widths[i] = 0;
        gated_widths[i] = 0;
      end
      for (int r = 0; r < PREG_COUNT; r++) begin
        producer[r] = null;
        load_cycle[r] = FAR_PAST;
        unknown[r] = 1'b1;
        readers[r] = 0;
        writers[r] = 0;
        prepared_writers[r] = 0;
        shadow[r] = '0;
      end
      foreach (owner[l, e]) begin
        owner[l][e] = null;
        free_cycle[l][e] = FAR_PAST;
      end
      for (int l = 0; l < LANES; l++)
        prepared[l] = null;
    endfunction

    // REGISTER STATE

    function bit source_ready(int r, int c);
      sched_op p;
      if (unknown[r] || load_cycle[r] > c)
        return 1'b0;
      p = producer[r];
      if (p == null)
        return 1'b1;
      if (p.state == ST_DONE)
        return 1'b1;
      if (p.state != ST_FLIGHT)
        return 1'b0;
      return c >= p.grant_cycle + (p.pred <= 1 ? 1 : 2);
    endfunction

    function bit source_free(int r, int c);
      return r >= reg_first && r <= reg_last && source_ready(r, c) && prepared_writers[r] == 0;
    endfunction

    function bit dest_free(int r, int c, bit waw);
      if (r < reg_first || r > reg_last)
        return 1'b0;
      if (readers[r] != 0 || prepared_writers[r] != 0 || load_cycle[r] > c)
        return 1'b0;
      return writers[r] == 0 || waw;
    endfunction

    function bit op_ready(sched_op op, int c);
      if (!source_ready(op.rs1, c))
        return 1'b0;
      if (!op.imm_sel && !source_ready(op.rs2, c))
        return 1'b0;
      return 1'b1;
    endfunction

    function bit in_class(int r, int low, int high);
      return int'(width_class(shadow[r])) >= low && int'(width_class(shadow[r])) <= high;
    endfunction

    // A source whose width class lies from low to high, or -1.
    function int pick_source(int c, int low = 0, int high = 3);
      int r;
      if (recent.size() > 0 && rng.chance(recent_percent)) begin
        for (int i = 0; i < 4; i++) begin
          r = recent[recent.size() - 1 - rng.below(recent.size() < 10 ? recent.size() : 10)];
          if (source_free(r, c) && in_class(r, low, high))
            return r;
        end
      end
      for (int i = 0; i < 12; i++) begin
        r = rng.range(reg_first, reg_last);
        if (source_free(r, c) && in_class(r, low, high))
          return r;
      end
      r = rng.range(reg_first, reg_last);
      for (int i = 0; i <= reg_last - reg_first; i++) begin
        if (source_free(r, c) && in_class(r, low, high))
          return r;
        r = r == reg_last ? reg_first : r + 1;
      end
      return -1;
    endfunction

    // A destination that is also a source would make a replay wait for itself.
    function int pick_dest(int c, int rs1, int rs2);
      int r;
      bit waw;
      waw = rng.chance(waw_percent);
      for (int i = 0; i < 16; i++) begin
        r = rng.range(reg_first, reg_last);
        if (r != rs1 && r != rs2 && dest_free(r, c, waw))
          return r;
      end
      r = rng.range(reg_first, reg_last);
      for (int i = 0; i <= reg_last - reg_first; i++) begin
        if (r != rs1 && r != rs2 && dest_free(r, c, 1'b0))
          return r;
        r = r == reg_last ? reg_first : r + 1;
      end
      return -1;
    endfunction

    function int pick_entry(int lane, int c);
      int e;
      for (int i = 0; i < 8; i++) begin
        e = rng.range(entry_first, entry_last);
        if (owner[lane][e] == null && free_cycle[lane][e] <= c)
          return e;
      end
      e = rng.range(entry_first, entry_last);
      for (int i = 0; i <= entry_last - entry_first; i++) begin
        if (owner[lane][e] == null && free_cycle[lane][e] <= c)
          return e;
        e = e == entry_last ? entry_first : e + 1;
      end
      return -1;
    endfunction

    function int pick_opcode(int lane);
      int opcode;
      if (rng.chance(odd_percent)) begin
        if (lane >= SHIFT_LANES && rng.chance(50))
          return rng.range(9, 14);
        return rng.range(15, 31);
      end
      case (rng.below(10))
        0, 1: opcode = 0;
        2: opcode = 1;
        3: opcode = rng.range(2, 4);
        4: opcode = rng.range(5, 6);
        5: opcode = rng.range(7, 8);
        default: opcode = rng.range(0, 14);
      endcase
      if (!legal_opcode(lane, opcode))
        opcode = rng.range(0, 8);
      return opcode;
    endfunction

    function logic [31:0] pick_imm(int opcode);
      logic [63:0] v;
      if (opcode >= 9 && opcode <= 14 && rng.chance(80))
        return 32'(rng.below(64)) | (rng.chance(20) ? 32'hffff_ffc0 & 32'(rng.next()) : 32'd0);
      case (rng.below(4))
        0: return 32'(rng.range(-16, 16));
        1: return 32'(rng.range(-2048, 2047));
        2: begin
          v = rng.mixed();
          return v[31:0];
        end
        default: begin
          v = rng.of_class(rng.below(3));
          return v[31:0];
        end
      endcase
    endfunction

    // Width classes allowed for each operand, so that the pair falls in the bin drawn from
    // narrow_percent and word_percent. An immediate is at most 32 bits wide, so a pair wider
    // than 32 bits takes its wide operand from source 1.
    function void pair_limits(bit imm_sel, output int low[2], output int high[2]);
      int draw;
      int wide;
      draw = rng.below(100);
      if (draw < narrow_percent) begin
        low = '{0, 0};
        high = '{1, 1};
      end else if (draw < word_percent) begin
        wide = rng.below(2);
        low = '{wide == 0 ? 2 : 0, wide == 1 ? 2 : 0};
        high = '{2, 2};
      end else begin
        wide = imm_sel ? 0 : rng.below(2);
        low = '{wide == 0 ? 3 : 0, wide == 1 ? 3 : 0};
        high = '{3, 3};
      end
    endfunction

    function logic [31:0] imm_in_class(int low, int high);
      logic [63:0] v;
      v = rng.of_class(rng.range(low, high < 2 ? high : 2));
      return v[31:0];
    endfunction

    // 0 when both operands fit in 16 bits, 1 when both fit in 32 bits, else 2
    function int pair_class(logic [63:0] a, logic [63:0] b);
      int widest;
      widest = width_class(a) > width_class(b) ? int'(width_class(a)) : int'(width_class(b));
      return widest <= 1 ? 0 : widest - 1;
    endfunction

    function int pick_pred(logic [63:0] value);
      int width;
      width = int'(width_class(value));
      if (rng.chance(random_pred_percent))
        return rng.below(4);
      if (width >= 2 && rng.chance(wrong_percent))
        return rng.below(2);
      case (width)
        0: return rng.below(2);
        1: return 1;
        2: return 2 + rng.below(2);
        default: return 3;
      endcase
    endfunction

    // OPERATION LIFE

    function sched_op build(int lane, int c);
      sched_op op;
      int entry;
      int opcode;
      int rs1;
      int rs2;
      int rd;
      bit imm_sel;
      logic [31:0] imm;
      logic [63:0] value;
      int pred;
      int rd_field;
      logic [63:0] word;
      bit mixed;
      int low[2];
      int high[2];
      entry = pick_entry(lane, c);
      if (entry < 0)
        return null;
      opcode = pick_opcode(lane);
      imm_sel = rng.chance(imm_percent);
      mixed = width_mix && opcode <= 8;
      low = '{0, 0};
      high = '{3, 3};
      if (mixed)
        pair_limits(imm_sel, low, high);
      rs1 = pick_source(c, low[0], high[0]);
      if (rs1 < 0 && mixed)
        rs1 = pick_source(c);
      if (rs1 < 0)
        return null;
      if (imm_sel) begin
        rs2 = rng.below(PREG_COUNT);
      end else begin
        rs2 = pick_source(c, low[1], high[1]);
        if (rs2 < 0 && mixed)
          rs2 = pick_source(c);
        if (rs2 < 0)
          return null;
      end
      rd = pick_dest(c, rs1, imm_sel ? -1 : rs2);
      if (rd < 0)
        return null;
      imm = mixed ? imm_in_class(low[1], high[1]) : pick_imm(opcode);
      value = execute(lane, 5'(opcode), shadow[rs1], imm_sel ? sext32(imm) : shadow[rs2]);
      pred = pick_pred(value);
      rd_field = rd;
      if (rng.chance(rd_high_percent))
        rd_field = rd | (1 << PREG_BITS);
      // A package function's result given straight to new() arrives as zero here.
      word = payload_word(5'(opcode), rd_field, rs1, rs2, imm, imm_sel, pred);
      op = new(lane, entry, word);
      op.rd = rd;
      owner[lane][entry] = op;
      readers[rs1]++;
      if (!imm_sel)
        readers[rs2]++;
      writers[rd]++;
      return op;
    endfunction

    function void grant(sched_op op, int c, stim_t stim);
      logic [63:0] value;
      logic [31:0] imm;
      imm = op.payload[63:32];
      value = execute(op.lane, op.payload[4:0], shadow[op.rs1], op.imm_sel ? sext32(imm) : shadow[op.rs2]);
      if (op.pred <= 1 && width_class(value) >= 2'd2)
        mispredictions++;
      if (op.grants == 0) begin
        int pair;
        pair = pair_class(shadow[op.rs1], op.imm_sel ? sext32(imm) : shadow[op.rs2]);
        if (op.payload[4:0] == 5'd0)
          add_widths[pair]++;
        if (op.payload[4:0] <= 5'd4 || op.payload[4:0] == 5'd7 || op.payload[4:0] == 5'd8)
          gated_widths[pair]++;
      end
      if (op.state == ST_PREPARED)
        prepared_writers[op.rd]--;
      if (op.state == ST_CANCELLED)
        replays++;
      else
        flight.push_back(op);
      op.state = ST_FLIGHT;
      op.grant_cycle = c;
      op.grants++;
      op.rec = null;
      shadow[op.rd] = value;
      producer[op.rd] = op;
      unknown[op.rd] = 1'b0;
      recent.push_back(op.rd);
      if (recent.size() > 16)
        void'(recent.pop_front());
      stim.grant(op.lane, op.entry);
      grants++;
    endfunction

    function void release_op(sched_op op, int c);
      readers[op.rs1]--;
      if (!op.imm_sel)
        readers[op.rs2]--;
      writers[op.rd]--;
      owner[op.lane][op.entry] = null;
      free_cycle[op.lane][op.entry] = op.grant_cycle + 8 > c ? op.grant_cycle + 8 : c;
    endfunction

    function void outcomes(int c);
      sched_op keep[$];
      foreach (flight[i]) begin
        sched_op op;
        op = flight[i];
        if (op.state == ST_FLIGHT) begin
          if (op.rec == null && c > op.grant_cycle)
            op.rec = model.find(op.lane, op.grant_cycle);
          if (c >= op.grant_cycle + 8) begin
            bit clean;
            clean = 1'b0;
            if (op.rec != null)
              clean = op.rec.cancel_known && !op.rec.cancel;
            if (!clean) begin
              op.state = ST_CANCELLED;
            end else begin
              op.state = ST_DONE;
              release_op(op, c);
              continue;
            end
          end
        end
        keep.push_back(op);
      end
      flight = keep;
    endfunction

    // Every operation in flight is dropped. Registers that the model no longer
    // knows are loaded again before any grant reads them.
    function void flush(int c);
      foreach (flight[i])
        release_op(flight[i], c);
      flight.delete();
      for (int l = 0; l < LANES; l++) begin
        if (prepared[l] != null) begin
          prepared_writers[prepared[l].rd]--;
          release_op(prepared[l], c);
          prepared[l] = null;
        end
      end
      planned.delete();
      recent.delete();
      for (int r = 0; r < PREG_COUNT; r++) begin
        producer[r] = null;
        load_cycle[r] = FAR_PAST;
        readers[r] = 0;
        writers[r] = 0;
        prepared_writers[r] = 0;
        unknown[r] = !model.reg_known(r);
        shadow[r] = model.reg_value(r);
      end
      foreach (owner[l, e]) begin
        owner[l][e] = null;
        if (free_cycle[l][e] < c)
          free_cycle[l][e] = c;
      end
    endfunction

    function void plan_loads(int c);
      int chosen[LOAD_PORTS];
      for (int p = 0; p < LOAD_PORTS; p++) begin
        int r;
        bit wanted;
        planned_load_t item;
        chosen[p] = -1;
        if (!port_mask[p])
          continue;
        r = -1;
        for (int i = reg_first; i <= reg_last; i++) begin
          if (unknown[i] && readers[i] == 0 && writers[i] == 0 && prepared_writers[i] == 0
              && load_cycle[i] <= c && (p == 0 || chosen[0] != i)) begin
            r = i;
            break;
          end
        end
        wanted = r >= 0 || rng.chance(load_percent);
        if (!wanted)
          continue;
        if (r < 0) begin
          for (int i = 0; i < 16; i++) begin
            int candidate;
            candidate = rng.range(reg_first, reg_last);
            if (readers[candidate] == 0 && writers[candidate] == 0 && prepared_writers[candidate] == 0
                && load_cycle[candidate] <= c && (p == 0 || chosen[0] != candidate)) begin
              r = candidate;
              break;
            end
          end
        end
        if (r < 0)
          continue;
        chosen[p] = r;
        item.cycle = c + 1;
        item.port = p;
        item.dest = r;
        item.data = rng.mixed();
        planned.push_back(item);
        load_cycle[r] = c + 1;
        producer[r] = null;
        shadow[r] = item.data;
        unknown[r] = 1'b0;
      end
    endfunction

    // ONE CYCLE OF TRAFFIC

    function void plan(int c, bit ready, stim_t stim);
      planned_load_t rest[$];
      // the flush waits for the first ready cycle, when the model has taken the reset
      if (!ready) begin
        was_ready = 1'b0;
        return;
      end
      if (!was_ready)
        flush(c);
      was_ready = 1'b1;
      outcomes(c);

      foreach (planned[i]) begin
        if (planned[i].cycle == c) begin
          stim.load(planned[i].port, planned[i].dest, planned[i].data);
          loads++;
        end else if (planned[i].cycle > c) begin
          rest.push_back(planned[i]);
        end
      end
      planned = rest;
      plan_loads(c);

      for (int l = 0; l < LANES; l++) begin
        sched_op chosen;
        bit dispatched;
        if (!lane_mask[l])
          continue;
        chosen = null;
        dispatched = 1'b0;
        foreach (flight[i]) begin
          if (flight[i].lane == l && flight[i].state == ST_CANCELLED && op_ready(flight[i], c)) begin
            chosen = flight[i];
            break;
          end
        end
        if (chosen == null && prepared[l] != null) begin
          if (op_ready(prepared[l], c)) begin
            chosen = prepared[l];
            prepared[l] = null;
          end
        end
        if (chosen == null && rng.chance(grant_percent)) begin
          chosen = build(l, c);
          if (chosen != null) begin
            prepared_writers[chosen.rd]++;
            stim.dispatch(l, chosen.entry, chosen.payload);
            dispatched = 1'b1;
          end
        end
        if (chosen != null)
          grant(chosen, c, stim);
        if (!dispatched && prepared[l] == null && rng.chance(prepare_percent)) begin
          sched_op next;
          next = build(l, c);
          if (next != null) begin
            prepared_writers[next.rd]++;
            stim.dispatch(l, next.entry, next.payload);
            prepared[l] = next;
          end
        end
      end
    endfunction

    function bit idle();
      return flight.size() == 0 && planned.size() == 0;
    endfunction

    // Drops prepared operations so that traffic can stop.
    function void drop_prepared(int c);
      for (int l = 0; l < LANES; l++) begin
        if (prepared[l] != null) begin
          prepared_writers[prepared[l].rd]--;
          release_op(prepared[l], c);
          prepared[l] = null;
        end
      end
    endfunction
  endclass

endpackage
