module obe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CODES AND LIMITS

  localparam bit [2:0] OP_ADD = 3'd1;
  localparam bit [2:0] OP_CHANGE = 3'd2;
  localparam bit [2:0] OP_REMOVE = 3'd3;
  localparam bit [2:0] OP_QUERY = 3'd4;

  localparam bit [2:0] ST_DONE = 3'd0;
  localparam bit [2:0] ST_DUPLICATE = 3'd1;
  localparam bit [2:0] ST_MISSING = 3'd2;
  localparam bit [2:0] ST_FULL = 3'd3;
  localparam bit [2:0] ST_BAD = 3'd4;
  localparam bit [2:0] ST_LEVEL = 3'd5;
  localparam bit [2:0] ST_EMPTY = 3'd6;

  localparam int BID = 0;
  localparam int ASK = 1;

  // Whether an add may be refused with full
  localparam int FULL_MAYBE = 0;
  localparam int FULL_NEVER = 1;
  localparam int FULL_ALWAYS = 2;
  localparam int FULL_ANY = 3;  // after a stream has left the model's order, at any occupancy

  localparam int SIDE_CAPACITY = 511;
  localparam int GUARANTEED_OCCUPANCY = 30;  // live levels of a side, specification section Occupancy bound
  localparam int TARGET_OCCUPANCY = 256;  // live levels at the first refusal of ascending and random adds
  localparam real TARGET_MOPS = 250.0;
  localparam int LATENCY_LIMIT = 19;
  localparam int LATENCY_DESIGN = 15;
  localparam int LATENCY_BEST_REMOVE = 16;
  localparam int REFUSED_FULL_BOUND = 72;  // refused add offered alone, specification section Timing simplifications
  localparam int REFUSED_DONE_BOUND = 244;

  // One update holds at most about 1,700 issue slots with the RTL's engine timing (specification,
  // section Partial rebuild), and every accepted operation waits for those ahead of it. Waits are
  // judged against twice that figure for each operation outstanding.
  localparam int UPDATE_HOLD = 1700;
  localparam int WAIT_LIMIT = 2 * UPDATE_HOLD;

  localparam int RESET_CORE_CYCLES = 40;  // core_clk edges, interface section Minimum lengths
  localparam int RESET_REG_CYCLES = 4;  // reg_clk edges

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BID_LEVELS = 12'h00C;
  localparam bit [11:0] REG_ASK_LEVELS = 12'h010;
  localparam bit [11:0] REG_UPDATES = 12'h014;
  localparam bit [11:0] REG_QUERIES = 12'h018;
  localparam bit [11:0] REG_REFUSALS = 12'h01C;
  localparam bit [11:0] REG_ERRORS = 12'h020;
  localparam bit [11:0] REG_REBALANCES = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h0BE0_0001;

  // Bits that are zero in every result word
  localparam bit [127:0] BEAT_ZERO_BITS = {23'h7F_FFFF, 41'h0, 7'h7F, 41'h0, 1'b1, 15'h0};

  // BOOK MODEL

  class Book;
    int unsigned level[2][int];  // tick to quantity
    int grown[2];  // levels added since the last reset or clear
    bit cleared;  // a pending book clear is already placed before this point

    function new();
      grown = '{0, 0};
      cleared = 0;
    endfunction

    function Book copy();
      Book other = new;
      other.level = level;
      other.grown = grown;
      other.cleared = cleared;
      return other;
    endfunction

    function int levels(int side);
      return level[side].num();
    endfunction

    function bit holds(int side, int tick);
      return level[side].exists(tick);
    endfunction

    function bit same(Book other);
      int tick;
      if (cleared != other.cleared || grown != other.grown)
        return 0;
      for (int side = 0; side < 2; side++) begin
        if (level[side].num() != other.level[side].num())
          return 0;
        if (level[side].first(tick))
          do begin
            if (!other.level[side].exists(tick) || other.level[side][tick] != level[side][tick])
              return 0;
          end while (level[side].next(tick));
      end
      return 1;
    endfunction

    // Walk from whichever end is nearer
    function bit at_rank(int side, int rank, output int tick, output int unsigned quantity);
      int count = level[side].num();
      int key;
      bit from_low;
      int steps;
      tick = 0;
      quantity = 0;
      if (rank >= count)
        return 0;
      from_low = (side == ASK) ? (rank < count / 2) : (rank >= count / 2);
      steps = (side == ASK) ? rank : count - 1 - rank;
      if (!from_low)
        steps = count - 1 - steps;
      if (from_low) begin
        void'(level[side].first(key));
        repeat (steps) void'(level[side].next(key));
      end else begin
        void'(level[side].last(key));
        repeat (steps) void'(level[side].prev(key));
      end
      tick = key;
      quantity = level[side][key];
      return 1;
    endfunction

    function bit [127:0] level_fields(int side, int rank);
      bit [127:0] fields = '0;
      int tick;
      int unsigned quantity;
      bit found = at_rank(side, rank, tick, quantity);
      fields[15:0] = tick[15:0];
      fields[39:16] = quantity[23:0];
      fields[40] = !found;
      return fields;
    endfunction

    // Status of an update as executed alone, refusal only at capacity
    function bit [2:0] outcome(bit [63:0] word);
      int side = int'(word[3]);
      int tick = int'(word[19:4]);
      bit zero = (word[43:20] == 0);
      case (word[2:0])
        OP_ADD: begin
          if (zero)
            return ST_BAD;
          if (holds(side, tick))
            return ST_DUPLICATE;
          if (levels(side) >= SIDE_CAPACITY)
            return ST_FULL;
          return ST_DONE;
        end
        OP_CHANGE: begin
          if (zero)
            return ST_BAD;
          if (!holds(side, tick))
            return ST_MISSING;
          return ST_DONE;
        end
        OP_REMOVE: begin
          if (!holds(side, tick))
            return ST_MISSING;
          return ST_DONE;
        end
        default:
          return ST_BAD;
      endcase
    endfunction

    function void commit(bit [63:0] word);
      int side = int'(word[3]);
      int tick = int'(word[19:4]);
      if (word[2:0] == OP_ADD && !holds(side, tick))
        grown[side]++;
      case (word[2:0])
        OP_ADD, OP_CHANGE:
          level[side][tick] = int'(word[43:20]);
        OP_REMOVE:
          level[side].delete(tick);
        default: ;
      endcase
    endfunction

    function bit [127:0] header(bit [63:0] word, bit [2:0] status);
      bit [127:0] beat = '0;
      beat[7:0] = word[60:53];
      beat[10:8] = status;
      beat[13:11] = word[2:0];
      beat[14] = word[3];
      return beat;
    endfunction

    function bit [127:0] update_beat(bit [63:0] word, bit [2:0] status);
      bit [127:0] beat = header(word, status);
      beat[56:16] = level_fields(BID, 0);
      beat[104:64] = level_fields(ASK, 0);
      return beat;
    endfunction

    function bit [127:0] query_beat(bit [63:0] word);
      bit [127:0] fields = level_fields(int'(word[3]), int'(word[52:44]));
      bit [127:0] beat = header(word, fields[40] ? ST_EMPTY : ST_LEVEL);
      beat[56:16] = fields[40:0];
      beat[72:64] = word[52:44];
      return beat;
    endfunction
  endclass

  // PORTS

  logic core_clk;
  logic core_rst_n;
  logic op_valid;
  logic op_ready;
  logic [63:0] op_data;
  logic res_valid;
  logic [127:0] res_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  obe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE

  localparam int TARGET_RECORDS = 16384;
  localparam int RECORD_OPERATION = 0;
  localparam int RECORD_STREAM = 1;
  localparam int RECORD_MOVES = 2;
  localparam int RECORD_SLOTS = 3;
  localparam int RECORD_MEASURE = 4;
  localparam int RECORD_REBALANCES = 5;
  localparam int RECORD_END = 15;

  typedef struct {
    int side;
    int number;
    int refusal;  // live levels at the first refusal, -1 for none
    int model;
    longint operations;  // measured, up to and including the first refusal
    longint cycles;
    longint model_operations;
    longint model_slots;  // issue slots that the model holds for them, 0 when not counted
    int model_rebalances;  // unlinks and rebuilds of the whole stream, -1 when not given
    bit took;
    bit stopped;  // refused an add that the model takes
  } stream_result_t;

  bit [31:0] target_records[TARGET_RECORDS];
  stream_result_t stream_results[$];

  typedef struct {
    bit [63:0] word;
    longint accept_edge;
    longint index;
    int full_rule;
    int expected;  // status that the reference model gives, or -1
    longint ordinal;  // place in the measured part of a stream, or -1
  } pending_t;

  real core_period;
  real reg_period;
  real reg_phase;
  string test_name;
  int seed;
  int unsigned rng_state;
  bit failed;
  bit junk_when_idle;
  int full_rule;  // taken by each operation at acceptance
  int offer_expected;  // taken with it
  longint offer_ordinal;
  longint watchdog_cycles;

  longint edge_count;
  longint reg_edge_count;
  bit core_judged;
  bit reg_judged;
  bit reg_req_at_edge;
  bit reg_ack_before;
  longint reg_ack_rises;
  realtime core_drive_time;
  realtime reg_drive_time;

  // Edges are counted as the interface section Resets counts them, from edge 0 to edge R.
  int core_low_edges;  // consecutive core_clk edges with core_rst_n low, up to the last edge
  bit core_at_release;  // the last core_clk edge was edge R
  longint core_release_edge;
  longint reg_edges_at_edge_one;  // reg_clk edges up to edge 1 of the last core reset
  longint reg_edges_at_engine_ack;  // reg_clk edges up to edge R + 4 of the last core reset
  int unsigned updates_before_reset;  // seen_updates and outstanding operations at edge 0
  int outstanding_before_reset;
  int reg_low_edges;
  bit reg_at_release;
  longint beats_checked;
  longint ack_rise_reg_edge;  // reg_clk edge at which the last reg_ack rose

  pending_t pending[$];
  Book books[$];
  Book intent;
  longint accepted_total;
  longint last_beat_edge;
  bit [7:0] next_tag;

  int unsigned seen_updates;
  int unsigned seen_queries;
  int unsigned seen_refusals;
  int unsigned seen_errors;
  int unsigned last_rebalances;

  int last_latency;
  int worst_latency;  // over operations offered with nothing in flight
  int refusals_in_test;
  int worst_full_latency;  // refused adds offered alone
  int worst_done_latency;

  // Model streams, one at a time
  string target_folder;
  string target_misses[$];
  bit stream_stopped;  // the block refused where the model did not
  bit stream_took;  // the block took an add that the model refused
  int stream_refusal;  // live levels at the block's first refusal, or -1
  longint stream_refusal_ordinal;
  longint stream_refusal_edge;
  longint longest_gap;  // cycles between results with operations outstanding
  int longest_wait;  // accept to result

  bit clear_open;
  bit clear_acked;
  longint clear_deadline;
  longint accepted_at_reg_edge;

  // REPORTING

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, %0t)", message, test_name, $realtime);
    end
    $finish;
  endfunction

  function automatic void section(string name);
    $display("%0d: %s", edge_count, name);
  endfunction

  function automatic string describe_op(bit [63:0] word);
    return $sformatf("opcode %0d side %0d tick %0d qty %0d rank %0d tag %0d", word[2:0], word[3], word[19:4],
                     word[43:20], word[52:44], word[60:53]);
  endfunction

  function automatic string describe_beat(bit [127:0] beat);
    return $sformatf("tag %0d status %0d opcode %0d side %0d [%0d %0d e%0d] [%0d %0d e%0d] rank %0d rest %0h",
                     beat[7:0], beat[10:8], beat[13:11], beat[14], beat[31:16], beat[55:32], beat[56],
                     beat[79:64], beat[103:80], beat[104], beat[72:64],
                     {beat[127:105], beat[63:57], beat[15]});
  endfunction

  // RANDOM NUMBERS

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % $unsigned(limit));
  endfunction

  function automatic int unsigned random_quantity();
    return (rand32() % 24'hFF_FFFF) + 1;
  endfunction

  // OPERATION WORDS

  // Fields that an operation does not use carry random values, because the block must ignore them.
  function automatic bit [63:0] make_op(bit [2:0] opcode, int side, int tick, int unsigned quantity, int rank);
    bit [63:0] word;
    word = {rand32(), rand32()};
    word[2:0] = opcode;
    word[3] = side[0];
    word[19:4] = tick[15:0];
    if (opcode inside {OP_ADD, OP_CHANGE})
      word[43:20] = quantity[23:0];
    if (opcode == OP_QUERY)
      word[52:44] = rank[8:0];
    word[60:53] = next_tag;
    next_tag++;
    return word;
  endfunction

  function automatic int tick_of_key(int side, int key);
    return (side == ASK) ? key : (16'hFFFF ^ key);
  endfunction

  function automatic int key_of_tick(int side, int tick);
    return (side == ASK) ? tick : (16'hFFFF ^ tick);
  endfunction

  // SCOREBOARD

  function automatic void reset_model();
    Book empty = new;
    pending.delete();
    books.delete();
    books.push_back(empty);
    intent = new;
    seen_updates = 0;
    seen_queries = 0;
    seen_refusals = 0;
    seen_errors = 0;
    last_rebalances = 0;
    clear_open = 0;
    clear_acked = 0;
  endfunction

  function automatic bit match_candidate(Book candidate, bit [63:0] word, int rule, bit [127:0] actual,
                                         output bit [127:0] expected);
    int side = int'(word[3]);
    bit [2:0] status;
    if (word[2:0] == OP_QUERY) begin
      expected = candidate.query_beat(word);
      return expected == actual;
    end
    status = candidate.outcome(word);
    if (status == ST_DONE && word[2:0] == OP_ADD && (rule == FULL_ALWAYS || (rule == FULL_ANY && actual[10:8] == ST_FULL))) begin
      expected = candidate.update_beat(word, ST_FULL);
      return expected == actual;
    end
    // A refused path ends at a level-8 node, so nine levels must have been added since the book was empty.
    if (status == ST_DONE && word[2:0] == OP_ADD && actual[10:8] == ST_FULL && rule == FULL_MAYBE
        && candidate.levels(side) >= GUARANTEED_OCCUPANCY && candidate.grown[side] >= 9) begin
      expected = candidate.update_beat(word, ST_FULL);
      return expected == actual;
    end
    if (status == ST_DONE)
      candidate.commit(word);
    expected = candidate.update_beat(word, status);
    return expected == actual;
  endfunction

  function automatic void check_beat(pending_t op, bit [127:0] actual);
    Book survivors[$];
    bit [127:0] expected;
    bit [127:0] first_expected;
    bit have_first = 0;
    bit forced_cut = clear_open && clear_acked && op.index >= clear_deadline;
    int live_before = books[0].levels(int'(op.word[3]));
    int grown_before = books[0].grown[op.word[3]];

    foreach (books[i]) begin
      Book candidates[$];
      if (!(forced_cut && !books[i].cleared))
        candidates.push_back(books[i]);
      if (clear_open && !books[i].cleared) begin
        Book empty = new;
        empty.cleared = 1;
        candidates.push_back(empty);
      end
      foreach (candidates[c]) begin
        bit matched = match_candidate(candidates[c], op.word, op.full_rule, actual, expected);
        if (!have_first) begin
          first_expected = expected;
          have_first = 1;
        end
        if (matched) begin
          bit duplicate = 0;
          foreach (survivors[s])
            if (survivors[s].same(candidates[c]))
              duplicate = 1;
          if (!duplicate)
            survivors.push_back(candidates[c]);
        end
      end
    end

    if (survivors.size() == 0) begin
      string reason = "";
      if (actual[10:8] == ST_FULL && op.word[2:0] == OP_ADD)
        reason = $sformatf(", full with %0d live levels on that side (guaranteed %0d) and %0d added since the last reset or clear",
                           live_before, GUARANTEED_OCCUPANCY, grown_before);
      fail($sformatf("result mismatch for %s: expected %s, got %s (expected %h, got %h)%s",
                     describe_op(op.word), describe_beat(first_expected), describe_beat(actual),
                     first_expected, actual, reason));
      return;
    end
    books = survivors;

    // counters as the registers count them
    case (actual[10:8])
      ST_DONE: seen_updates++;
      ST_LEVEL, ST_EMPTY: seen_queries++;
      ST_FULL: begin
        seen_refusals++;
        refusals_in_test++;
      end
      default: seen_errors++;
    endcase
  endfunction

  // A model stream's status first. A refusal where the model adds ends the stream, and the operations
  // behind it are then held to the book alone, because the model's statuses no longer apply.
  function automatic void judge_stream(inout pending_t op, input bit [127:0] actual);
    int side = int'(op.word[3]);
    bit [2:0] status = actual[10:8];
    bit adding = op.word[2:0] == OP_ADD;
    if (stream_stopped) begin
      op.full_rule = FULL_ANY;
      return;
    end
    if (status == op.expected[2:0] || (adding && status == ST_FULL && op.expected == ST_DONE)) begin
      if (status == ST_FULL && stream_refusal < 0) begin
        stream_refusal = books[0].levels(side);
        stream_refusal_ordinal = op.ordinal;
        stream_refusal_edge = op.accept_edge;
      end
      if (status != op.expected[2:0]) begin
        stream_stopped = 1;
        op.full_rule = FULL_ANY;
      end else
        op.full_rule = (status == ST_FULL) ? FULL_ALWAYS : FULL_NEVER;
      return;
    end
    if (adding && status == ST_DONE && op.expected == ST_FULL) begin
      stream_took = 1;
      op.full_rule = FULL_NEVER;
      return;
    end
    fail($sformatf("status %0d where the reference model gives %0d for %s", status, op.expected,
                   describe_op(op.word)));
  endfunction

  // A clear with no operation left on the old side of it has emptied every book.
  function automatic void settle_clear();
    Book survivors[$];
    foreach (books[i]) begin
      Book candidate = books[i];
      bit duplicate = 0;
      if (!candidate.cleared) begin
        candidate = new;
        candidate.cleared = 1;
      end
      foreach (survivors[s])
        if (survivors[s].same(candidate))
          duplicate = 1;
      if (!duplicate)
        survivors.push_back(candidate);
    end
    foreach (survivors[s])
      survivors[s].cleared = 0;
    books = survivors;
    clear_open = 0;
    clear_acked = 0;
  endfunction

  // Tasks are static methods of a class, because Verilator copies a module task into each caller.
  // Nested that way, the tests became one coroutine that took g++ over 25 minutes to compile.
  class Bench;

    // CORE MONITOR

    static task core_monitor();
      forever begin
        @(posedge core_clk);
        edge_count++;
        core_at_release = 0;
        if (!core_rst_n) begin
          if (core_low_edges == 0) begin
            updates_before_reset = seen_updates;
            outstanding_before_reset = pending.size();
          end
          core_low_edges++;
          if (core_low_edges == 2)
            reg_edges_at_edge_one = reg_edge_count;
          core_judged = 1;
          reset_model();
        end else begin
          if (core_low_edges > 0) begin
            core_at_release = 1;
            core_release_edge = edge_count;
          end
          core_low_edges = 0;
        end
        if (edge_count == core_release_edge + 4)
          reg_edges_at_engine_ack = reg_edge_count;
        if (watchdog_cycles > 0 && edge_count > watchdog_cycles)
          fail($sformatf("watchdog after %0d core cycles", edge_count));
        #(core_period * 0.75);
        core_sample();
      end
    endtask

    static task core_sample();
      if (failed)
        return;
      if (core_judged) begin

        // port behaviour by cycle of a core reset
        if (core_low_edges > 0) begin
          if (op_ready)
            fail($sformatf("op_ready high in cycle %0d of a core reset", core_low_edges - 1));
          if (res_valid)
            fail($sformatf("res_valid high in cycle %0d of a core reset", core_low_edges - 1));
          if (core_low_edges == 1 && (res_data & BEAT_ZERO_BITS) != '0)
            fail($sformatf("res_data %h in cycle 0 of a core reset is not a result word", res_data));
          if (core_low_edges > 1 && res_data != '0)
            fail($sformatf("res_data %h in cycle %0d of a core reset", res_data, core_low_edges - 1));
        end
        if (core_at_release && !op_ready)
          fail("op_ready low in the cycle after edge R of a core reset");
        if (core_at_release && res_valid)
          fail("res_valid high in the cycle after edge R of a core reset");
        if (core_low_edges == 0 && !res_valid && res_data != '0)
          fail($sformatf("res_data %h while res_valid is low", res_data));

        if (res_valid) begin
          pending_t op;
          if (pending.size() == 0) begin
            fail($sformatf("result with no operation outstanding: %s", describe_beat(res_data)));
            return;
          end
          op = pending.pop_front();
          last_latency = int'(edge_count - op.accept_edge);
          if (last_latency > longest_wait)
            longest_wait = last_latency;
          if (edge_count - last_beat_edge > longest_gap)
            longest_gap = edge_count - last_beat_edge;
          last_beat_edge = edge_count;
          beats_checked++;
          if (op.expected >= 0)
            judge_stream(op, res_data);
          check_beat(op, res_data);
        end
        if (pending.size() == 0)
          last_beat_edge = edge_count;
        else if (edge_count - last_beat_edge > WAIT_LIMIT)
          fail($sformatf("no result for %0d cycles with %0d operations outstanding", WAIT_LIMIT, pending.size()));
        if (clear_open && clear_acked && pending.size() == 0)
          settle_clear();
      end

      // An operation accepted at edge 0 is recorded, and the reset at that edge drops it.
      if (core_judged && op_valid && op_ready) begin
        pending_t op;
        op.word = op_data;
        op.accept_edge = edge_count + 1;
        op.index = accepted_total;
        op.full_rule = full_rule;
        op.expected = offer_expected;
        op.ordinal = offer_ordinal;
        pending.push_back(op);
        accepted_total++;
      end
    endtask

    // REGISTER MONITOR

    static task reg_monitor();
      forever begin
        @(posedge reg_clk);
        reg_edge_count++;
        reg_at_release = 0;
        if (!reg_rst_n) begin
          reg_low_edges++;
          reg_judged = 1;
        end else begin
          reg_at_release = reg_low_edges > 0;
          reg_low_edges = 0;
        end
        reg_req_at_edge = reg_req;
        accepted_at_reg_edge = accepted_total;
        #(reg_period * 0.75);
        if (reg_judged) begin
          if (reg_low_edges > 0 && reg_ack)
            fail($sformatf("reg_ack high in cycle %0d of a reg reset", reg_low_edges - 1));
          if (reg_at_release && reg_ack)
            fail("reg_ack high in the cycle after edge R of a reg reset");
          if (!reg_ack && reg_rdata != 0)
            fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
          if (reg_ack && !reg_ack_before && !reg_req_at_edge)
            fail("reg_ack rose with no request");
        end
        if (reg_ack && !reg_ack_before)
          reg_ack_rises++;
        reg_ack_before = reg_ack;
      end
    endtask

    // CLOCK AND STIMULUS TIMING

    static task next_drive();
      @(posedge core_clk);
      #(core_period * 0.25);
      core_drive_time = $realtime;
    endtask

    static task reg_next_drive();
      @(posedge reg_clk);
      #(reg_period * 0.25);
      reg_drive_time = $realtime;
    endtask

    // A thread that joins another may stand on the other clock's grid, so drivers realign first.
    static task core_align();
      if ($realtime != core_drive_time)
        next_drive();
    endtask

    static task reg_align();
      if ($realtime != reg_drive_time)
        reg_next_drive();
    endtask

    static task idle(int cycles);
      core_align();
      op_valid = 0;
      op_data = junk_when_idle ? {rand32(), rand32()} : '0;
      repeat (cycles) next_drive();
    endtask

    static task offer(bit [63:0] word);
      int waited = 0;
      bit taken;
      core_align();
      op_valid = 1;
      op_data = word;
      forever begin
        #(core_period * 0.5);
        taken = op_ready;
        next_drive();
        if (taken)
          break;
        waited++;
        if (waited > WAIT_LIMIT)
          fail($sformatf("op_ready held low for %0d cycles", WAIT_LIMIT));
      end
    endtask

    static task drain(int extra = 40);
      int waited = 0;
      int limit = (pending.size() + 1) * WAIT_LIMIT;
      idle(1);
      while (pending.size() != 0) begin
        idle(1);
        waited++;
        if (waited > limit)
          fail($sformatf("%0d operations not answered after %0d cycles", pending.size(), limit));
      end
      idle(extra);
    endtask

    // OPERATIONS

    // The intended book assumes that every update succeeds.
    static task add(int side, int tick, int unsigned quantity = 0);
      bit [63:0] word = make_op(OP_ADD, side, tick, (quantity == 0) ? random_quantity() : quantity, 0);
      if (!intent.holds(side, tick))
        intent.commit(word);
      offer(word);
    endtask

    static task change(int side, int tick, int unsigned quantity = 0);
      bit [63:0] word = make_op(OP_CHANGE, side, tick, (quantity == 0) ? random_quantity() : quantity, 0);
      if (intent.holds(side, tick))
        intent.commit(word);
      offer(word);
    endtask

    static task remove(int side, int tick);
      bit [63:0] word = make_op(OP_REMOVE, side, tick, 0, 0);
      intent.commit(word);
      offer(word);
    endtask

    static task query(int side, int rank);
      offer(make_op(OP_QUERY, side, 0, 0, rank));
    endtask

    // Every rank of both sides, two past the end and the last rank code
    static task sweep();
      for (int side = 0; side < 2; side++) begin
        int count = books[0].levels(side);
        for (int rank = 0; rank < count + 2; rank++)
          query(side, rank);
        query(side, 511);
      end
      drain();
    endtask

    static function int model_levels(int side);
      return books[0].levels(side);
    endfunction

    static function int model_best(int side);
      int tick;
      int unsigned quantity;
      void'(books[0].at_rank(side, 0, tick, quantity));
      return tick;
    endfunction

    static function int intent_at(int side, int rank);
      int tick;
      int unsigned quantity;
      void'(intent.at_rank(side, rank, tick, quantity));
      return tick;
    endfunction

    // Keys of a perfect tree, offered level by level so that no rebuild is needed. Every add ends at a
    // node that lacks the child, above level 8, so none may be refused.
    static task load_perfect(int side, int depth, int base, int spacing);
      int rule = full_rule;
      full_rule = FULL_NEVER;
      for (int level = 0; level < depth; level++)
        for (int i = 0; i < (1 << level); i++) begin
          int index = (2 * i + 1) * (1 << (depth - 1 - level)) - 1;
          add(side, tick_of_key(side, base + (index + 1) * spacing));
        end
      full_rule = rule;
    endtask

    // Midpoints first, range by range, so that no node gets a chain of single children
    static task load_balanced(int side, int ticks[$]);
      int keys[$];
      int low[$];
      int high[$];
      foreach (ticks[i])
        keys.push_back(key_of_tick(side, ticks[i]));
      keys.sort();
      low.push_back(0);
      high.push_back(keys.size() - 1);
      while (low.size() != 0) begin
        int first = low.pop_front();
        int last = high.pop_front();
        int middle = (first + last + 1) / 2;
        add(side, tick_of_key(side, keys[middle]));
        if (middle > first) begin
          low.push_back(first);
          high.push_back(middle - 1);
        end
        if (middle < last) begin
          low.push_back(middle + 1);
          high.push_back(last);
        end
      end
    endtask

    // Ticks base, base + step, ... on one side
    static function void tick_series(ref int ticks[$], input int base, input int step, input int count);
      ticks.delete();
      for (int i = 0; i < count; i++)
        ticks.push_back(base + step * i);
    endfunction

    // RESETS

    // Low at exactly the given number of edges, and high again in the drive slot of cycle R - 1
    static task core_reset(int length = RESET_CORE_CYCLES);
      core_align();
      core_rst_n = 0;
      repeat (length) next_drive();
      core_rst_n = 1;
    endtask

    static task reg_reset(int length = RESET_REG_CYCLES);
      reg_align();
      reg_rst_n = 0;
      reg_req = 0;
      repeat (length) reg_next_drive();
      reg_rst_n = 1;
    endtask

    static task both_resets();
      fork
        core_reset();
        begin
          reg_next_drive();
          reg_reset();
        end
      join
      next_drive();
    endtask

    // The first operation after a core reset, offered in the cycle in which core_rst_n rises
    static task offer_at_release(bit [63:0] word, string what);
      offer(word);
      if (pending.size() == 0 || pending[pending.size() - 1].accept_edge != core_release_edge + 1)
        fail($sformatf("%s: first operation after a core reset accepted at edge R + %0d, not R + 1", what,
                       (pending.size() == 0) ? -1 : pending[pending.size() - 1].accept_edge - core_release_edge));
    endtask

    // op_ready at the given level in each of the next cycles, with nothing offered
    static task expect_ready(bit level, int cycles, string what);
      core_align();
      op_valid = 0;
      repeat (cycles) begin
        #(core_period * 0.5);
        if (op_ready != level)
          fail($sformatf("%s: op_ready %0d, expected %0d", what, op_ready, level));
        next_drive();
      end
    endtask

    // REGISTER ACCESS

    static task reg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
      int waited = 0;
      bit clear = write && address[11:2] == REG_CONTROL[11:2] && data[1];
      reg_align();
      reg_addr = address;
      reg_write = write;
      reg_wdata = data;
      if (clear) begin
        clear_open = 1;
        clear_acked = 0;
      end
      reg_req = 1;
      forever begin
        #(reg_period * 0.5);
        if (reg_ack)
          break;
        reg_next_drive();
        waited++;
        if (waited > 1000)
          fail($sformatf("no reg_ack for address %h", address));
      end
      ack_rise_reg_edge = reg_edge_count;
      read_data = reg_rdata;
      if (clear) begin
        clear_deadline = accepted_at_reg_edge;
        clear_acked = 1;
      end
      reg_next_drive();
      reg_req = 0;
      forever begin
        #(reg_period * 0.5);
        if (!reg_ack)
          break;
        reg_next_drive();
        waited++;
        if (waited > 1000)
          fail($sformatf("reg_ack held high for address %h", address));
      end
      reg_next_drive();
    endtask

    static task reg_read(bit [11:0] address, output bit [31:0] value);
      op_valid = 0;
      reg_next_drive();
      reg_access(0, address, 32'h0, value);
      next_drive();
    endtask

    static task reg_write_word(bit [11:0] address, bit [31:0] value);
      bit [31:0] unused;
      op_valid = 0;
      reg_next_drive();
      reg_access(1, address, value, unused);
      next_drive();
    endtask

    static task expect_reg(bit [11:0] address, bit [31:0] value, string what);
      bit [31:0] actual;
      reg_read(address, actual);
      if (actual != value)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, actual, value));
    endtask

    // Registers that must agree with the results seen since the last core reset
    static task check_counters(string what);
      bit [31:0] value;
      drain(60);
      expect_reg(REG_UPDATES, seen_updates, what);
      expect_reg(REG_QUERIES, seen_queries, what);
      expect_reg(REG_REFUSALS, seen_refusals, what);
      expect_reg(REG_ERRORS, seen_errors, what);
      if (books.size() == 1) begin
        expect_reg(REG_BID_LEVELS, books[0].levels(BID), what);
        expect_reg(REG_ASK_LEVELS, books[0].levels(ASK), what);
      end
      expect_reg(REG_STATUS, 32'h3, what);
      reg_read(REG_REBALANCES, value);
      if (value < last_rebalances)
        fail($sformatf("%s: REBALANCES fell from %0d to %0d", what, last_rebalances, value));
      last_rebalances = value;
    endtask

    // TRAFFIC

    static function bit intent_pick(int side, output int tick);
      int unsigned quantity;
      int count = intent.levels(side);
      if (count == 0)
        return 0;
      return intent.at_rank(side, (below(8) == 0) ? 0 : below(count), tick, quantity);
    endfunction

    static function int fresh_tick(int side, int centre, int spread);
      int tick;
      for (int attempt = 0; attempt < 20; attempt++) begin
        tick = centre - spread + below(2 * spread + 1);
        if (!intent.holds(side, tick))
          return tick;
      end
      return tick;
    endfunction

    // One operation chosen against the book as it will be, failures at about fail_percent
    static function bit [63:0] random_op(int fail_percent, int max_levels);
      int side = below(2);
      int count = intent.levels(side);
      int choice = below(100);
      int tick;
      bit [63:0] word;
      bit failing = below(100) < fail_percent;

      if (failing) begin
        case (below(6))
          0: begin
            if (intent_pick(side, tick))
              return make_op(OP_ADD, side, tick, random_quantity(), 0);
            return make_op(OP_REMOVE, side, fresh_tick(side, 32768, 300), 0, 0);
          end
          1: return make_op(OP_REMOVE, side, fresh_tick(side, 32768, 300), 0, 0);
          2: return make_op(OP_CHANGE, side, fresh_tick(side, 32768, 300), random_quantity(), 0);
          3: return make_op(OP_ADD, side, fresh_tick(side, 32768, 300), 0, 0);
          4: begin
            if (intent_pick(side, tick))
              return make_op(OP_CHANGE, side, tick, 0, 0);
            return make_op(3'd0, side, below(65536), random_quantity(), 0);
          end
          default: return make_op(3'(5 + below(3)), side, below(65536), random_quantity(), below(512));
        endcase
      end

      if (choice < 20)
        return make_op(OP_QUERY, side, 0, 0, below(count + 3));
      if ((choice < 60 && count < max_levels) || count == 0) begin
        tick = fresh_tick(side, 32768, 300);
        word = make_op(OP_ADD, side, tick, random_quantity(), 0);
        intent.commit(word);
        return word;
      end
      void'(intent_pick(side, tick));
      if (choice < 75) begin
        word = make_op(OP_CHANGE, side, tick, random_quantity(), 0);
        intent.commit(word);
        return word;
      end
      word = make_op(OP_REMOVE, side, tick, 0, 0);
      intent.commit(word);
      return word;
    endfunction

    static task random_traffic(int count, int fail_percent, int max_levels, int idle_percent);
      for (int i = 0; i < count; i++) begin
        offer(random_op(fail_percent, max_levels));
        if (below(100) < idle_percent)
          idle(1 + below(6));
      end
      op_valid = 0;
    endtask

    // Restart the model and the intended book after a reset of the core
    static task start_core();
      core_reset();
      intent = new;
      idle(2);
    endtask

    // TEST: EVERY OPERATION AND STATUS

    static task test_operations();
      int ticks[$];

      section("empty book");
      for (int side = 0; side < 2; side++) begin
        query(side, 0);
        query(side, 1);
        query(side, 511);
        remove(side, 100);
        change(side, 100);
        offer(make_op(OP_ADD, side, 100, 0, 0));
        offer(make_op(OP_CHANGE, side, 100, 0, 0));
      end
      for (int code = 0; code < 8; code++)
        if (!(code inside {1, 2, 3, 4}))
          for (int side = 0; side < 2; side++)
            offer(make_op(3'(code), side, below(65536), random_quantity(), below(512)));
      drain();

      section("extreme ticks and quantities");
      for (int side = 0; side < 2; side++) begin
        add(side, 0, 24'hFF_FFFF);
        add(side, 16'hFFFF, 1);
        query(side, 0);
        query(side, 1);
        query(side, 2);
        change(side, 0, 24'h80_0001);
        change(side, 16'hFFFF, 24'hFF_FFFF);
        query(side, 0);
        query(side, 1);
        remove(side, 16'hFFFF);
        remove(side, 0);
        query(side, 0);
      end
      drain();

      section("a small book on each side, back to back");
      for (int i = 0; i < 24; i++)
        ticks.push_back(1000 + 7 * ((i * 11) % 24));
      for (int side = 0; side < 2; side++)
        load_balanced(side, ticks);
      drain();
      sweep();

      section("each status with the book in place, back to back and then spaced");
      for (int spaced = 0; spaced < 2; spaced++) begin
        for (int side = 0; side < 2; side++) begin
          int best = model_best(side);
          add(side, ticks[3]);
          if (spaced) idle(20);
          offer(make_op(OP_ADD, side, 2000, 0, 0));
          if (spaced) idle(20);
          change(side, ticks[5]);
          if (spaced) idle(20);
          change(side, best);
          if (spaced) idle(20);
          offer(make_op(OP_CHANGE, side, ticks[6], 0, 0));
          if (spaced) idle(20);
          change(side, 1001);
          if (spaced) idle(20);
          remove(side, 1003);
          if (spaced) idle(20);
          remove(side, ticks[7]);
          if (spaced) idle(20);
          add(side, ticks[7]);
          if (spaced) idle(20);
          remove(side, best);
          if (spaced) idle(20);
          query(side, 0);
          if (spaced) idle(20);
          add(side, best);
          if (spaced) idle(20);
          for (int code = 0; code < 8; code++)
            if (!(code inside {1, 2, 3, 4})) begin
              offer(make_op(3'(code), side, ticks[code], random_quantity(), below(512)));
              if (spaced) idle(20);
            end
          query(side, 3);
          query(side, 23);
          query(side, 24);
          query(side, 200);
        end
        drain();
      end
      sweep();

      section("new best and worst on each side, and change of every level");
      for (int side = 0; side < 2; side++) begin
        add(side, 900);
        add(side, 1300);
        foreach (ticks[i])
          change(side, ticks[i]);
      end
      drain();
      sweep();

      section("remove every level, best first on the ask side and worst first on the bid side");
      ticks.sort();
      foreach (ticks[i])
        remove(ASK, ticks[i]);
      remove(ASK, 900);
      remove(ASK, 1300);
      foreach (ticks[i])
        remove(BID, ticks[i]);
      remove(BID, 1300);
      remove(BID, 900);
      drain();
      sweep();
      check_counters("operations");
    endtask

    // TEST: ATTACH AT EVERY LEVEL (R1) AND A STALE LEVEL-8 POINTER (R4)

    localparam int ATTACH_BASE = 4096;
    localparam int ATTACH_SPACING = 16;

    static function int attach_key(int depth, int leaf);
      return ATTACH_BASE + (leaf + 1) * ATTACH_SPACING + ATTACH_SPACING / 2;
    endfunction

    static task test_attach();
      for (int depth = 0; depth <= 8; depth++) begin
        int leaves = (depth == 0) ? 1 : (1 << (depth - 1));

        start_core();
        for (int side = 0; side < 2; side++)
          load_perfect(side, depth, ATTACH_BASE, ATTACH_SPACING);
        drain();

        if (depth == 8) begin
          for (int side = 0; side < 2; side++) begin
            int first = tick_of_key(side, attach_key(depth, 0));
            int last = tick_of_key(side, attach_key(depth, 2 * (leaves - 1)));
            int middle = tick_of_key(side, attach_key(depth, leaves));
            add(side, first);
            drain(20);
            add(side, last);
            drain(20);
            remove(side, tick_of_key(side, attach_key(depth, 2)));
            change(side, tick_of_key(side, attach_key(depth, 4)));
            add(side, middle);
            drain(20);
            for (int rank = 0; rank < 3; rank++) begin
              query(side, rank);
              query(side, 256 - rank);
            end
            query(side, 128);
            query(side, 129);
            remove(side, first);
            drain(20);
            add(side, tick_of_key(side, attach_key(depth, 6)));
            query(side, 0);
            query(side, 257);
            drain(20);
          end
          sweep();
          start_core();
          for (int side = 0; side < 2; side++)
            load_perfect(side, depth, ATTACH_BASE, ATTACH_SPACING);
          drain();
        end

        for (int gap = 1; gap <= 10; gap++) begin
          int side = gap % 2;
          int leaf = 2 * ((gap * 37) % leaves);
          int key = attach_key(depth, leaf);
          int tick = tick_of_key(side, key);
          int neighbour = tick_of_key(side, key + ((gap % 4 < 2) ? 1 : -1));
          int rank = leaf + 1;
          if (depth == 0) begin
            key = ATTACH_BASE;
            tick = tick_of_key(side, key);
            neighbour = tick_of_key(side, key + 1);
            rank = 0;
          end

          add(side, tick);
          idle(gap - 1);
          remove(side, tick);
          query(side, rank);
          drain(20);

          add(side, tick);
          idle(gap - 1);
          add(side, neighbour);
          query(side, rank);
          query(side, rank + 1);
          query(side, rank + 2);
          drain(20);
          remove(side, neighbour);
          idle(gap - 1);
          remove(side, tick);
          query(side, rank);
          drain(20);
        end
        sweep();
      end
      check_counters("attach");
    endtask

    // TEST: BEST LEVEL TRACKING (R2)

    static task test_best();
      int ticks[$];
      tick_series(ticks, 5000, 4, 30);
      load_balanced(ASK, ticks);
      tick_series(ticks, 4880, 4, 30);
      load_balanced(BID, ticks);
      drain();

      section("quote flicker at gaps 1 to 3");
      for (int gap = 1; gap <= 3; gap++)
        for (int i = 0; i < 10; i++) begin
          int side = i % 2;
          int best = intent_at(side, 0);
          int better = (side == ASK) ? best - 1 - (i % 3) : best + 1 + (i % 3);
          add(side, better);
          idle(gap - 1);
          remove(side, better);
          idle(gap - 1);
          if (i % 3 == 0)
            query(side, 0);
        end
      drain();

      section("both sides flickering together");
      for (int i = 0; i < 10; i++) begin
        add(ASK, 4999);
        add(BID, 4997);
        remove(ASK, 4999);
        remove(BID, 4997);
      end
      drain();

      section("sweeps of the best levels back to back");
      for (int round = 0; round < 3; round++) begin
        for (int side = 0; side < 2; side++) begin
          int held[$];
          for (int rank = 0; rank < 5; rank++)
            held.push_back(intent_at(side, rank));
          foreach (held[i])
            remove(side, held[i]);
          query(side, 0);
          for (int i = held.size() - 1; i >= 0; i--)
            add(side, held[i]);
          query(side, 0);
          foreach (held[i])
            remove(side, held[i]);
          foreach (held[i])
            add(side, held[i]);
        end
        drain();
      end

      section("successively better levels, then removed best first and worst first");
      for (int side = 0; side < 2; side++) begin
        int best = intent_at(side, 0);
        for (int i = 1; i <= 6; i++)
          add(side, (side == ASK) ? best - i : best + i);
        for (int i = 6; i >= 1; i--)
          remove(side, (side == ASK) ? best - i : best + i);
        query(side, 0);
        for (int i = 1; i <= 6; i++)
          add(side, (side == ASK) ? best - i : best + i);
        for (int i = 1; i <= 6; i++)
          remove(side, (side == ASK) ? best - i : best + i);
        query(side, 0);
        drain();
      end

      section("new best, its change and its remove");
      for (int gap = 1; gap <= 4; gap++)
        for (int side = 0; side < 2; side++) begin
          int best = intent_at(side, 0);
          int better = (side == ASK) ? best - 2 : best + 2;
          add(side, better);
          idle(gap - 1);
          change(side, better);
          idle(gap - 1);
          remove(side, better);
          idle(gap - 1);
          change(side, best);
        end
      drain();

      section("one side emptied best first and filled again");
      for (int side = 0; side < 2; side++) begin
        int held[$];
        int count = intent.levels(side);
        for (int rank = 0; rank < count; rank++)
          held.push_back(intent_at(side, rank));
        foreach (held[i])
          remove(side, held[i]);
        query(side, 0);
        drain();
        load_balanced(side, held);
        drain();
      end
      sweep();
      check_counters("best");
    endtask

    // TEST: FAILING UPDATES AND WHAT FOLLOWS THEM (R5)

    // Toggle one ask tick between held and absent
    static task toggle(int tick);
      if (intent.holds(ASK, tick))
        remove(ASK, tick);
      else
        add(ASK, tick);
    endtask

    static task younger_op(int kind, int step);
      case (kind % 5)
        0: query(step % 2, (step * 5) % (intent.levels(step % 2) + 2));
        1: query(step % 2, 0);
        2: toggle(3002 + 2 * (step % 10));
        3: begin
          if (step % 2)
            change(ASK, 3000 + 5 * (step % 20));
          else
            change(BID, tick_of_key(BID, 100 * (1 + (step * 41) % 511)));
        end
        default: toggle(2990 - (step % 4));
      endcase
    endtask

    static task failing_op(int kind);
      case (kind)
        0: add(ASK, 3100);
        1: remove(ASK, 3101);
        2: change(BID, 1901);
        3: add(BID, 60001);
        4: remove(BID, 1);
        default: offer(make_op(OP_ADD, ASK, 3103, 0, 0));
      endcase
    endtask

    static task test_failures();
      int ticks[$];
      longint first_edge;
      longint last_edge;
      int burst = 160;
      int flushing[4] = '{0, 1, 3, 4};  // kinds of failing_op that flush
      int leaves[3] = '{10, 50, 76};  // level-8 leaves of the perfect bid side, by place and slot
      int emptied[14] = '{327, 323, 331, 329, 333, 325, 320, 322, 324, 326, 328, 330, 332, 334};
      int halved[8] = '{407, 411, 409, 413, 408, 410, 412, 414};
      int rule = full_rule;

      section("the ask side holds a small book and the bid side is filled to capacity");
      tick_series(ticks, 3000, 5, 21);
      load_balanced(ASK, ticks);
      load_perfect(BID, 9, 0, 100);
      drain();
      $display("bid side holds %0d levels after loading 511", model_levels(BID));

      section("a failing update, then one operation at every gap");
      for (int gap = 1; gap <= 12; gap++)
        for (int kind = 0; kind < 6; kind++) begin
          failing_op(kind);
          idle(gap - 1);
          younger_op(kind + gap, gap);
          younger_op(kind + gap + 2, gap + 1);
          drain(10);
        end

      // A flush cancels a bad operation like any other, and its replay must still give bad in order.
      section("a flushing update, then a bad operation and a query at every gap");
      for (int gap = 1; gap <= 12; gap++)
        foreach (flushing[i]) begin
          int code = (gap % 4 == 0) ? 0 : 4 + gap % 4;
          failing_op(flushing[i]);
          idle(gap - 1);
          if (gap % 3 == 0)
            offer(make_op(OP_CHANGE, i % 2, 3000 + 5 * gap, 0, 0));
          else
            offer(make_op(3'(code), i % 2, below(65536), random_quantity(), below(512)));
          query(ASK, gap);
          drain(10);
        end

      section("a failing update followed by a stream covering every gap");
      for (int kind = 0; kind < 6; kind++) begin
        failing_op(kind);
        for (int step = 0; step < 12; step++)
          younger_op(kind + step, step);
        failing_op((kind + 1) % 6);
        for (int step = 0; step < 12; step++)
          younger_op(kind + step + 3, step);
        drain(10);
      end
      sweep();

      section("back-to-back removes of absent ticks");
      first_edge = -1;
      for (int i = 0; i < burst; i++) begin
        remove(i % 2, 7 + 2 * i);
        if (first_edge < 0)
          first_edge = pending[pending.size() - 1].accept_edge;
      end
      last_edge = pending[pending.size() - 1].accept_edge;
      drain();
      $display("failing remove burst: %0d accepted in %0d cycles, %0.1f million per second",
               burst, last_edge - first_edge + 1, 1000.0 * burst / ((last_edge - first_edge + 1) * core_period));
      sweep();

      // With level 8 full, the first two unlinked slots become ready and the third goes to the map,
      // so the third add must take it back from the map. One more leaf is then unlinked and added
      // back, to take whatever slot stays ready after that.
      section("three level-8 bid leaves unlinked and added back, then a fourth");
      foreach (leaves[i]) begin
        remove(BID, tick_of_key(BID, (2 * leaves[i] + 1) * 100));
        drain(10);
      end
      foreach (leaves[i]) begin
        add(BID, tick_of_key(BID, (2 * leaves[i] + 1) * 100));
        drain(10);
      end
      remove(BID, tick_of_key(BID, 401 * 100));
      drain(10);
      add(BID, tick_of_key(BID, 401 * 100));
      drain(10);
      sweep();

      // Bid keys by their index in the perfect load. Below the level-5 node of index 327 only the
      // level-7 key 321 stays live, so a remove of an absent tick beside it unlinks that subtree
      // and releases the dead level-6 node 323 in its chain, and its flush claims the slot back.
      // Key 331 is added again to use the level-6 slot that its removal freed. Then the level-5
      // node 407 loses its right half, which frees one level-6 slot. The refused add below 407
      // needs two new level-6 nodes for its rebuild, so its check fails and it takes the full beat.
      section("level-6 bid slots released and claimed back, then a refused add that needs two");
      foreach (emptied[i]) begin
        remove(BID, tick_of_key(BID, (emptied[i] + 1) * 100));
        drain(10);
      end
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        remove(BID, tick_of_key(BID, 322 * 100 + 50));
        drain(10);
      end
      add(BID, tick_of_key(BID, 332 * 100));
      drain(10);
      foreach (halved[i]) begin
        remove(BID, tick_of_key(BID, (halved[i] + 1) * 100));
        drain(10);
      end
      full_rule = FULL_ALWAYS;
      add(BID, tick_of_key(BID, 403 * 100 + 50));
      full_rule = rule;
      drain();
      sweep();
      check_counters("failures");
    endtask

    // TEST: MODEL STREAMS, ONE OFFERED A CYCLE

    static function void miss(string text);
      if (target_misses.size() < 40)
        $display("MISS %s", text);
      target_misses.push_back(text);
    endfunction

    static function void fail_misses();
      fail($sformatf("%0d targets missed, the first: %s", target_misses.size(), target_misses[0]));
    endfunction

    static function string levels_text(int levels);
      return (levels < 0) ? "none" : $sformatf("%0d", levels);
    endfunction

    static function real mops(longint operations, longint cycles);
      return (cycles <= 0) ? 0.0 : 1000.0 * operations / (cycles * core_period);
    endfunction

    // Rates are figures, judged against the requirements' 250 million a second by a printed line only.
    // The run passes or fails on its results and occupancies.
    static function void report_rate(string name, longint operations, longint cycles, longint model_operations,
                                     longint model_slots);
      real rate = mops(operations, cycles);
      string model = (model_slots > 0) ? $sformatf("%0.1f", 1000.0 * model_operations / model_slots)
                                       : string'("not counted");
      $display("%s: %0d operations in %0d cycles, %0.1f million a second, model %s", name, operations, cycles, rate,
               model);
      $display("FIGURE %s_mops %0.1f", name, rate);
      if (rate < TARGET_MOPS)
        $display("%s: %0.1f million a second is below the target of %0.0f", name, rate, TARGET_MOPS);
    endfunction

    static task stream_op(bit [2:0] opcode, int side, int tick, int status, longint ordinal, ref longint first_edge,
                          ref longint last_edge);
      offer_expected = status;
      offer_ordinal = ordinal;
      if (opcode == OP_ADD)
        add(side, tick);
      else
        remove(side, tick);
      offer_expected = -1;
      offer_ordinal = -1;
      if (ordinal >= 0) begin
        last_edge = pending[pending.size() - 1].accept_edge;
        if (first_edge < 0)
          first_edge = last_edge;
      end
    endtask

    static task finish_stream(string name, ref stream_result_t result, input longint first_edge,
                              input longint last_edge, input longint ordinal);
      bit [31:0] rebalances;
      drain();
      sweep();
      reg_read(REG_REBALANCES, rebalances);
      result.refusal = stream_refusal;
      result.took = stream_took;
      result.stopped = stream_stopped;
      if (first_edge < 0 || (stream_refusal >= 0 && stream_refusal_edge < first_edge)) begin
        result.operations = 0;
        result.cycles = 0;
      end else if (stream_refusal >= 0) begin
        result.operations = stream_refusal_ordinal + 1;
        result.cycles = stream_refusal_edge - first_edge + 1;
      end else begin
        result.operations = ordinal;
        result.cycles = last_edge - first_edge + 1;
      end
      if (result.refusal < 0 && result.model < 0)
        $display("%s %s %0d: no refusal, as in the model", name, result.side ? "ask" : "bid", result.number);
      else
        $display("%s %s %0d: first refusal at %s live levels, model %s%s", name, result.side ? "ask" : "bid",
                 result.number, levels_text(result.refusal), levels_text(result.model),
                 result.took ? string'(", the model's refusal taken") : string'(""));
      $display("%s %s %0d: %0d operations in %0d cycles, %0.1f million a second", name, result.side ? "ask" : "bid",
               result.number, result.operations, result.cycles, mops(result.operations, result.cycles));
      $display("%s %s %0d: longest wait %0d cycles from acceptance and %0d between results, %0d rebalances, model %0d",
               name, result.side ? "ask" : "bid", result.number, longest_wait, longest_gap, rebalances,
               result.model_rebalances);
      // The model's count holds only while the block has taken the model's path.
      if (!stream_stopped && !stream_took && result.model_rebalances >= 0 && rebalances != result.model_rebalances)
        miss($sformatf("%s %s %0d: REBALANCES reads %0d, the model's unlinks and rebuilds give %0d", name,
                       result.side ? "ask" : "bid", result.number, rebalances, result.model_rebalances));
      stream_results.push_back(result);
    endtask

    // Plays every stream of a file from the model, each from a reset, with gap idle cycles after each
    // operation. Each stream ends at its first refusal, the model's or the block's.
    static task play(string name, int gap = 0);
      int index = 0;
      bit running = 0;
      int model_live = 0;
      longint ordinal = 0;
      longint first_edge = -1;
      longint last_edge = -1;
      stream_result_t result;
      string path = {target_folder, "/", name, ".hex"};

      stream_results.delete();
      foreach (target_records[i])
        target_records[i] = 32'hEEEE_EEEE;
      $readmemh(path, target_records);
      section($sformatf("streams of %s, %0d idle cycles between operations", path, gap));
      forever begin
        bit [31:0] record = target_records[index];
        int kind = int'(record[31:28]);
        int side = int'(record[16]);
        index++;
        // The simulator finishes only when time moves on, so a failing file must end the loop here.
        if (index >= TARGET_RECORDS) begin
          fail($sformatf("%s has no end record", path));
          return;
        end

        if (kind == RECORD_STREAM || kind == RECORD_END) begin
          if (running)
            finish_stream(name, result, first_edge, last_edge, ordinal);
          if (kind == RECORD_END)
            break;
          start_core();
          stream_stopped = 0;
          stream_took = 0;
          stream_refusal = -1;
          stream_refusal_ordinal = -1;
          result = '{side: side, number: int'(record[15:0]), refusal: -1, model: -1, operations: 0, cycles: 0,
                     model_operations: 0, model_slots: 0, model_rebalances: -1, took: 0, stopped: 0};
          longest_gap = 0;
          longest_wait = 0;
          model_live = 0;
          ordinal = 0;
          first_edge = -1;
          last_edge = -1;
          running = 1;
          continue;
        end
        if (!running) begin
          fail($sformatf("%s: record %08h before the first stream", path, record));
          return;
        end

        case (kind)
          RECORD_OPERATION: begin
            bit [2:0] opcode = record[19:17];
            int status = int'(record[22:20]);
            if (status == ST_FULL && result.model < 0)
              result.model = model_live;
            if (status == ST_DONE)
              model_live += (opcode == OP_ADD) ? 1 : -1;
            result.model_operations++;
            if (!stream_stopped) begin
              stream_op(opcode, side, int'(record[15:0]), status, ordinal, first_edge, last_edge);
              ordinal++;
              if (gap > 0)
                idle(gap);
            end
          end
          RECORD_MOVES: begin
            for (int move = 0; move < int'(record[15:0]) && !stream_stopped; move++) begin
              int high;
              int low;
              void'(intent.level[result.side].last(high));
              stream_op(OP_ADD, result.side, high + 1, ST_DONE, ordinal, first_edge, last_edge);
              void'(intent.level[result.side].first(low));
              stream_op(OP_REMOVE, result.side, low, ST_DONE, ordinal + 1, first_edge, last_edge);
              ordinal += 2;
              if (gap > 0)
                idle(gap);
            end
            result.model_operations += 2 * int'(record[15:0]);
          end
          RECORD_MEASURE: begin
            ordinal = 0;
            first_edge = -1;
            result.model_operations = 0;
          end
          RECORD_SLOTS: result.model_slots = record[27:0];
          RECORD_REBALANCES: result.model_rebalances = int'(record[27:0]);
          default: begin
            fail($sformatf("%s: unknown record %08h", path, record));
            return;
          end
        endcase
      end
    endtask

    // Least first refusal and the rate over the streams of the last file
    static function int least_refusal();
      int least = -1;
      foreach (stream_results[i])
        if (least < 0 || (stream_results[i].refusal >= 0 && stream_results[i].refusal < least))
          least = stream_results[i].refusal;
      return least;
    endfunction

    static function void report_streams_rate(string name);
      longint operations = 0;
      longint cycles = 0;
      longint model_operations = 0;
      longint model_slots = 0;
      foreach (stream_results[i]) begin
        operations += stream_results[i].operations;
        cycles += stream_results[i].cycles;
        model_operations += stream_results[i].model_operations;
        model_slots += stream_results[i].model_slots;
      end
      report_rate(name, operations, cycles, model_operations, model_slots);
    endfunction

    // Every refusal must be the model's and at or above the target.
    static function void judge_refusals(string name, int target);
      foreach (stream_results[i]) begin
        stream_result_t result = stream_results[i];
        string which = $sformatf("%s %s %0d", name, result.side ? "ask" : "bid", result.number);
        if (result.refusal != result.model)
          miss($sformatf("%s: first refusal at %s live levels, the model's at %s", which,
                         levels_text(result.refusal), levels_text(result.model)));
        else if (result.stopped)
          miss($sformatf("%s: an add refused after the first refusal, where the model adds", which));
        else if (result.refusal >= 0 && result.refusal < target)
          miss($sformatf("%s: first refusal at %0d live levels, below %0d", which, result.refusal, target));
      end
    endfunction

    // Ticks from empty on each side until the first refusal, one a cycle and then spaced
    static task test_edges(string name);
      int dense[$];
      play(name);
      judge_refusals(name, TARGET_OCCUPANCY);
      $display("FIGURE %s_levels %0d", name, least_refusal());
      report_streams_rate(name);
      if (name != "ascending")
        return;
      foreach (stream_results[i])
        dense.push_back(stream_results[i].refusal);
      play(name, 30);
      judge_refusals({name, " spaced"}, TARGET_OCCUPANCY);
      foreach (stream_results[i])
        if (stream_results[i].refusal != dense[i])
          miss($sformatf("%s spaced %0d: first refusal at %s live levels, one a cycle at %s", name, i,
                         levels_text(stream_results[i].refusal), levels_text(dense[i])));
    endtask

    // Random distinct ticks, one stream a seed
    static task test_fill();
      int found[$];
      int model[$];
      int median;
      int model_median;
      play("fill");
      judge_refusals("fill", 0);
      foreach (stream_results[i]) begin
        found.push_back((stream_results[i].refusal < 0) ? SIDE_CAPACITY : stream_results[i].refusal);
        model.push_back(stream_results[i].model);
      end
      found.sort();
      model.sort();
      median = found[found.size() / 2];
      model_median = model[model.size() / 2];
      $display("fill: %0d seeds, first refusal least %0d and median %0d live levels, model %0d and %0d",
               found.size(), found[0], median, model[0], model_median);
      $display("FIGURE fill_least_levels %0d", found[0]);
      $display("FIGURE fill_median_levels %0d", median);
      if (median < TARGET_OCCUPANCY)
        miss($sformatf("fill: median first refusal at %0d live levels, below %0d", median, TARGET_OCCUPANCY));
      report_streams_rate("fill");
    endtask

    // Windows moving up one tick at a time, no refusal allowed
    static task test_drift();
      play("drift");
      foreach (stream_results[i])
        if (stream_results[i].refusal >= 0 || stream_results[i].model >= 0)
          miss($sformatf("drift of %0d: refusal at %s live levels, the model's at %s", stream_results[i].number,
                         levels_text(stream_results[i].refusal), levels_text(stream_results[i].model)));
      report_rate("drift", stream_results[0].operations, stream_results[0].cycles,
                  stream_results[0].model_operations, stream_results[0].model_slots);
      $display("drift of %0d: %0d operations in %0d cycles, %0.1f million a second", stream_results[1].number,
               stream_results[1].operations, stream_results[1].cycles,
               mops(stream_results[1].operations, stream_results[1].cycles));
    endtask

    // Removes of ticks not held, then adds of ticks held, after a balanced load of 200. Failures that
    // follow one another share their flushes through the failure marks, so each burst must keep at
    // least 90% of the rate of the model's slot count.
    static task test_failing_burst();
      real model_rate;
      play("failing");
      report_rate("failing", stream_results[0].operations, stream_results[0].cycles,
                  stream_results[0].model_operations, stream_results[0].model_slots);
      report_rate("duplicate", stream_results[1].operations, stream_results[1].cycles, 0, 0);
      model_rate = 1000.0 * stream_results[0].model_operations / stream_results[0].model_slots;
      foreach (stream_results[i])
        if (mops(stream_results[i].operations, stream_results[i].cycles) < 0.9 * model_rate)
          miss($sformatf("failing %0d: %0.1f million a second, below 90%% of the model's %0.1f", i,
                         mops(stream_results[i].operations, stream_results[i].cycles), model_rate));
    endtask

    // TEST: OCCUPANCY AT THE FIRST REFUSAL (R6)

    // Snapshots loaded outward and moving, a balanced 255 moving and a hollowed 511, from the model
    static task test_occupancy_streams();
      play("occupancy");
      judge_refusals("occupancy", 0);
    endtask

    // Shrinks after a remove of the best, from both ends and of a full side, and a side whose refused
    // paths give up, with refused adds while the give-up flag is set
    static task test_shrink();
      play("shrink");
      judge_refusals("shrink", GUARANTEED_OCCUPANCY);
    endtask

    // The choice of subtree where only a level-6 subtree of the path fits, and where a census gives
    // its subtree up and the next one is rebuilt
    static task test_choice();
      play("choice");
      judge_refusals("choice", GUARANTEED_OCCUPANCY);
    endtask

    // TEST: RESETS

    // A core reset from this drive slot. One operation is offered in cycle -1 only, and a second from
    // cycle 0 (when 0), from cycle R - 1 (when 1) or from cycle R (when 2).
    static task reset_with_offers(bit [63:0] first, bit [63:0] second, int when, bit expect_ready);
      string from = (when == 0) ? string'("0") : (when == 1) ? string'("R - 1") : string'("R");
      core_align();
      core_rst_n = 0;
      op_valid = 1;
      op_data = first;
      #(core_period * 0.5);
      if (expect_ready && !op_ready)
        fail("op_ready low in the cycle in which core_rst_n falls, with at most one operation outstanding");
      next_drive();

      op_valid = (when == 0);
      op_data = second;
      repeat (RESET_CORE_CYCLES - 1) next_drive();
      core_rst_n = 1;
      if (when == 2)
        idle(1);

      intent = new;
      if (second[2:0] == OP_ADD)
        intent.commit(second);
      offer_at_release(second, {"offered from cycle ", from});
      op_valid = 0;
    endtask

    // A cut register access ends in one of two ways. Either the register domain took the engine's
    // acknowledge before it fell at edge 1, or the request is served after the reset, with reg_ack at
    // the third or fourth reg_clk edge after edge R + 4. A reg_clk edge that meets edge 1 may still take
    // the acknowledge, so one edge more is allowed on that side as well.
    static function bit served_before_reset(string what);
      longint after_release = ack_rise_reg_edge - reg_edges_at_engine_ack;
      if (ack_rise_reg_edge <= reg_edges_at_edge_one + 3)
        return 1;
      if (after_release < 3 || after_release > 4)
        fail($sformatf("%s: reg_ack rose %0d reg_clk edges after edge 1 and %0d after edge R + 4 of the core reset",
                       what, ack_rise_reg_edge - reg_edges_at_edge_one, after_release));
      return 0;
    endfunction

    // A counter read with operations in flight and no core reset, against the results seen around it
    static task read_counter_in_traffic(bit [11:0] address, string what);
      int unsigned earlier[4];
      int unsigned later[4];
      int index = (address - REG_UPDATES) / 4;
      bit [31:0] value;
      earlier = '{seen_updates, seen_queries, seen_refusals, seen_errors};
      reg_access(0, address, 0, value);
      later = '{seen_updates, seen_queries, seen_refusals, seen_errors};
      if (value < earlier[index] || value > later[index])
        fail($sformatf("%s: counter %h read %0d outside %0d to %0d", what, address, value, earlier[index],
                       later[index]));
    endtask

    static task test_resets();
      bit [31:0] value;
      int span;
      int served[2] = '{0, 0};  // cut accesses served after and before the reset

      section("operations at the edges of a core reset, at rest, in traffic and with a result in cycle -1");
      for (int round = 0; round < 12; round++) begin
        int side = round % 2;
        int when = round % 3;
        int mode = round / 3;
        bit [63:0] first = make_op(OP_ADD, side, 200 + round, random_quantity(), 0);
        bit [63:0] second = make_op(OP_ADD, side, 300 + round, random_quantity(), 0);
        longint beats;
        case (mode)
          0: begin
            drain();
            reset_with_offers(first, second, when, 1);
          end
          1: begin
            random_traffic(30 + below(30), 3, 60, 0);
            reset_with_offers(first, second, when, 0);
          end
          2: begin
            // With nothing else in flight the query's result is shown in the cycle after edge A + 15.
            drain();
            query(side, 0);
            op_valid = 0;
            repeat (LATENCY_DESIGN) next_drive();
            beats = beats_checked;
            reset_with_offers(first, second, when, 1);
            if (beats_checked != beats + 1)
              fail($sformatf("%0d results taken for the cycle in which core_rst_n fell, expected one",
                             beats_checked - beats));
          end
          default: begin
            int count = 0;
            while (count < 24 || !res_valid) begin
              offer(random_op(0, 60));
              count++;
              if (count > 400)
                fail("no result shown during a stream of operations");
            end
            beats = beats_checked;
            reset_with_offers(first, second, when, 0);
            if (beats_checked != beats + 1)
              fail($sformatf("%0d results taken for the cycle in which core_rst_n fell, expected one",
                             beats_checked - beats));
          end
        endcase
        for (int other = 0; other < 2; other++) begin
          query(other, 0);
          query(other, 1);
        end
        drain();
      end
      sweep();
      check_counters("after operations at the edges of core resets");

      section("a register request made during a core reset, and an operation as it ends");
      for (int round = 0; round < 4; round++) begin
        random_traffic(30, 0, 60, 0);
        fork
          begin
            bit [63:0] word;
            core_reset();
            intent = new;
            word = make_op(OP_ADD, round % 2, 500 + round, random_quantity(), 0);
            intent.commit(word);
            offer_at_release(word, "with a register request waiting");
            op_valid = 0;
          end
          begin
            repeat (1 + round % 3) reg_next_drive();
            reg_access(0, (round % 2) ? REG_ID : REG_UPDATES, 0, value);
            if (served_before_reset("request made during a core reset"))
              fail("reg_ack for a request made during a core reset came before the reset ended");
            if ((round % 2) ? value != ID_VALUE : value > seen_updates)
              fail($sformatf("read of %s across a core reset gave %h", (round % 2) ? "ID" : "UPDATES", value));
          end
        join
        drain();
        check_counters("after a request held by a core reset");
      end

      // The sweep runs from the request to past the fall of reg_ack, one core_clk cycle at a time.
      section("core reset in each cycle of a register read and of a write");
      span = int'(edge_count);
      reg_next_drive();
      reg_access(0, REG_ID, 0, value);
      span = int'(edge_count) - span + 4;
      $display("register transfer at rest: %0d core cycles swept", span);
      for (int offset = 0; offset < 2 * span; offset++) begin
        int kind = (offset < span) ? offset % 2 : 2;
        int start = offset % span;
        bit [11:0] address = (kind == 0) ? REG_ID : (kind == 1) ? REG_UPDATES : REG_CONTROL;
        int unsigned lowest = 0;
        random_traffic(8, 0, 40, 0);
        fork
          begin
            reg_next_drive();
            lowest = seen_updates;
            reg_access(kind == 2, address, 0, value);
          end
          begin
            reg_next_drive();
            next_drive();
            repeat (start) next_drive();
            core_reset();
          end
        join
        next_drive();
        intent = new;

        if (served_before_reset($sformatf("access to %h cut at %0d", address, start))) begin
          served[1]++;
          if (kind == 1 && (value < lowest || value > updates_before_reset + outstanding_before_reset))
            fail($sformatf("UPDATES read cut by a core reset at %0d gave %0d, before it %0d to %0d", start, value,
                           lowest, updates_before_reset + outstanding_before_reset));
          if (kind == 2)
            expect_reg(REG_CONTROL, 32'h1, $sformatf("write undone by a core reset at %0d", start));
        end else begin
          served[0]++;
          if (kind == 1 && value != 0)
            fail($sformatf("UPDATES read served after a core reset at %0d gave %0d", start, value));
          if (kind == 2) begin
            expect_reg(REG_CONTROL, 32'h0, $sformatf("write served after a core reset at %0d", start));
            reg_write_word(REG_CONTROL, 32'h1);
          end
        end
        if (kind == 0 && value != ID_VALUE)
          fail($sformatf("ID read cut by a core reset at %0d gave %h", start, value));
        expect_reg(REG_ID, ID_VALUE, "after a core reset during an access");
      end
      $display("accesses cut by a core reset: %0d served before it, %0d after it", served[1], served[0]);
      drain();
      check_counters("after core resets during accesses");

      section("reg reset in each cycle of a read and of a write in traffic, then a request as it ends");
      for (int cut = 0; cut < 24; cut++) begin
        bit write = cut >= 12;
        fork
          random_traffic(120, 3, 100, 0);
          begin
            reg_next_drive();
            repeat (below(3)) reg_next_drive();
            reg_access_cut(write, write ? REG_CONTROL : REG_UPDATES, 0, cut % 12);
            read_counter_in_traffic(REG_UPDATES, $sformatf("first read after a reg reset at %0d", cut % 12));
            reg_access(0, REG_CONTROL, 0, value);
            if (value != 1 && !(write && value == 0))
              fail($sformatf("CONTROL reads %h after a reg reset at %0d", value, cut % 12));
            if (value == 0)
              reg_access(1, REG_CONTROL, 32'h1, value);
            read_counter_in_traffic(REG_ERRORS, "after a reg reset");
          end
        join
        drain();
      end
      sweep();
      check_counters("after reg resets during accesses");

      section("both resets together in each cycle of a register read, then an access as each ends");
      for (int offset = 0; offset < 12; offset++) begin
        int shift = 10 * offset - 40 + below(80);
        random_traffic(10, 0, 40, 0);
        fork
          begin
            reg_next_drive();
            reg_access_cut(0, REG_ERRORS, 0, offset);
            reg_access(0, REG_ID, 0, value);
            if (value != ID_VALUE)
              fail($sformatf("first read after both resets at %0d gave %h", offset, value));
          end
          begin
            bit [63:0] word;
            reg_next_drive();
            repeat ((shift > 0) ? shift : 0) next_drive();
            core_reset();
            intent = new;
            word = make_op(OP_ADD, offset % 2, 700 + offset, random_quantity(), 0);
            intent.commit(word);
            offer_at_release(word, "after both resets");
            op_valid = 0;
          end
        join
        drain();
        expect_reg(REG_ID, ID_VALUE, "after both resets during a read");
      end
      sweep();
      check_counters("after both resets");

      section("minimum-length resets in traffic, alone and together, with operations waiting as each ends");
      for (int round = 0; round < 9; round++) begin
        int mode = round % 3;  // core alone, reg alone, both
        int delay = 50 + below(150);
        fork
          random_traffic(300, 5, 120, 20);
          begin
            reg_next_drive();
            if (mode != 0)
              repeat (delay / 10 - 4 + below(7)) reg_next_drive();
            if (mode == 0)
              repeat (3) begin
                reg_access(0, REG_ID, 0, value);
                if (value != ID_VALUE)
                  fail($sformatf("ID read in traffic with a core reset gave %h", value));
              end
            else begin
              reg_access_cut(0, REG_UPDATES, 0, below(2));
              reg_access(0, REG_ID, 0, value);
              if (value != ID_VALUE)
                fail($sformatf("first read after a reg reset in traffic gave %h", value));
            end
          end
          begin
            if (mode != 1) begin
              repeat (delay) next_drive();
              core_reset();
            end
          end
        join
        drain();
        intent = books[0].copy();
        for (int side = 0; side < 2; side++) begin
          query(side, 0);
          query(side, 1);
        end
        random_traffic(40, 5, 60, 0);
        sweep();
        check_counters("after a minimum reset in traffic");
      end

      test_add_at_reset();
      test_cut_reads();
    endtask

    // ADD AT THE FALL OF A CORE RESET

    // The add is offered only in the cycle in which core_rst_n falls, so it is taken at edge 0 if
    // op_ready is high there and dropped at edge 1.
    static task add_at_reset_fall(bit [63:0] word, bit at_rest, string what);
      bit taken;
      core_align();
      core_rst_n = 0;
      op_valid = 1;
      op_data = word;
      #(core_period * 0.5);
      taken = op_ready;
      if (at_rest && !taken)
        fail($sformatf("%s: op_ready low in the cycle in which core_rst_n falls", what));
      next_drive();
      op_valid = 0;
      op_data = '0;

      // cycles 0 to R - 1, then cycle R
      for (int cycle = 0; cycle < RESET_CORE_CYCLES; cycle++) begin
        if (cycle == RESET_CORE_CYCLES - 1)
          core_rst_n = 1;
        #(core_period * 0.5);
        if (op_ready || res_valid)
          fail($sformatf("%s: op_ready %0d and res_valid %0d in cycle %0d of the core reset", what, op_ready,
                         res_valid, cycle));
        next_drive();
      end
      #(core_period * 0.5);
      if (!op_ready)
        fail($sformatf("%s: op_ready low in cycle R", what));
      next_drive();
      intent = new;

      // no beat for the dropped add, and both sides empty
      repeat (2 * LATENCY_LIMIT) begin
        #(core_period * 0.5);
        if (res_valid)
          fail($sformatf("%s: result %s after the core reset with nothing offered", what, describe_beat(res_data)));
        next_drive();
      end
      query(BID, 0);
      query(ASK, 0);
      drain();
      expect_reg(REG_BID_LEVELS, 32'h0, what);
      expect_reg(REG_ASK_LEVELS, 32'h0, what);
      expect_reg(REG_UPDATES, 32'h0, what);
      $display("%s: %s at edge 0, no result, both sides empty after the reset", what,
               taken ? string'("taken") : string'("not taken"));
    endtask

    static task test_add_at_reset();
      int ticks[$];
      section("an add offered in the cycle in which core_rst_n falls, on an empty book, a loaded book and in traffic");
      for (int round = 0; round < 6; round++) begin
        int side = round % 2;
        int mode = round / 2;
        int tick = (side == BID) ? 1200 + round : 800 - round;
        string state = (mode == 0) ? string'("empty book") : (mode == 1) ? string'("loaded book") : string'("traffic");
        if (mode == 1) begin
          tick_series(ticks, 900, 7, 20);
          load_balanced(BID, ticks);
          load_balanced(ASK, ticks);
        end
        if (mode == 2)
          random_traffic(20 + below(20), 3, 60, 0);
        else
          drain();
        add_at_reset_fall(make_op(OP_ADD, side, tick, random_quantity(), 0), mode != 2,
                          $sformatf("add at the fall of core_rst_n, side %0d, %s", side, state));
      end
      check_counters("after adds at the fall of core resets");
    endtask

    // READS CUT BY A CORE RESET

    // The reset starts at every core_clk offset from the rise of reg_req to past the rise of reg_ack, so
    // edge 1 meets each reg_clk phase of the acknowledge crossing. The engine is at rest, so a counter
    // holds one value before the reset and zero after it.
    static task test_cut_reads();
      bit [31:0] value;
      int reach;
      int served[2] = '{0, 0};  // after and before the reset

      section("reads of ID and UPDATES cut by a core reset at each core_clk offset across the acknowledge");
      drain();
      reg_next_drive();
      reach = int'(reg_edge_count);
      reg_access(0, REG_ID, 0, value);
      reach = int'((ack_rise_reg_edge - reach + 2) * reg_period / core_period);
      $display("reads cut by a core reset: offsets 0 to %0d core cycles after the request", reach - 1);

      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < reach; offset++) begin
          bit [11:0] address = (kind == 0) ? REG_ID : REG_UPDATES;
          bit [31:0] prior = ID_VALUE;
          bit [31:0] expected;
          bit early;
          longint rises;
          string what = $sformatf("%s read cut by a core reset %0d core cycles after the request",
                                  (kind == 0) ? string'("ID") : string'("UPDATES"), offset);
          if (kind == 1) begin
            do begin
              random_traffic(12, 0, 40, 0);
              drain(10);
            end while (seen_updates < 8);
            prior = seen_updates;
          end

          rises = reg_ack_rises;
          fork
            begin
              reg_next_drive();
              reg_access(0, address, 0, value);
            end
            begin
              reg_next_drive();
              repeat (offset) next_drive();
              core_reset();
            end
          join
          next_drive();
          intent = new;
          repeat (4) reg_next_drive();
          if (reg_ack_rises != rises + 1)
            fail($sformatf("%s: %0d rises of reg_ack for one request", what, reg_ack_rises - rises));

          early = served_before_reset(what);
          served[early]++;
          expected = early ? prior : (kind == 0) ? ID_VALUE : 32'h0;
          if (value != expected)
            fail($sformatf("%s: read %h, expected %h, the value from %s the reset", what, value, expected,
                           early ? string'("before") : string'("after")));
          next_drive();
        end
      $display("reads cut by a core reset: %0d served before it, %0d after it, each with its own value", served[1],
               served[0]);
      check_counters("after reads cut by core resets");
    endtask

    // REGISTER ACCESS CUT BY REG RESET

    // The requester is reset with the port, so it drops reg_req when the reset starts.
    static task reg_access_cut(bit write, bit [11:0] address, bit [31:0] data, int cut);
      int phase = 0;
      reg_align();
      reg_addr = address;
      reg_write = write;
      reg_wdata = data;
      reg_req = 1;
      for (int cycle = 0; cycle < cut; cycle++) begin
        bit ack;
        #(reg_period * 0.5);
        ack = reg_ack;
        reg_next_drive();
        if (phase == 0 && ack) begin
          reg_req = 0;
          phase = 1;
        end else if (phase == 1 && !ack)
          phase = 2;
      end
      reg_reset();
    endtask

    // A clear whose handshake a reg reset cut has happened or not, once the engine is at rest.
    static task close_clear();
      Book survivors[$];
      foreach (books[i]) begin
        bit duplicate = 0;
        books[i].cleared = 0;
        foreach (survivors[s])
          if (survivors[s].same(books[i]))
            duplicate = 1;
        if (!duplicate)
          survivors.push_back(books[i]);
      end
      books = survivors;
      clear_open = 0;
      clear_acked = 0;
    endtask

    // TEST: REGISTER PORT

    static task test_registers();
      bit [31:0] value;
      bit [31:0] lower;
      bit [31:0] upper;
      int chain;

      section("identity, reset values and the address map");
      expect_reg(REG_ID, ID_VALUE, "identity");
      expect_reg(REG_ID | 12'h3, ID_VALUE, "address bits 1:0");
      expect_reg(REG_CONTROL, 32'h1, "CONTROL reset value");
      expect_reg(REG_STATUS, 32'h3, "STATUS at rest");
      for (bit [11:0] address = REG_BID_LEVELS; address <= REG_REBALANCES; address += 4)
        expect_reg(address, 32'h0, "after reset");
      expect_reg(12'h028, 32'h0, "unused address");
      expect_reg(12'h7FC, 32'h0, "unused address");
      expect_reg(12'hFFC, 32'h0, "unused address");
      reg_write_word(12'h028, 32'hFFFF_FFFF);
      reg_write_word(12'hFFC, 32'h1234_5678);
      reg_write_word(REG_ID, 32'h0);
      reg_write_word(REG_UPDATES, 32'h55);
      reg_write_word(REG_ASK_LEVELS, 32'h7);
      expect_reg(12'h028, 32'h0, "unused address after a write");
      expect_reg(REG_ID, ID_VALUE, "ID after a write");
      expect_reg(REG_UPDATES, 32'h0, "UPDATES after a write");
      expect_reg(REG_ASK_LEVELS, 32'h0, "ASK_LEVELS after a write");
      expect_reg(REG_CONTROL, 32'h1, "CONTROL after writes elsewhere");

      section("counters and levels after traffic");
      random_traffic(300, 8, 80, 10);
      check_counters("after random traffic");

      // A rebuild starts only at an attach at level 8, which takes a chain of four below level 4.
      chain = 4;
      section("chains of single children from level 4 down to level 8, then a dead leaf");
      start_core();
      load_perfect(ASK, 5, 50000, 64);
      drain();
      for (int i = 0; i < chain; i++) begin
        add(ASK, 50000 + 64 + 8 + i);
        idle(40);
      end
      for (int i = 0; i < chain; i++) begin
        add(ASK, 50000 + 3 * 64 + 8 - i);
        idle(40);
      end
      remove(ASK, 50000 + 3 * 64 + 6);
      idle(40);
      check_counters("after rebalancing");
      if (last_rebalances == 0)
        fail("REBALANCES still zero after attaches at level 8");
      sweep();

      section("counters read while they count");
      for (int round = 0; round < 6; round++) begin
        bit [11:0] address = REG_UPDATES + 4 * (round % 4);
        fork
          random_traffic(250, 3, 100, 0);
          begin
            repeat (4) begin
              int unsigned earlier[4];
              int unsigned later[4];
              reg_next_drive();
              repeat (below(5)) reg_next_drive();
              earlier = '{seen_updates, seen_queries, seen_refusals, seen_errors};
              reg_access(0, address, 0, value);
              later = '{seen_updates, seen_queries, seen_refusals, seen_errors};
              if (value < earlier[round % 4] || value > later[round % 4])
                fail($sformatf("counter %h read %0d outside %0d to %0d", address, value, earlier[round % 4],
                               later[round % 4]));
            end
          end
        join
        drain();
      end
      check_counters("after counter reads in traffic");

      section("enable cleared and set again");
      random_traffic(20, 0, 100, 0);
      reg_write_word(REG_CONTROL, 32'h0);
      idle(4);
      op_valid = 1;
      op_data = random_op(0, 100);
      repeat (200) begin
        #(core_period * 0.5);
        if (op_ready)
          fail("op_ready high with the enable bit clear");
        next_drive();
      end
      op_valid = 0;
      expect_reg(REG_CONTROL, 32'h0, "CONTROL with enable clear");
      expect_reg(REG_STATUS, 32'h3, "STATUS with enable clear");
      fork
        begin
          offer(op_data);
          op_valid = 0;
        end
        begin
          bit [31:0] unused;
          reg_next_drive();
          reg_access(1, REG_CONTROL, 32'h1, unused);
        end
      join
      drain();
      check_counters("after enable");

      section("book clear at rest and during traffic");
      reg_write_word(REG_CONTROL, 32'h3);
      intent = new;
      drain();
      expect_reg(REG_CONTROL, 32'h1, "CONTROL after a clear");
      sweep();
      for (int round = 0; round < 8; round++) begin
        random_traffic(60, 0, 100, 0);
        fork
          random_traffic(80, round % 2 ? 4 : 0, 100, round % 3 == 0 ? 20 : 0);
          begin
            bit [31:0] unused;
            reg_next_drive();
            repeat (below(6)) reg_next_drive();
            reg_access(1, REG_CONTROL, 32'h3, unused);
          end
        join
        drain();
        sweep();
        if (books.size() != 1)
          fail($sformatf("%0d orders of a book clear still fit the results", books.size()));
        intent = books[0].copy();
      end
      check_counters("after book clears");

      section("reg reset alone during traffic");
      for (int round = 0; round < 3; round++) begin
        fork
          random_traffic(200, 3, 100, 0);
          begin
            reg_next_drive();
            repeat (3 + below(5)) reg_next_drive();
            reg_reset();
          end
        join
        drain();
      end
      check_counters("after reg resets in traffic");

      section("reg reset in each cycle of a write and of a read, then a request in the first cycle after it");
      for (int cut = 0; cut < 10; cut++) begin
        reg_next_drive();
        reg_access_cut(1, REG_CONTROL, 32'h0, cut);
        reg_access(0, REG_ID, 0, value);
        if (value != ID_VALUE)
          fail($sformatf("first read after a reg reset cutting a write at %0d gave %h", cut, value));
        reg_access(0, REG_CONTROL, 0, value);
        if (value > 1)
          fail($sformatf("CONTROL reads %h after a cut write", value));
        if (value == 0)
          reg_access(1, REG_CONTROL, 32'h1, value);
        reg_access_cut(0, REG_UPDATES, 0, cut);
        reg_access(0, REG_ID, 0, value);
        if (value != ID_VALUE)
          fail($sformatf("first read after a reg reset cutting a read at %0d gave %h", cut, value));
        next_drive();
      end

      // The requester is reset with the port, so reg_req falls while the clear runs, and the clear may or
      // may not take effect. Either way the next access must get its own answer.
      section("reg reset in each cycle of a book clear in traffic, then a read in the first cycle after it");
      for (int cut = 1; cut < 12; cut++) begin
        random_traffic(40, 0, 100, 0);
        clear_open = 1;
        clear_acked = 0;
        fork
          random_traffic(60, 0, 100, 0);
          begin
            reg_next_drive();
            reg_access_cut(1, REG_CONTROL, 32'h3, cut);
            reg_access(0, REG_ID, 0, value);
            if (value != ID_VALUE)
              fail($sformatf("first read after a reg reset cutting a clear at %0d gave %h", cut, value));
          end
        join
        drain();
        sweep();
        close_clear();
        if (books.size() != 1)
          fail($sformatf("%0d books still fit the results after a clear cut at %0d", books.size(), cut));
        intent = books[0].copy();
        expect_reg(REG_CONTROL, 32'h1, "CONTROL after a cut clear");
      end
      check_counters("after clears cut by reg resets");

      section("a request made while reg_rst_n is low is not taken");
      reg_next_drive();
      fork
        reg_reset();
        begin
          reg_next_drive();
          reg_addr = REG_CONTROL;
          reg_write = 1;
          reg_wdata = 32'h0;
          reg_req = 1;
          repeat (2) reg_next_drive();
          reg_req = 0;
        end
      join
      reg_access(0, REG_CONTROL, 0, value);
      if (value != 32'h1)
        fail("a write made during reg reset took effect");
      next_drive();

      section("both resets together in traffic");
      fork
        random_traffic(100, 0, 100, 0);
        begin
          repeat (40) next_drive();
          both_resets();
        end
      join
      intent = new;
      drain();
      expect_reg(REG_CONTROL, 32'h1, "CONTROL after both resets");
      check_counters("after both resets");

      test_held_requests();
    endtask

    // REQUEST HELD AFTER ITS ACKNOWLEDGE

    // The requester keeps reg_req high for hold reg_clk cycles after it sees reg_ack, and moves the address
    // and data as soon as it sees it, as the handshake allows.
    static task reg_access_held(bit write, bit [11:0] address, bit [31:0] data, int hold, bit [11:0] later_address,
                                bit [31:0] later_data, output bit [31:0] read_data);
      int waited = 0;
      reg_align();
      reg_addr = address;
      reg_write = write;
      reg_wdata = data;
      reg_req = 1;
      forever begin
        #(reg_period * 0.5);
        if (reg_ack)
          break;
        reg_next_drive();
        waited++;
        if (waited > 1000)
          fail($sformatf("no reg_ack for address %h", address));
      end
      ack_rise_reg_edge = reg_edge_count;
      read_data = reg_rdata;
      reg_addr = later_address;
      reg_wdata = later_data;

      for (int cycle = 1; cycle < hold; cycle++) begin
        reg_next_drive();
        #(reg_period * 0.5);
        if (!reg_ack)
          fail($sformatf("reg_ack fell %0d reg_clk cycles after it rose, with reg_req still high", cycle));
        if (!write && reg_rdata != read_data)
          fail($sformatf("reg_rdata moved from %h to %h while reg_ack was high", read_data, reg_rdata));
      end
      reg_next_drive();
      reg_req = 0;

      // reg_ack falls at the first edge at which reg_req is low
      reg_next_drive();
      #(reg_period * 0.5);
      if (reg_ack)
        fail($sformatf("reg_ack high after the first reg_clk edge at which reg_req is low, address %h", address));
      reg_next_drive();
    endtask

    static task expect_one_ack(longint rises, string what);
      repeat (6) reg_next_drive();
      if (reg_ack_rises != rises + 1)
        fail($sformatf("%s: %0d rises of reg_ack for one rise of reg_req", what, reg_ack_rises - rises));
    endtask

    static task test_held_requests();
      bit [31:0] value;
      int writes = 0;
      int reads = 0;

      // The moved data has the other enable value, so a second serve of the moved request shows in CONTROL.
      section("writes and reads with reg_req held 1 to 10 reg_clk cycles after reg_ack, address and data moved");
      drain();
      for (int hold = 1; hold <= 10; hold++) begin
        longint rises;
        string what;
        bit [31:0] noise = rand32() & 32'hFFFF_FFFC;

        what = $sformatf("write of 0 to CONTROL held %0d cycles", hold);
        rises = reg_ack_rises;
        reg_next_drive();
        reg_access_held(1, REG_CONTROL, 32'h0, hold, REG_CONTROL | 12'(1 + below(3)), noise | 32'h1, value);
        expect_one_ack(rises, what);
        expect_reg(REG_CONTROL, 32'h0, what);
        expect_ready(0, 50, what);

        what = $sformatf("write of 1 to CONTROL held %0d cycles", hold);
        rises = reg_ack_rises;
        reg_next_drive();
        reg_access_held(1, REG_CONTROL, 32'h1, hold, REG_CONTROL | 12'(below(4)), noise, value);
        expect_one_ack(rises, what);
        expect_reg(REG_CONTROL, 32'h1, what);
        expect_ready(1, 50, what);

        what = $sformatf("read of ID held %0d cycles", hold);
        rises = reg_ack_rises;
        reg_next_drive();
        reg_access_held(0, REG_ID, noise, hold, REG_CONTROL, ~noise, value);
        expect_one_ack(rises, what);
        if (value != ID_VALUE)
          fail($sformatf("%s: read %h", what, value));
        writes += 2;
        reads++;
      end
      $display("requests held after reg_ack: %0d writes took effect once and %0d reads kept their value", writes,
               reads);

      // Two in three moved requests still decode to CONTROL and would clear enable if served again.
      section("a write of 0 to CONTROL held after reg_ack, with a core reset from each core_clk offset after it");
      writes = 0;
      for (int hold = 1; hold <= 10; hold++)
        for (int offset = hold % 3; offset <= 10 * hold + 12; offset += 3) begin
          longint rises = reg_ack_rises;
          bit [11:0] later_address = (writes % 3 == 2) ? 12'h028 : REG_CONTROL | 12'(below(4));
          string what = $sformatf("write of 0 to CONTROL held %0d cycles, core reset %0d core cycles after reg_ack",
                                  hold, offset);
          fork
            begin
              reg_next_drive();
              reg_access_held(1, REG_CONTROL, 32'h0, hold, later_address, rand32() & 32'hFFFF_FFFC, value);
            end
            begin
              @(posedge reg_ack);
              core_align();
              repeat (offset) next_drive();
              core_reset();
            end
          join
          intent = new;
          core_align();
          next_drive();
          expect_ready(1, 40, what);
          expect_one_ack(rises, what);
          expect_reg(REG_CONTROL, 32'h1, what);
          writes++;
        end
      $display("held writes cut by a core reset: %0d, CONTROL at its reset value and op_ready high after each", writes);

      section("a read of ID held after reg_ack, with a core reset from every fifth core_clk offset after it");
      reads = 0;
      for (int hold = 2; hold <= 10; hold += 4)
        for (int offset = 0; offset <= 10 * hold + 12; offset += 5) begin
          longint rises = reg_ack_rises;
          string what = $sformatf("read of ID held %0d cycles, core reset %0d core cycles after reg_ack", hold, offset);
          fork
            begin
              reg_next_drive();
              reg_access_held(0, REG_ID, 32'h0, hold, REG_UPDATES, rand32(), value);
            end
            begin
              @(posedge reg_ack);
              core_align();
              repeat (offset) next_drive();
              core_reset();
            end
          join
          intent = new;
          core_align();
          next_drive();
          expect_ready(1, 20, what);
          expect_one_ack(rises, what);
          if (value != ID_VALUE)
            fail($sformatf("%s: read %h", what, value));
          reads++;
        end
      $display("held reads cut by a core reset: %0d, each with the identity held while reg_ack was high", reads);

      check_counters("after requests held past reg_ack");
    endtask

    // TEST: SUSTAINED WORKLOAD

    localparam int MEDIAN = 30000;
    localparam int GRID = 255;
    localparam int BAND = 512;

    static function int grid_tick(int side, int index);
      return (side == ASK) ? MEDIAN + 1 + index : MEDIAN - 1 - index;
    endfunction

    static function bit in_grid(int side, int tick);
      return (side == ASK) ? (tick > MEDIAN && tick <= MEDIAN + GRID) : (tick < MEDIAN && tick >= MEDIAN - GRID);
    endfunction

    // An absent grid tick, or -1 when the side holds the whole grid
    static function int absent_tick(int side);
      int start = below(GRID);
      for (int i = 0; i < GRID; i++) begin
        int tick = grid_tick(side, (start + i) % GRID);
        if (!intent.holds(side, tick))
          return tick;
      end
      return -1;
    endfunction

    // A tick of the side's band that the intended book does not hold. Verilator ran a do-while loop
    // here only once, so the loop returns from inside.
    static function int band_tick(int side);
      forever begin
        int tick = (side == ASK) ? MEDIAN + below(BAND) : MEDIAN - 1 - below(BAND);
        if (!intent.holds(side, tick))
          return tick;
      end
    endfunction

    // Adds of new ticks anywhere in a band of 512 ticks a side and removes of random held levels, with
    // 96 to 160 levels a side. Its rate is the goal figure, judged by sign-off and not failed here.
    static task new_tick_stream();
      int stream = 8000;
      int ticks[$];
      longint first_edge = -1;
      longint last_edge;
      int unsigned before_rebalances;
      int refusals_before;
      int unsigned errors_before;
      bit [31:0] value;
      real rate;

      section("128 levels a side, 4 ticks apart, loaded as medians of halves");
      tick_series(ticks, MEDIAN, 4, 128);
      load_balanced(ASK, ticks);
      ticks.delete();
      for (int i = 0; i < 128; i++)
        ticks.push_back(MEDIAN - 1 - 4 * i);
      load_balanced(BID, ticks);
      drain();
      reg_read(REG_REBALANCES, value);
      before_rebalances = value;
      refusals_before = refusals_in_test;
      errors_before = seen_errors;

      section("adds of new ticks and removes of held levels offered every cycle");
      for (int i = 0; i < stream; i++) begin
        bit [63:0] word;
        int side = below(2);
        int count = intent.levels(side);
        int tick;
        int unsigned quantity;
        bit adding = (count < 96) || (count <= 160 && below(2) == 0);
        if (adding)
          word = make_op(OP_ADD, side, band_tick(side), random_quantity(), 0);
        else begin
          void'(intent.at_rank(side, below(count), tick, quantity));
          word = make_op(OP_REMOVE, side, tick, 0, 0);
        end
        intent.commit(word);
        offer(word);
        if (first_edge < 0)
          first_edge = edge_count;
        last_edge = edge_count;
      end
      drain();
      reg_read(REG_REBALANCES, value);
      rate = 1000.0 * stream / ((last_edge - first_edge + 1) * core_period);
      $display("workload: %0d updates of new ticks in %0d cycles, %0d refusals, %0d unlinks and rebuilds, %0d and %0d levels held",
               stream, last_edge - first_edge + 1, refusals_in_test - refusals_before, value - before_rebalances,
               model_levels(BID), model_levels(ASK));
      $display("FIGURE update_mops %0.1f", rate);
      if (rate < TARGET_MOPS)
        $display("workload: %0.1f million a second is below the target of %0.0f", rate, TARGET_MOPS);

      // Every add is of a tick not held and every remove of a held level, so an error beat means
      // that the stream measured something else.
      if (seen_errors != errors_before)
        fail($sformatf("workload: %0d duplicate or missing results in a stream of new ticks and held levels",
                       seen_errors - errors_before));
      check_counters("workload of new ticks");
    endtask

    // Levels come and go on a fixed price grid, as a book near the touch does. Adds come singly or in
    // short ascending and descending runs, so that chains form and rebuilds are taken.
    static task grid_stream();
      int stream = 4000;
      int ticks[$];
      longint first_edge;
      longint last_edge;
      int run_left = 0;
      int run_side = 0;
      int run_tick = 0;
      int run_step = 1;
      int unsigned before_rebalances;
      int refusals_before;
      bit [31:0] value;

      section("snapshot loaded median first");
      for (int side = 0; side < 2; side++) begin
        ticks.delete();
        for (int i = 0; i < GRID; i++)
          ticks.push_back(grid_tick(side, i));
        load_balanced(side, ticks);
      end
      for (int i = 0; i < 200; i++) begin
        int side = i % 2;
        int tick;
        void'(intent_pick(side, tick));
        remove(side, tick);
      end
      drain();
      reg_read(REG_REBALANCES, value);
      before_rebalances = value;
      refusals_before = refusals_in_test;

      section("adds and removes offered every cycle");
      first_edge = -1;
      for (int i = 0; i < stream; i++) begin
        bit [63:0] word;
        int side = below(2);
        int tick;
        bit adding = (intent.levels(side) < 100) || (intent.levels(side) < 200 && below(2) == 0);
        if (run_left > 0) begin
          side = run_side;
          adding = 1;
        end
        if (adding) begin
          if (run_left == 0 && below(4) == 0) begin
            run_side = side;
            run_step = below(2) ? 1 : -1;
            run_left = 3 + below(4);
            run_tick = absent_tick(side);
          end
          if (run_left > 0) begin
            tick = run_tick;
            run_tick += (side == ASK) ? run_step : -run_step;
            run_left--;
            if (!in_grid(side, tick) || intent.holds(side, tick)) begin
              tick = absent_tick(side);
              run_left = 0;
            end
          end else
            tick = absent_tick(side);
          word = make_op(OP_ADD, side, tick, random_quantity(), 0);
        end else begin
          void'(intent_pick(side, tick));
          word = make_op(OP_REMOVE, side, tick, 0, 0);
        end
        intent.commit(word);
        offer(word);
        if (first_edge < 0)
          first_edge = edge_count;
        last_edge = edge_count;
      end
      drain();
      reg_read(REG_REBALANCES, value);
      $display("workload: %0d updates on the grid in %0d cycles, %0d refusals, %0d unlinks and rebuilds, %0d and %0d levels held",
               stream, last_edge - first_edge + 1, refusals_in_test - refusals_before, value - before_rebalances,
               model_levels(BID), model_levels(ASK));
      $display("FIGURE grid_update_mops %0.1f", 1000.0 * stream / ((last_edge - first_edge + 1) * core_period));
      check_counters("workload on the grid");
    endtask

    static task test_workload();
      new_tick_stream();
      start_core();
      grid_stream();
    endtask

    // TEST: UNCONTENDED LATENCY

    static task timed(bit [63:0] word, string what, int expected = LATENCY_DESIGN);
      longint offered = edge_count;
      offer(word);
      if (pending.size() != 1 || pending[0].accept_edge != offered + 1)
        fail($sformatf("%s not accepted in the first cycle with the queue empty", what));
      drain(30);
      $display("latency %s: %0d cycles", what, last_latency);
      if (last_latency > worst_latency)
        worst_latency = last_latency;
      if (last_latency != expected)
        fail($sformatf("latency of %s is %0d cycles, the interface gives %0d", what, last_latency, expected));
    endtask

    static function int model_at(int side, int rank);
      int tick;
      int unsigned quantity;
      void'(books[0].at_rank(side, rank, tick, quantity));
      return tick;
    endfunction

    static function int better_tick(int side, int tick, int distance);
      return (side == ASK) ? tick - distance : tick + distance;
    endfunction

    static task test_latency();
      int ticks[$];
      tick_series(ticks, 8000, 4, 20);
      load_balanced(ASK, ticks);
      tick_series(ticks, 7920, 4, 20);
      load_balanced(BID, ticks);
      drain();
      worst_latency = 0;
      for (int side = 0; side < 2; side++) begin
        int best = model_best(side);
        int inner = (side == ASK) ? best + 6 : best - 6;
        timed(make_op(OP_ADD, side, (side == ASK) ? best + 2 : best - 2, random_quantity(), 0), "add");
        timed(make_op(OP_ADD, side, (side == ASK) ? best - 2 : best + 2, random_quantity(), 0), "add of a new best");
        timed(make_op(OP_CHANGE, side, inner, random_quantity(), 0), "change");
        timed(make_op(OP_CHANGE, side, model_best(side), random_quantity(), 0), "change of the best");
        timed(make_op(OP_REMOVE, side, inner, 0, 0), "remove");
        timed(make_op(OP_REMOVE, side, model_best(side), 0, 0), "remove of the best", LATENCY_BEST_REMOVE);
        timed(make_op(OP_QUERY, side, 0, 0, 0), "query of rank 0");
        timed(make_op(OP_QUERY, side, 0, 0, 12), "query of rank 12");
        timed(make_op(OP_QUERY, side, 0, 0, 300), "query past the end");
        timed(make_op(3'd6, side, best, random_quantity(), 0), "bad opcode");
        timed(make_op(OP_ADD, side, 100, 0, 0), "add of quantity zero");
        timed(make_op(OP_ADD, side, model_best(side), random_quantity(), 0), "duplicate add");
        timed(make_op(OP_REMOVE, side, 100, 0, 0), "missing remove");
        timed(make_op(OP_CHANGE, side, 100, random_quantity(), 0), "missing change");
      end

      // Issue knows the best again once every rank-0 pass of the side has resolved, so only a remove
      // of the best waits for a pass after that.
      section("latency after runs of back-to-back removes of the best");
      for (int count = 1; count <= 8; count++)
        for (int side = 0; side < 2; side++) begin
          int held[$];
          int inner;
          for (int rank = 0; rank < count; rank++)
            held.push_back(model_at(side, rank));
          foreach (held[i])
            offer(make_op(OP_REMOVE, side, held[i], 0, 0));
          drain(30);
          inner = model_at(side, 3);
          timed(make_op(OP_REMOVE, side, inner, 0, 0), $sformatf("remove after %0d removes of the best", count));
          timed(make_op(OP_ADD, side, inner, random_quantity(), 0), "add back");
          timed(make_op(OP_REMOVE, side, model_best(side), 0, 0),
                $sformatf("remove of the best after %0d removes of the best", count), LATENCY_BEST_REMOVE);
          held.push_back(model_best(side));
          foreach (held[i])
            offer(make_op(OP_ADD, side, held[i], random_quantity(), 0));
          drain(30);
        end

      section("latency after an add issued behind a pending rank-0 pass");
      for (int side = 0; side < 2; side++)
        for (int gap = 0; gap < 12; gap++) begin
          int best = model_best(side);
          int next = model_at(side, 1);
          int third = model_at(side, 2);
          bit beats = gap % 2;
          int added = beats ? better_tick(side, best, 1) : better_tick(side, next, -1);
          offer(make_op(OP_REMOVE, side, best, 0, 0));
          idle(gap / 2);
          offer(make_op(OP_ADD, side, added, random_quantity(), 0));
          drain(30);
          timed(make_op(OP_REMOVE, side, third, 0, 0), "remove of the third level");
          timed(make_op(OP_REMOVE, side, model_best(side), 0, 0), "remove of the merged best", LATENCY_BEST_REMOVE);
          offer(make_op(OP_ADD, side, best, random_quantity(), 0));
          offer(make_op(OP_ADD, side, third, random_quantity(), 0));
          if (!beats) begin
            offer(make_op(OP_ADD, side, next, random_quantity(), 0));
            offer(make_op(OP_REMOVE, side, added, 0, 0));
          end
          drain(30);
        end

      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("uncontended latency %0d above %0d", worst_latency, LATENCY_LIMIT));
    endtask

    // TEST: LATENCY OF REFUSED ADDS OFFERED ALONE

    // A refused add is offered with nothing in flight, so its beat is held to the interface's 19
    // cycles like any other; a later beat is a miss. The bound that the specification derives for
    // the RTL is checked as well.
    static task timed_refusal(int side, int tick, string what);
      longint offered;
      bit [31:0] status;
      bit done;
      // STATUS bit 1 is set once the engine has finished the work of the last refusal.
      do
        reg_read(REG_STATUS, status);
      while (status != 32'h3);
      next_drive();
      offered = edge_count;
      offer(make_op(OP_ADD, side, tick, random_quantity(), 0));
      if (pending.size() != 1 || pending[0].accept_edge != offered + 1)
        fail($sformatf("%s not accepted in the first cycle with the queue empty", what));
      drain(30);
      done = books[0].holds(side, tick);
      $display("latency %s: %0d cycles, %s", what, last_latency, done ? "done" : "full");
      if (done && last_latency > worst_done_latency)
        worst_done_latency = last_latency;
      if (!done && last_latency > worst_full_latency)
        worst_full_latency = last_latency;
      if (last_latency > LATENCY_LIMIT)
        miss($sformatf("latency of %s is %0d cycles, above %0d", what, last_latency, LATENCY_LIMIT));
      if (last_latency > (done ? REFUSED_DONE_BOUND : REFUSED_FULL_BOUND))
        miss($sformatf("latency of %s is %0d cycles, above the bound of %0d for a %s beat", what, last_latency,
                       done ? REFUSED_DONE_BOUND : REFUSED_FULL_BOUND, done ? "done" : "full"));
    endtask

    static function int heavy_key(int level, int position);
      return 20000 + ((2 * position + 1) << (8 - level)) * 4;
    endfunction

    // Input A: a full side of 511 levels with, below level-6 node p, both children and the right
    // child's two leaves removed. The add just above the left child's left leaf ends at that live
    // leaf, and the level-6 subtree of three live levels fits.
    static task hollow_refusals();
      int ticks[$];
      section("refused adds below hollowed level-6 nodes of a full side");
      start_core();
      tick_series(ticks, 4000, 4, 511);
      load_balanced(ASK, ticks);
      drain();
      for (int region = 0; region < 8; region++) begin
        int node = 8 * region + 3;
        remove(ASK, ticks[8 * node + 1]);
        remove(ASK, ticks[8 * node + 5]);
        remove(ASK, ticks[8 * node + 4]);
        remove(ASK, ticks[8 * node + 6]);
        drain();
        timed_refusal(ASK, ticks[8 * node] + 1, $sformatf("refused add below hollowed level-6 node %0d", node));
      end
      sweep();
      check_counters("hollowed level-6 nodes");
    endtask

    // Input B: 262 ascending ticks 2 apart, 40 to 80 of them removed at random, then adds of ticks not
    // held inside the range, each offered alone.
    static task thinned_refusals(int side);
      int ticks[$];
      int low = 12000;
      int high = low + 2 * 261;
      int removes = 40 + below(41);
      section($sformatf("adds offered alone to %0d ascending ticks with %0d removed", 262, removes));
      start_core();
      tick_series(ticks, low, 2, 262);
      foreach (ticks[i])
        add(side, ticks[i]);
      drain();
      for (int i = 0; i < removes; i++)
        remove(side, model_at(side, below(model_levels(side))));
      drain();
      // Adds go on until ten have been held for the engine, each seen as a beat later than the
      // uncontended latency, or until 300 have been offered.
      for (int i = 0, held = 0; i < 300 && held < 10; i++) begin
        int tick;
        forever begin
          tick = low + below(high - low + 1);
          if (!books[0].holds(side, tick))
            break;
        end
        timed_refusal(side, tick, $sformatf("add %0d to a thinned side", i));
        if (last_latency > LATENCY_BEST_REMOVE)
          held++;
      end
      sweep();
      check_counters("thinned side");
    endtask

    static task test_refused_latency();
      int ticks[$];
      int heavy[5] = '{2, 3, 15, 30, 62};

      worst_full_latency = 0;
      worst_done_latency = 0;
      section("refused adds below dead level-7 nodes of a side of 507 levels, whose checks pass");
      tick_series(ticks, 1000, 4, 511);
      load_balanced(ASK, ticks);
      drain();
      foreach (ticks[i])
        if (ticks[i] inside {1048, 1052, 2600, 2604})
          remove(ASK, ticks[i]);
      drain();
      timed_refusal(ASK, 1057, "refused add whose check passes");
      timed_refusal(ASK, 2609, "second refused add whose check passes");
      sweep();

      // Every subtree of the refused path waits both ways in its census (specification, section
      // Occupancy bound), so the add is full and the side gives up.
      section("refused adds on the side of the lowest refusal found");
      start_core();
      for (int level = 0; level < 8; level++)
        for (int position = 0; position < (1 << level); position++)
          add(ASK, heavy_key(level, position));
      foreach (heavy[i])
        for (int leaf = 4 * heavy[i]; leaf < 4 * heavy[i] + 4; leaf++)
          add(ASK, heavy_key(8, leaf));
      for (int unit = 0; unit < 64; unit++)
        if (!(unit inside {heavy})) begin
          remove(ASK, heavy_key(7, 2 * unit));
          remove(ASK, heavy_key(7, 2 * unit + 1));
        end
      for (int level = 0; level < 6; level++)
        for (int position = 0; position < (1 << level); position++)
          remove(ASK, heavy_key(level, position));
      drain();
      timed_refusal(ASK, 20067, "refused add whose census gives every subtree up");
      timed_refusal(ASK, 20077, "refused add with the give-up flag set");
      sweep();
      check_counters("refused latency");

      hollow_refusals();
      for (int stream = 0; stream < 4; stream++)
        thinned_refusals(stream % 2 ? BID : ASK);

      $display("refused latency: worst full %0d cycles (bound %0d), worst done %0d cycles (bound %0d), limit %0d",
               worst_full_latency, REFUSED_FULL_BOUND, worst_done_latency, REFUSED_DONE_BOUND, LATENCY_LIMIT);
      $display("FIGURE refused_full_cycles %0d", worst_full_latency);
      $display("FIGURE refused_done_cycles %0d", worst_done_latency);
    endtask

    // TEST: RANDOM MIXED TRAFFIC

    static task test_random();
      junk_when_idle = 1;
      for (int part = 0; part < 2; part++) begin
        rng_state = 32'h2545_F491 ^ ((2 * seed + part) * 32'h0101_0101 + 1);
        start_core();
        random_traffic(1500, 4, 60, 15);
        drain();
        sweep();
        random_traffic(1500, 2, (part == 0) ? 300 : 120, 5);
        drain();
        sweep();
        check_counters("random");
      end
    endtask

    // TEST: UNLINKS AND REBUILDS BELOW PERFECT TREES OF EVERY DEPTH

    localparam int STEP_BASE = 1000;
    localparam int STEP_SPACING = 64;

    // Key of a node of a perfect tree, by level and position
    static function int perfect_key(int depth, int level, int position);
      return STEP_BASE + (2 * position + 1) * (1 << (depth - 1 - level)) * STEP_SPACING;
    endfunction

    // REBALANCES at rest, against the unlinks and rebuilds that the reference model makes since the
    // last read. A wrong count is a miss, so that the run goes on to check the book.
    static task expect_rebalances(int added, string what);
      bit [31:0] value;
      drain(60);
      reg_read(REG_REBALANCES, value);
      if (value != last_rebalances + added)
        miss($sformatf("%s: REBALANCES reads %0d, the model's unlinks and rebuilds give %0d", what, value,
                       last_rebalances + added));
      last_rebalances = value;
    endtask

    static task spaced_add(int side, int key, string what, int rebuilds);
      add(side, tick_of_key(side, key));
      expect_rebalances(rebuilds, what);
    endtask

    // A remove starts no rebuild on a side that has never held 256 levels, nor on a full one, so it
    // counts only its unlink. A remove unlinks when the removed node has no live level below it.
    static task spaced_remove(int side, int key, string what, int unlinks);
      remove(side, tick_of_key(side, key));
      expect_rebalances(unlinks, what);
    endtask

    // Every update below runs alone, with the engine idle before and after. Only an add that attaches
    // at level 8 with a subtree of its path that fits starts a rebuild, at depths 6 and 7 here.
    static task test_steps();
      for (int depth = 1; depth <= 8; depth++)
        for (int shape = 0; shape < 8; shape++) begin
          int leaves = 1 << (depth - 1);
          int leaf = (shape * 5 + 3 * depth) % leaves;

          section($sformatf("shape %0d below a perfect tree of depth %0d", shape, depth));
          start_core();
          for (int side = 0; side < 2; side++)
            load_perfect(side, depth, STEP_BASE, STEP_SPACING);
          expect_rebalances(0, $sformatf("perfect tree of depth %0d", depth));
          full_rule = FULL_NEVER;

          for (int side = 0; side < 2; side++) begin
            int key = perfect_key(depth, depth - 1, leaf);
            int half = STEP_SPACING / 2;
            int quarter = STEP_SPACING / 4;
            case (shape)
              0: spaced_remove(side, key, "remove of a leaf", 1);
              1: begin
                spaced_add(side, key - half, "add below a leaf", 0);
                spaced_remove(side, key, "remove of a node with a leaf on the left", 0);
                query(side, 2 * leaf);
              end
              2: begin
                spaced_add(side, key + half, "add below a leaf", 0);
                spaced_remove(side, key, "remove of a node with a leaf on the right", 0);
                query(side, 2 * leaf);
              end
              3: begin
                spaced_add(side, key + half, "add below a leaf", 0);
                spaced_remove(side, key + half, "remove of a new leaf", 1);
                spaced_add(side, key + quarter, "add where a leaf was unlinked", 0);
              end
              default: begin
                bit child_left = shape[0];
                bit grandchild_left = shape[1];
                int child = child_left ? key - half : key + half;
                int grandchild = grandchild_left ? child - quarter : child + quarter;
                spaced_add(side, child, "add below a leaf", 0);
                if (depth == 8) begin
                  full_rule = FULL_ALWAYS;
                  spaced_add(side, grandchild, "add below a level-8 node", 0);
                  full_rule = FULL_NEVER;
                end else begin
                  spaced_add(side, grandchild, $sformatf("add making a chain, child %s, grandchild %s",
                                                         child_left ? string'("left") : string'("right"),
                                                         grandchild_left ? string'("left") : string'("right")),
                             (depth == 7) ? 1 : 0);
                  spaced_add(side, grandchild_left ? child - quarter - 4 : child + quarter + 4,
                             "add below the chain", (depth >= 6) ? 1 : 0);
                end
              end
            endcase
            if (depth >= 3)
              spaced_remove(side, perfect_key(depth, 0, 0), "remove of a root with two children", 0);
          end
          sweep();
          full_rule = FULL_MAYBE;
          check_counters("steps");
        end
    endtask

    // TEST: A FAILING UPDATE OF THE OTHER SIDE AT EVERY GAP AFTER AN UNLINK OR AN ATTACH

    // The failing update's flush cancels and restores what issued after the ask update, in each cycle
    // of its passage through the levels. REBALANCES is only required not to fall.
    static task test_step_flush();
      for (int shape = 0; shape < 5; shape++)
        for (int gap = 0; gap < 24; gap++) begin
          int depth = (shape == 0) ? 1 : 5;
          int key = perfect_key(depth, depth - 1, gap % (1 << (depth - 1)));
          start_core();
          load_perfect(BID, 4, STEP_BASE, STEP_SPACING);
          load_perfect(ASK, depth, STEP_BASE, STEP_SPACING);
          drain(20);
          case (shape)
            0, 1: remove(ASK, key);
            2: begin
              add(ASK, key + 32);
              drain(60);
              remove(ASK, key);
            end
            3: begin
              add(ASK, key - 32);
              drain(60);
              add(ASK, key - 48);
            end
            default: begin
              // A slot freed earlier is ready first, so the unlinked slot waits as the second ready slot.
              remove(ASK, perfect_key(depth, depth - 1, (gap + 8) % (1 << (depth - 1))));
              drain(60);
              remove(ASK, key);
            end
          endcase
          idle(gap);
          remove(BID, tick_of_key(BID, STEP_BASE + 1));
          remove(BID, tick_of_key(BID, STEP_BASE + 3));
          drain(60);
          add(ASK, key + 16);
          add(ASK, key - 40);
          add(ASK, key);
          remove(ASK, key - 32);
          drain(60);
          sweep();
          if (gap == 23)
            check_counters("a failing update after an unlink");
        end
    endtask

    // TEST: AN UNLINK WHERE A LEVEL HAS NO OTHER FREE SLOT

    // A perfect load of depth 8 takes every level-7 slot of the ask side. The unlink of a leaf there
    // releases the level's only free slot, and a failing bid update follows it at every gap. The leaf
    // is then added back, and a leaf elsewhere is removed and added again, which needs that level-7
    // slot. The sweep finds any level that the second add has overwritten.
    static task test_full_level_flush();
      int depth = 8;
      int leaves[2] = '{1, (1 << (depth - 1)) - 1};
      int inner = tick_of_key(ASK, perfect_key(depth, depth - 1, 5));
      foreach (leaves[i])
        for (int gap = 0; gap < 20; gap++) begin
          int leaf = tick_of_key(ASK, perfect_key(depth, depth - 1, leaves[i]));
          section($sformatf("unlink of level-7 leaf %0d of a full ask level, failing bid update at gap %0d",
                            leaves[i], gap + 1));
          start_core();
          load_perfect(ASK, depth, STEP_BASE, STEP_SPACING);
          drain(20);
          remove(ASK, leaf);
          idle(gap);
          remove(BID, 7);
          drain(60);

          full_rule = FULL_NEVER;
          add(ASK, leaf);
          remove(ASK, inner);
          drain(60);
          add(ASK, inner);
          drain(20);
          full_rule = FULL_MAYBE;
          sweep();
        end
      check_counters("unlinks on a full level");
    endtask


    // TEST: FREE MAPS OF A FULL SIDE

    localparam int FULL_BASE = 100;
    localparam int FULL_SPACING = 64;

    static function int full_leaf_key(int leaf);
      return FULL_BASE + (2 * leaf + 1) * FULL_SPACING;
    endfunction

    // Level-8 slots are taken lowest first, so leaf n of a perfect load sits in slot n. Gaps are
    // opened in both halves and quarters of the map, alone and several at once.
    static task test_capacity();
      int gaps[$] = '{255, 128, 127, 64, 191, 1, 0, 170, 85, 254, 63, 192};
      int burst[$] = '{3, 77, 150, 240, 129, 126};

      section("both sides loaded to 511 levels");
      start_core();
      for (int side = 0; side < 2; side++)
        load_perfect(side, 9, FULL_BASE, FULL_SPACING);
      expect_rebalances(0, "perfect load of 511 levels");
      check_counters("capacity");

      section("adds below level-8 nodes");
      full_rule = FULL_ALWAYS;
      for (int side = 0; side < 2; side++) begin
        add(side, tick_of_key(side, full_leaf_key(0) - 16));
        add(side, tick_of_key(side, full_leaf_key(255) + 16));
        add(side, tick_of_key(side, full_leaf_key(100) + 8));
        add(side, tick_of_key(side, FULL_BASE + 1));
      end
      drain();

      section("one gap at a time, then the same tick again");
      full_rule = FULL_NEVER;
      foreach (gaps[i]) begin
        int side = i % 2;
        int key = full_leaf_key(gaps[i]);
        spaced_remove(side, key, $sformatf("remove of level-8 leaf %0d", gaps[i]), 1);
        query(side, (side == ASK) ? gaps[i] * 2 : 510 - gaps[i] * 2);
        spaced_add(side, key, $sformatf("add into the slot of leaf %0d", gaps[i]), 0);
        query(side, (side == ASK) ? gaps[i] * 2 : 510 - gaps[i] * 2);
        full_rule = FULL_ALWAYS;
        add(side, tick_of_key(side, key + 8));
        full_rule = FULL_NEVER;
      end
      drain();

      section("several gaps on both sides, filled back to back");
      foreach (burst[i])
        for (int side = 0; side < 2; side++)
          spaced_remove(side, full_leaf_key(burst[i]), $sformatf("remove of level-8 leaf %0d", burst[i]), 1);
      foreach (burst[i])
        for (int side = 0; side < 2; side++)
          add(side, tick_of_key(side, full_leaf_key(burst[i]) + 8));
      expect_rebalances(0, "adds into the gaps");
      full_rule = FULL_ALWAYS;
      for (int side = 0; side < 2; side++)
        add(side, tick_of_key(side, full_leaf_key(burst[0]) - 8));
      drain();
      full_rule = FULL_MAYBE;
      sweep();
      check_counters("capacity after gaps");
    endtask

    // TEST: CONTINUOUS QUERIES

    static task test_queries();
      int count = 1500;
      longint first_edge;
      int ticks[$];
      tick_series(ticks, 12000, 3, 100);
      load_balanced(ASK, ticks);
      tick_series(ticks, 10703, 3, 100);
      load_balanced(BID, ticks);
      drain();
      query(ASK, 0);
      first_edge = edge_count;
      for (int i = 1; i < count; i++)
        query(i % 2, (i * 7) % 103);
      if (edge_count - first_edge != count - 1)
        fail($sformatf("%0d queries took %0d cycles", count - 1, edge_count - first_edge));
      drain();
      check_counters("queries");

      // The stream outlasts each access, so every cycle that a read can sample has operations in flight.
      section("STATUS read during a stream of queries");
      for (int round = 0; round < 4; round++) begin
        bit streaming = 1;
        fork
          begin
            for (int i = 0; i < 400; i++)
              query(i % 2, (i * 13 + round) % 103);
            streaming = 0;
            op_valid = 0;
          end
          begin
            bit [31:0] value;
            repeat (3 + round) reg_next_drive();
            reg_access(0, REG_STATUS, 0, value);
            if (!streaming)
              fail("the query stream ended before the STATUS read");
            if (value != 32'h0)
              fail($sformatf("STATUS reads %h during a stream of queries, expected 0", value));
          end
        join
        drain();
        expect_reg(REG_STATUS, 32'h3, "STATUS after the stream");
      end
      check_counters("queries after STATUS reads");
    endtask

    // TEST: STATUS AROUND ONE OPERATION

    // A STATUS read is one sample, so it never shows the engine idle with an operation queued. One
    // query, add or change is accepted at each core_clk offset from ten cycles before the request to
    // past the acknowledge. The slow reg_clk of this run moves the sample across the core_clk phase.
    static task test_status_idle();
      int offsets = 60;
      int held = 40100;
      int reads = 0;
      int wrong = 0;
      int values[4] = '{0, 0, 0, 0};
      string first_wrong = "";

      section("STATUS read around one query, add or change, accepted at each offset");
      start_core();
      offer(make_op(OP_ADD, ASK, held, random_quantity(), 0));
      offer(make_op(OP_ADD, BID, held - 200, random_quantity(), 0));
      drain();
      expect_reg(REG_STATUS, 32'h3, "STATUS at rest");

      for (int pass = 0; pass < 3; pass++)
        for (int kind = 0; kind < 3; kind++)
          for (int offset = 0; offset < offsets; offset++) begin
            int side = below(2);
            int tick = (side == ASK) ? held + 1 + offset : held - 201 - offset;
            string name = (kind == 0) ? string'("a query") : (kind == 1) ? string'("an add") : string'("a change");
            bit [63:0] word;
            bit [31:0] value;
            longint request_edge;
            longint ack_edge;
            longint accept_edge;
            longint beat_edge;
            string problem = "";

            case (kind)
              0: word = make_op(OP_QUERY, side, 0, 0, below(2));
              1: word = make_op(OP_ADD, side, tick, random_quantity(), 0);
              default: word = make_op(OP_CHANGE, side, (side == ASK) ? held : held - 200, random_quantity(), 0);
            endcase

            // offsets count core cycles from one reg_clk cycle before the request
            reg_next_drive();
            fork
              begin
                reg_next_drive();
                request_edge = edge_count;
                reg_access(0, REG_STATUS, 0, value);
              end
              begin
                core_align();
                repeat (offset) next_drive();
                offer(word);
                op_valid = 0;
                accept_edge = pending[pending.size() - 1].accept_edge;
              end
              begin
                @(posedge reg_ack);
                ack_edge = edge_count;
              end
            join
            drain(10);
            beat_edge = accept_edge + last_latency;
            if (kind == 1) begin
              offer(make_op(OP_REMOVE, side, tick, 0, 0));
              drain(10);
            end

            // An operation held from before the request to after the acknowledge is seen by the sample.
            reads++;
            if (value > 3 || value == 2)
              problem = "a value that no single cycle gives";
            else if (accept_edge <= request_edge && beat_edge > ack_edge && value != 0)
              problem = "the operation was outstanding for the whole access, so 0 is expected";
            else if (accept_edge > ack_edge && value != 3)
              problem = "the operation came after the acknowledge, so 3 is expected";
            if (value <= 3)
              values[value]++;
            if (problem != "") begin
              string text = $sformatf("STATUS read %h with %s accepted %0d core cycles after the request and %0d before the acknowledge, %s",
                                      value, name, accept_edge - request_edge, ack_edge - accept_edge, problem);
              if (wrong < 5)
                $display("%s", text);
              if (wrong == 0)
                first_wrong = text;
              wrong++;
            end
          end

      $display("STATUS reads around one operation: %0d reads, %0d of 0x0, %0d of 0x1, %0d of 0x2, %0d of 0x3", reads,
               values[0], values[1], values[2], values[3]);
      $display("FIGURE status_reads_wrong %0d", wrong);
      if (wrong != 0)
        fail($sformatf("%0d of %0d STATUS reads wrong, the first: %s", wrong, reads, first_wrong));
      if (values[0] == 0 || values[3] == 0)
        fail("the offsets did not take the operation across the STATUS sample");
      check_counters("after STATUS reads around one operation");
    endtask

    // TEST: REFUSED ADDS AT ONE A CYCLE

    localparam real REFUSED_MOPS = 333.0;  // eleven results a flush of 33 cycles

    static longint refused_first_beat;
    static longint refused_last_beat;
    static int refused_beats;
    static longint refused_gap_edge[2];  // beats that the first and the last gap follow
    static int refused_gap_beat[2];
    static int refused_full;

    static task watch_beats(int count);
      refused_beats = 0;
      refused_full = 0;
      while (refused_beats < count) begin
        @(posedge core_clk);
        #(core_period * 0.5);
        if (res_valid) begin
          if (refused_beats == 0) begin
            refused_first_beat = edge_count;
            refused_gap_beat = '{-1, -1};
          end else if (edge_count > refused_last_beat + 1) begin
            if (refused_gap_beat[0] < 0) begin
              refused_gap_edge[0] = refused_last_beat;
              refused_gap_beat[0] = refused_beats - 1;
            end
            refused_gap_edge[1] = refused_last_beat;
            refused_gap_beat[1] = refused_beats - 1;
          end
          refused_last_beat = edge_count;
          refused_beats++;
          if (res_data[10:8] == ST_FULL)
            refused_full++;
        end
      end
    endtask

    // Adds offered one a cycle from rest, judged by the rate of their beats. Each flush leaves a gap
    // in the beats, so the rate is taken over whole periods, from the beat before the first gap to
    // the beat before the last. Otherwise the last period would be charged its gap without all of
    // its beats.
    static task refused_stream(string name, int side, int ticks[$], int rule);
      real rate;
      longint span;
      longint periods_span;
      int periods_beats;
      drain();
      full_rule = rule;
      fork
        watch_beats(ticks.size());
        begin
          foreach (ticks[i])
            offer(make_op(OP_ADD, side, ticks[i], random_quantity(), 0));
          op_valid = 0;
        end
      join
      full_rule = FULL_MAYBE;
      drain();
      span = refused_last_beat - refused_first_beat + 1;
      periods_span = refused_gap_edge[1] - refused_gap_edge[0];
      periods_beats = refused_gap_beat[1] - refused_gap_beat[0];
      rate = (periods_beats > 0) ? mops(periods_beats, periods_span) : mops(refused_beats, span);
      $display("%s: %0d adds, %0d full, %0d beats in %0d cycles, %0d of them between the first and the last gap in %0d, %0.1f million a second",
               name, ticks.size(), refused_full, refused_beats, span, periods_beats, periods_span, rate);
      $display("FIGURE %s_mops %0.1f", name, rate);
      if (rate < REFUSED_MOPS)
        miss($sformatf("%s: %0.1f million beats a second, below %0.0f", name, rate, REFUSED_MOPS));
    endtask

    static task test_refused_rate();
      int ticks[$];
      int later[$];

      section("600 adds between the levels of a full ask side, one a cycle");
      start_core();
      tick_series(ticks, 10000, 2, SIDE_CAPACITY);
      full_rule = FULL_NEVER;
      load_balanced(ASK, ticks);
      full_rule = FULL_MAYBE;
      drain();
      if (model_levels(ASK) != SIDE_CAPACITY)
        fail($sformatf("a median-first load of %0d ask levels holds %0d", SIDE_CAPACITY, model_levels(ASK)));
      for (int i = 0; i < 600; i++)
        later.push_back(10001 + 2 * below(SIDE_CAPACITY - 1));
      refused_stream("refused_full_side", ASK, later, FULL_ALWAYS);

      // Every add below the lowest ask or above the highest bid goes left at each node.
      for (int side = 0; side < 2; side++) begin
        string name = (side == ASK) ? string'("refused_ask_below") : string'("refused_bid_above");
        int refusals_before;
        section($sformatf("%s ticks toward the edge to the first refusal, then 600 adds beyond it, one a cycle",
                          (side == ASK) ? "ask" : "bid"));
        start_core();
        refusals_before = refusals_in_test;
        for (int i = 0; i <= 256; i++)
          offer(make_op(OP_ADD, side, (side == ASK) ? 10256 - i : 10000 + i, random_quantity(), 0));
        op_valid = 0;
        drain();
        if (refusals_in_test == refusals_before)
          fail($sformatf("%s: no refusal after 257 adds toward the edge", name));
        $display("%s: %0d levels held after 257 adds", name, model_levels(side));
        later.delete();
        for (int i = 0; i < 600; i++)
          later.push_back((side == ASK) ? 9999 - i : 10257 + i);
        refused_stream(name, side, later, FULL_MAYBE);
        sweep();
      end
      check_counters("after refused adds one a cycle");
    endtask

    // TEST: WRITE CUT BY A REG RESET AS THE ENGINE LEAVES RESET

    // A write of CONTROL with enable set waits through a core reset, and edge 0 of a reg reset falls
    // from edge R to edge R + 5, around edge R + 3 where the engine takes a waiting request. The
    // requester is reset with the port, so it moves its fields just after edge 0. The write may take
    // effect with its own fields or not at all, and CONTROL is 1 either way.
    static task test_reg_reset_fields();
      int wrong = 0;
      int cuts = 0;
      int placed[5] = '{0, 0, 0, 0, 0};
      string first_wrong = "";

      section("write of CONTROL waiting through a core reset, cut by a reg reset near edge R + 3");
      drain();
      for (int round = 0; round < 20; round++)
        for (int target = 0; target < 5; target++) begin
          int variant = (round + target) % 4;
          bit [11:0] moved_address = (variant == 2) ? (REG_CONTROL | 12'h2) : (variant == 3) ? 12'h028 : REG_CONTROL;
          bit [31:0] moved_data = (variant == 1) ? 32'h3 : (variant == 2) ? 32'h2 : 32'h0;
          realtime edge_zero;
          realtime release_edge;
          longint rises = reg_ack_rises;
          int position;
          bit [31:0] control;
          bit [31:0] levels;
          string problem = "";
          string what;

          // the write waits from the fifth cycle of a core reset
          core_align();
          op_valid = 0;
          core_rst_n = 0;
          repeat (4) next_drive();
          reg_next_drive();
          reg_addr = REG_CONTROL;
          reg_write = 1;
          reg_wdata = 32'h1;
          reg_req = 1;
          core_align();
          repeat (RESET_CORE_CYCLES) next_drive();

          reg_next_drive();
          reg_rst_n = 0;
          reg_req = 0;
          edge_zero = $realtime + 0.75 * reg_period;
          fork
            begin
              // edge R lies target to target + 1 core cycles before edge 0
              core_align();
              while ($realtime + 1.75 * core_period <= edge_zero - target * core_period)
                next_drive();
              release_edge = $realtime + 0.75 * core_period;
              core_rst_n = 1;
              intent = new;
              offer(make_op(OP_ADD, ASK, 20000 + round, random_quantity(), 0));
              offer(make_op(OP_ADD, ASK, 20100 + target, random_quantity(), 0));
              op_valid = 0;
            end
            begin
              @(posedge reg_clk);
              #(0.02);
              reg_addr = moved_address;
              reg_wdata = moved_data;
              repeat (RESET_REG_CYCLES - 1) reg_next_drive();
              reg_rst_n = 1;
            end
          join
          position = $rtoi((edge_zero - release_edge) / core_period);
          placed[(position > 4) ? 4 : position]++;
          what = $sformatf("write of 1 to CONTROL cut by a reg reset %0.2f core cycles after edge R, moved to %h with %h",
                           (edge_zero - release_edge) / core_period, moved_address, moved_data);

          drain(20);
          repeat (4) reg_next_drive();
          if (reg_ack_rises != rises)
            problem = "reg_ack rose for the cut write";
          reg_read(REG_CONTROL, control);
          reg_read(REG_ASK_LEVELS, levels);
          if (problem == "" && control != 32'h1)
            problem = $sformatf("CONTROL reads %h, expected 1", control);
          if (problem == "" && levels != 2)
            problem = $sformatf("ASK_LEVELS reads %0d after two adds, so the book was cleared", levels);
          if (problem == "")
            expect_ready(1, 20, what);
          cuts++;
          if (problem != "") begin
            if (wrong < 5)
              $display("%s: %s", what, problem);
            if (wrong == 0)
              first_wrong = {what, ": ", problem};
            wrong++;
          end
        end

      $display("writes cut by a reg reset as the engine leaves reset: %0d, with edge 0 after edge R + 0 to 4: %0d %0d %0d %0d %0d",
               cuts, placed[0], placed[1], placed[2], placed[3], placed[4]);
      $display("FIGURE reg_cut_writes_wrong %0d", wrong);
      if (wrong != 0)
        fail($sformatf("%0d of %0d cut writes acted with other fields, the first: %s", wrong, cuts, first_wrong));
      start_core();
      check_counters("after writes cut as the engine leaves reset");
    endtask
  endclass

  // RUN

  initial begin
    core_clk = 0;
    reg_clk = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    op_valid = 0;
    op_data = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    failed = 0;
    junk_when_idle = 0;
    full_rule = FULL_MAYBE;
    edge_count = 0;
    reg_edge_count = 0;
    core_judged = 0;
    core_low_edges = 0;
    core_at_release = 0;
    core_release_edge = -100;
    reg_edges_at_edge_one = 0;
    reg_edges_at_engine_ack = 0;
    updates_before_reset = 0;
    outstanding_before_reset = 0;
    reg_low_edges = 0;
    reg_at_release = 0;
    beats_checked = 0;
    ack_rise_reg_edge = 0;
    reg_judged = 0;
    reg_req_at_edge = 0;
    reg_ack_before = 0;
    reg_ack_rises = 0;
    core_drive_time = -1;
    reg_drive_time = -1;
    accepted_total = 0;
    accepted_at_reg_edge = 0;
    last_beat_edge = 0;
    next_tag = 0;
    last_latency = 0;
    worst_latency = 0;
    refusals_in_test = 0;
    offer_expected = -1;
    offer_ordinal = -1;
    stream_stopped = 0;
    stream_took = 0;
    stream_refusal = -1;
    clear_deadline = 0;
    reset_model();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "operations";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("targets=%s", target_folder))
      target_folder = "tb/targets";
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(rand32());
    reg_period = 10.0;
    reg_phase = 0.5 + 0.001 * below(9000);
    // A slightly long reg_clk makes its phase against core_clk slide through every value.
    if (test_name inside {"resets", "registers", "status_idle", "reg_reset_fields"})
      reg_period = 10.013;

    case (test_name)
      "operations": watchdog_cycles = 20000;
      "attach": watchdog_cycles = 150000;
      "best": watchdog_cycles = 20000;
      "failures": watchdog_cycles = 350000;
      "occupancy": watchdog_cycles = 1500000;
      "ascending": watchdog_cycles = 100000;
      "descending": watchdog_cycles = 100000;
      "fill": watchdog_cycles = 600000;
      "drift": watchdog_cycles = 600000;
      "failing_burst": watchdog_cycles = 100000;
      "shrink": watchdog_cycles = 200000;
      "choice": watchdog_cycles = 100000;
      "refused_latency": watchdog_cycles = 400000;
      "resets": watchdog_cycles = 200000;
      "registers": watchdog_cycles = 450000;
      "status_idle": watchdog_cycles = 150000;
      "reg_reset_fields": watchdog_cycles = 100000;
      "refused_rate": watchdog_cycles = 100000;
      "workload": watchdog_cycles = 250000;
      "latency": watchdog_cycles = 20000;
      "random": watchdog_cycles = 800000;
      "queries": watchdog_cycles = 20000;
      "steps": watchdog_cycles = 200000;
      "step_flush": watchdog_cycles = 300000;
      "capacity": watchdog_cycles = 60000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      Bench::core_monitor();
      Bench::reg_monitor();
    join_none

    // both resets at their minimum length from whatever state the block starts in
    fork
      begin
        repeat (RESET_CORE_CYCLES) Bench::next_drive();
        core_rst_n = 1;
      end
      begin
        repeat (RESET_REG_CYCLES) Bench::reg_next_drive();
        reg_rst_n = 1;
      end
    join
    Bench::idle(2);

    // The bench is held to twelve runs, so the step, step flush, capacity and refused rate tests, the
    // model's streams and the STATUS and cut write tests also run inside the listed runs of the same
    // subject.
    case (test_name)
      "operations": Bench::test_operations();
      "attach": begin
        Bench::test_attach();
        Bench::test_capacity();
        Bench::test_choice();
      end
      "best": Bench::test_best();
      "failures": begin
        Bench::test_failures();
        Bench::test_step_flush();
        Bench::test_full_level_flush();
        Bench::test_failing_burst();
        Bench::test_refused_rate();
      end
      "occupancy": begin
        Bench::test_occupancy_streams();
        Bench::test_shrink();
        Bench::test_edges("ascending");
        Bench::test_edges("descending");
        Bench::test_drift();
        Bench::test_steps();
      end
      "ascending": Bench::test_edges("ascending");
      "descending": Bench::test_edges("descending");
      "fill": Bench::test_fill();
      "drift": Bench::test_drift();
      "failing_burst": Bench::test_failing_burst();
      "shrink": Bench::test_shrink();
      "choice": Bench::test_choice();
      "refused_latency": Bench::test_refused_latency();
      "resets": Bench::test_resets();
      "registers": begin
        Bench::test_registers();
        Bench::test_status_idle();
        Bench::test_reg_reset_fields();
      end
      "status_idle": Bench::test_status_idle();
      "reg_reset_fields": Bench::test_reg_reset_fields();
      "refused_rate": Bench::test_refused_rate();
      "workload": Bench::test_workload();
      "latency": Bench::test_latency();
      "random": begin
        Bench::test_random();
        Bench::test_fill();
      end
      "queries": Bench::test_queries();
      "steps": Bench::test_steps();
      "step_flush": begin
        Bench::test_step_flush();
        Bench::test_full_level_flush();
      end
      "capacity": Bench::test_capacity();
      default: ;
    endcase

    Bench::drain();
    if (target_misses.size() != 0)
      Bench::fail_misses();
    if (!failed) begin
      $display("test %s: %0d operations, %0d core cycles, %0d refusals", test_name, accepted_total, edge_count,
               refusals_in_test);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
