// Partial rebuild engine: path record, choice of subtree, census and rank traversal.
module obe_rebuild
  import obe_pkg::*;
  import obe_tree_pkg::*;
  import obe_order_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // TRIGGER
  input  logic                                  start,          // with the cancel or flush at resolve
  input  logic [1:0]                            cause,
  input  logic                                  start_side,
  input  logic [15:0]                           start_tick,
  input  logic                                  tree_empty,     // no micro-operation in the levels or at resolve
  input  logic [1:0]                            give_up_clear,  // an add or remove of that side ended done
  output logic                                  busy,

  // MICRO-OPERATIONS
  output token_t                                token,

  // TREE TAPS
  input  logic [LEVELS-2:0]                     path_valid,
  input  logic [LEVELS-2:0]                     path_left,
  input  logic [LEVELS-2:0][SLOT_BITS-1:0]      path_slot,
  input  logic [LEVELS-2:0][8:0]                path_size,
  input  logic [LEVELS-2:0][8:0]                path_count,
  input  logic [LEVELS-1:0]                     visit_first,
  input  logic                                  key_valid,
  input  logic [15:0]                           key_tick,
  input  logic [23:0]                           key_qty,

  // FREE MAPS
  input  logic [LEVELS-1:1][1:0][8:0]           free_count,
  input  logic [LEVELS-1:1][1:0]                ready_valid,
  input  logic [LEVELS-1:1][1:0][SLOT_BITS-1:0] ready_slot,
  output logic                                  side,
  output logic [LEVELS-1:0]                     level_side,     // copies of side, one a level
  output logic [LEVELS-1:1]                     take,

  // WRITES
  output logic                                  entry_clear,
  output logic [LEVELS-1:0]                     write_en,
  output logic [LEVELS-1:0][SLOT_BITS-1:0]      write_slot,
  output node_t [LEVELS-1:0]                    write_node,

  // OUTCOME
  output logic                                  rebuilt,        // a rebuild wrote its subtree
  output logic                                  decided,        // refused add: the check from the free counts is known
  output logic                                  passed          // and a subtree passed it
);

  localparam logic [1:0] PACK_NONE = 2'd0;
  localparam logic [1:0] PACK_LEFT = 2'd1;
  localparam logic [1:0] PACK_RIGHT = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    RESTORE,
    PATH_ISSUE,
    PATH_WAIT,
    LAST_CHECK,
    DEMAND,
    SETTLE,
    DECIDE,
    PICK,
    CENSUS,
    TRAVERSE,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] cause_q;
  logic [15:0] tick_q;

  // PATH RECORD
  // A read-only search for the trigger's tick after the restore records the path: slot, turn,
  // live levels below and left count of every node from the root to level 7.
  logic [LEVELS-2:0]                  turn;
  logic [LEVELS-2:0][SLOT_BITS-1:0]   record_slot;
  logic [LEVELS-2:0][8:0]             record_size;
  logic [LEVELS-2:0][8:0]             record_count;

  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_record
    always_ff @(posedge clk) begin
      if (path_valid[level]) begin
        turn[level] <= path_left[level];
        record_slot[level] <= path_slot[level];
        record_size[level] <= path_size[level];
        record_count[level] <= path_count[level];
      end
    end
  end

  // CANDIDATES
  // A subtree of the path fits when its balanced layout ends at level 7 or above. Its layout is
  // packed away from the way that the path turns below its top when it turns one way only.
  logic [LEVELS-2:0]       fits;
  logic [LEVELS-2:0][1:0]  packing;
  logic [LEVELS-2:0]       short_end;
  logic [LEVELS-2:0][14:0] fill;
  logic [LEVELS-2:0][3:0]  spare;
  logic [LEVELS-2:0]       all_right;
  logic [LEVELS-2:0]       all_left;
  logic [LEVELS-2:0]       upper_right;      // the same down to level 6
  logic [LEVELS-2:0]       upper_left;
  logic                    edge_path;

  function automatic logic [3:0] bit_length(logic [8:0] value);
    bit_length = 4'd0;
    for (int index = 0; index < 9; index++) begin
      if (value[index]) begin
        bit_length = 4'(index + 1);
      end
    end
  endfunction

  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_candidate
    localparam logic [8:0] LIMIT = 9'((1 << (LEVELS - 1 - level)) - 1);

    if (level == LEVELS - 2) begin : g_last
      assign upper_right[level] = 1'b1;
      assign upper_left[level] = 1'b1;
    end else begin : g_inner
      assign upper_right[level] = !turn[level] && upper_right[level + 1];
      assign upper_left[level] = turn[level] && upper_left[level + 1];
    end
    assign all_right[level] = upper_right[level] && !turn[LEVELS - 2];
    assign all_left[level] = upper_left[level] && turn[LEVELS - 2];

    assign fits[level] = (cause_q == CAUSE_SHRINK) ? (level == 0) : (record_size[level] <= LIMIT);
    assign packing[level] = (cause_q == CAUSE_SHRINK) ? PACK_NONE
                         : (all_right[level] ? PACK_LEFT : (all_left[level] ? PACK_RIGHT : PACK_NONE));
    assign short_end[level] = (packing[level] != PACK_NONE) && ({1'b0, record_size[level]} + 10'd3 > {1'b0, LIMIT});
    assign fill[level] = 15'(record_size[level]) << level;
    assign spare[level] = 4'(LEVELS - level) - bit_length(record_size[level]);
  end

  assign edge_path = all_right[0] || all_left[0];

  // The compare and the traversal read these from registers, loaded every cycle from the path
  // record.
  logic [LEVELS-2:0][1:0]  packing_q;
  logic [LEVELS-2:0]       short_end_q;
  logic [LEVELS-2:0][14:0] fill_q;
  logic [LEVELS-2:0][3:0]  spare_q;
  logic                    edge_path_q;

  always_ff @(posedge clk) begin
    packing_q <= packing;
    short_end_q <= short_end;
    fill_q <= fill;
    spare_q <= spare;
    edge_path_q <= edge_path;
  end

  // SELECTED CANDIDATE
  logic [2:0]           current;         // candidate under demand count or chosen
  logic [3:0]           top;
  logic [8:0]           size;
  logic [1:0]           pack;
  logic [SLOT_BITS-1:0] top_slot;

  assign top = {1'b0, current};
  assign size = record_size[current];
  assign pack = packing_q[current];
  assign top_slot = record_slot[current];

  function automatic logic rule_of(logic [2:0] candidate);
    if (packing_q[candidate] != PACK_NONE) begin
      rule_of = packing_q[candidate] == PACK_LEFT;
    end else begin
      rule_of = {record_count[candidate], 1'b0} > {1'b0, record_size[candidate]};
    end
  endfunction

  // DEMAND
  // New slots that the layout takes at each level below its top, counted along the packed end
  // one level a cycle. A part that the end gives away is balanced, and a balanced part of n keys
  // holds min(max(n - 2**j + 1, 0), 2**j) nodes j levels below its own top. Each count is
  // registered, and the check from the free counts with the compare follows in the next cycle,
  // while the next candidate is counted.
  logic [2:0]              chain_candidate;
  logic [3:0]              chain_level;
  logic [8:0]              chain_keys;
  logic [1:0]              chain_pack;
  logic                    chain_partial;    // the packing waits for the turn of level 7
  logic                    chain_first;
  logic                    start_right;
  logic                    start_left;
  logic [LEVELS-2:0]       register_pass;
  logic [LEVELS-2:0]       tried;
  logic [8:0]              chain_packed_part;  // the part if the end is packed, found a cycle ahead
  logic [1:0]              pack_now;
  logic                    chain_none;
  logic [8:0]              chain_room;
  logic [8:0]              part;
  logic [3:0]              part_top;
  logic                    chain_last;
  logic [8:0]              chain_next;
  logic [8:0]              next_room;
  logic [8:0]              next_packed_part;

  // The first candidate is taken in the cycle that the level-7 record is loaded, so its packing
  // is completed from that record's turn one cycle later.
  always_comb begin
    pack_now = chain_pack;
    if (chain_partial) begin
      if (cause_q == CAUSE_SHRINK) begin
        pack_now = PACK_NONE;
      end else if (start_right && !turn[LEVELS - 2]) begin
        pack_now = PACK_LEFT;
      end else if (start_left && turn[LEVELS - 2]) begin
        pack_now = PACK_RIGHT;
      end else begin
        pack_now = PACK_NONE;
      end
    end
  end

  // A packed end at level l gives away min(n - 1, 2**(7 - l) - 1) of its n keys.
  function automatic logic [8:0] room_at(logic [3:0] level);
    room_at = 9'((9'd1 << (4'd7 - level)) - 9'd1);
  endfunction

  function automatic logic [8:0] packed_part(logic [8:0] keys, logic [3:0] level);
    packed_part = ((keys - 9'd1) < room_at(level)) ? keys - 9'd1 : room_at(level);
  endfunction

  assign chain_none = pack_now == PACK_NONE;
  assign chain_room = room_at(chain_level);
  assign part = chain_none ? chain_keys : chain_packed_part;
  assign part_top = chain_none ? chain_level : chain_level + 4'd1;
  assign chain_last = chain_none || (chain_keys <= chain_room + 9'd1);
  assign chain_next = chain_keys - 9'd1 - chain_room;
  assign next_room = room_at(chain_level + 4'd1);
  assign next_packed_part = ((chain_next - 9'd1) < next_room) ? chain_next - 9'd1 : next_room;

  logic [LEVELS-1:0][8:0]  balanced;
  logic [LEVELS-1:1][8:0]  demand;
  logic [LEVELS-1:1][8:0]  demand_next;

  for (genvar depth = 0; depth < LEVELS; depth++) begin : g_balanced
    localparam logic [8:0] ABOVE = 9'((1 << depth) - 1);
    localparam logic [8:0] WIDTH = 9'(1 << depth);

    always_comb begin
      if (part <= ABOVE) begin
        balanced[depth] = '0;
      end else if (part - ABOVE > WIDTH) begin
        balanced[depth] = WIDTH;
      end else begin
        balanced[depth] = part - ABOVE;
      end
    end
  end

  always_comb begin
    for (int depth = 1; depth < LEVELS; depth++) begin
      demand_next[depth] = chain_first ? 9'd0 : demand[depth];
      if ((4'(depth) >= part_top) && (4'(depth) > {1'b0, chain_candidate})) begin
        demand_next[depth] = demand_next[depth] + balanced[4'(depth) - part_top];
      end
      if (!chain_none && (4'(depth) == chain_level) && (chain_level > {1'b0, chain_candidate})) begin
        demand_next[depth] = demand_next[depth] + 9'd1;
      end
    end
  end

  // CHECK
  // The first micro-operation of a packed layout releases one old node at each level below the
  // top before the first take there, so the check counts one slot more.
  logic       count_valid;
  logic       count_final;
  logic [2:0] count_candidate;
  logic       count_packed;
  logic       fit_pass;

  always_comb begin
    fit_pass = 1'b1;
    for (int depth = 1; depth < LEVELS; depth++) begin
      if ((4'(depth) > {1'b0, count_candidate})
          && ({1'b0, demand[depth]} > {1'b0, free_count[depth][side]} + 10'(count_packed))) begin
        fit_pass = 1'b0;
      end
    end
  end

  // CHOICE
  // Among the untried candidates, those that pass from the free counts come first, a packed
  // layout near its end's capacity goes last, then on the side's edge path the least fill
  // (live levels scaled by the top's level) and elsewhere the most levels left free, and the
  // lower top among equals.
  logic [2:0] scan;
  logic       best_valid;
  logic [2:0] best;

  function automatic logic ahead_of(logic [2:0] first, logic first_census, logic [2:0] second,
                                    logic second_census);
    if (first_census != second_census) begin
      ahead_of = !first_census;
    end else if (short_end_q[first] != short_end_q[second]) begin
      ahead_of = !short_end_q[first];
    end else if (edge_path_q && fill_q[first] != fill_q[second]) begin
      ahead_of = fill_q[first] < fill_q[second];
    end else if (!edge_path_q && spare_q[first] != spare_q[second]) begin
      ahead_of = spare_q[first] > spare_q[second];
    end else begin
      ahead_of = first > second;
    end
  endfunction

  // Candidates are counted from the root down, and each one is compared with the best so far
  // as its check from the free counts ends.
  logic       next_found;
  logic [2:0] next_candidate;
  logic       start_found;         // above level 7, whose record is not loaded yet
  logic [2:0] start_candidate;

  always_comb begin
    next_found = 1'b0;
    next_candidate = '0;
    for (int level = LEVELS - 2; level >= 0; level--) begin
      if (fits[level] && (3'(level) > chain_candidate)) begin
        next_found = 1'b1;
        next_candidate = 3'(level);
      end
    end
  end

  always_comb begin
    start_found = 1'b0;
    start_candidate = '0;
    for (int level = LEVELS - 3; level >= 0; level--) begin
      if (fits[level]) begin
        start_found = 1'b1;
        start_candidate = 3'(level);
      end
    end
  end

  // STEPS OF THE CHOICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= (state == DEMAND) && chain_last;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DEMAND) begin
      demand <= demand_next;
    end
    count_final <= chain_last && !next_found;
    count_candidate <= chain_candidate;
    count_packed <= !chain_none;
  end

  // ISSUE
  logic [8:0] issued;
  logic [8:0] taken;
  logic       descending;
  logic       census;
  logic       second_try;          // the census runs in the other direction
  logic       census_failed;
  logic       issuing;
  logic       refusal_open;        // a refused add waits for its check
  logic [1:0] gave_up;
  logic [3:0] wait_count;
  logic       phase_start;

  assign issuing = (state == CENSUS || state == TRAVERSE) && (issued != size);

  always_comb begin
    token = '0;
    token.valid = (state == PATH_ISSUE) || issuing;
    token.mode = MODE_SEARCH;
    token.uop.valid = token.valid;
    token.uop.kind = (state == PATH_ISSUE) ? UOP_PATH : UOP_TRAVERSE;
    token.uop.side = side;
    token.uop.tick = tick_q;
    token.uop.rank = descending ? size - 9'd1 - issued : issued;
    token.uop.census = census;
    token.rank = token.uop.rank;
    token.top = top;
  end

  // LAYOUT
  // A key's layout place is looked up as its micro-operation issues and delayed to its take,
  // which comes two cycles after the micro-operation's resolve.
  logic       place_valid;
  logic [3:0] place_level;
  logic [8:0] place_count;
  logic       place_left;
  logic       place_right;

  obe_rebuild_layout u_layout (
    .clk       (clk),
    .rst_n     (rst_n),
    .top       (top),
    .size      (size),
    .packing   (pack),
    .in_valid  (issuing),
    .in_index  (token.uop.rank),
    .out_valid (place_valid),
    .out_level (place_level),
    .out_count (place_count),
    .out_left  (place_left),
    .out_right (place_right)
  );

  localparam int PLACE_DELAY = 2;
  localparam int KEY_DELAY = 2;

  typedef struct packed {
    logic       valid;
    logic [3:0] level;
    logic [8:0] count;
    logic       left;
    logic       right;
  } place_t;

  place_t [PLACE_DELAY:0] place_line;
  logic [KEY_DELAY:0]                 key_line_valid;
  logic [KEY_DELAY:0][39:0]           key_line;

  assign place_line[0] = {place_valid, place_level, place_count, place_left, place_right};
  assign key_line_valid[0] = key_valid;
  assign key_line[0] = {key_tick, key_qty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= PLACE_DELAY; stage++) begin
        place_line[stage] <= '0;
      end
      for (int stage = 1; stage <= KEY_DELAY; stage++) begin
        key_line_valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage <= PLACE_DELAY; stage++) begin
        place_line[stage] <= place_line[stage - 1];
      end
      for (int stage = 1; stage <= KEY_DELAY; stage++) begin
        key_line_valid[stage] <= key_line_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= KEY_DELAY; stage++) begin
      key_line[stage] <= key_line[stage - 1];
    end
  end

  place_t take_place;
  logic   take_event;

  assign take_place = place_line[PLACE_DELAY];
  assign take_event = take_place.valid;

  // CENSUS COUNT
  // The census counts each level's free slots at every take as the traversal would meet them: a
  // slot released by a first read is free for a take three cycles later, and a take finds the
  // free slots of the cycle before.
  logic [LEVELS-1:1][8:0] available;
  logic [LEVELS-1:0]      release_line [2];
  logic                   census_wait;

  assign census_wait = take_event && census && (take_place.level != top) && (available[take_place.level] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_line[0] <= '0;
      release_line[1] <= '0;
    end else begin
      release_line[0] <= visit_first;
      release_line[1] <= release_line[0];
    end
  end

  // WRITER
  logic       writer_clear;
  logic       take_missed;
  logic       held_any;
  logic [LEVELS-1:1]                  side_ready_valid;
  logic [LEVELS-1:1][SLOT_BITS-1:0]   side_ready_slot;

  // SIDE COPIES
  // The side selects every level's ready slot and steers every level's writes and takes, across
  // the whole tree. One register would drive all of them through a long buffer tree into the
  // clock-gate enables of the new nodes, so each level has its own copy, loaded with side. The
  // keep attribute stops synthesis from merging the copies back into one register.
  for (genvar level = 0; level < LEVELS; level++) begin : g_side_copy
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else if ((state == IDLE) && start) begin
        copy <= start_side;
      end
    end

    assign level_side[level] = copy;
  end

  for (genvar level = 1; level < LEVELS; level++) begin : g_ready
    assign side_ready_valid[level] = ready_valid[level][level_side[level]];
    assign side_ready_slot[level] = ready_slot[level][level_side[level]];
  end

  obe_rebuild_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (writer_clear),
    .descending  (descending),
    .top         (top),
    .top_slot    (top_slot),
    .key_valid   (take_event && !census),
    .key_level   (take_place.level),
    .key_count   (take_place.count),
    .key_left    (take_place.left),
    .key_right   (take_place.right),
    .key_tick    (key_line[KEY_DELAY][39:24]),
    .key_qty     (key_line[KEY_DELAY][23:0]),
    .ready_valid (side_ready_valid),
    .ready_slot  (side_ready_slot),
    .take        (take),
    .take_missed (take_missed),
    .write_en    (write_en),
    .write_slot  (write_slot),
    .write_node  (write_node),
    .held_any    (held_any)
  );

  // CONTROL

  assign busy = state != IDLE;
  assign writer_clear = phase_start && !census;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cause_q <= CAUSE_ATTACH;
      side <= 1'b0;
      tick_q <= '0;
      current <= '0;
      chain_candidate <= '0;
      chain_level <= '0;
      chain_keys <= '0;
      chain_packed_part <= '0;
      chain_pack <= PACK_NONE;
      chain_partial <= 1'b0;
      chain_first <= 1'b0;
      start_right <= 1'b0;
      start_left <= 1'b0;
      register_pass <= '0;
      tried <= '0;
      scan <= '0;
      best_valid <= 1'b0;
      best <= '0;
      issued <= '0;
      taken <= '0;
      descending <= 1'b0;
      census <= 1'b0;
      second_try <= 1'b0;
      census_failed <= 1'b0;
      available <= '0;
      phase_start <= 1'b0;
      entry_clear <= 1'b0;
      rebuilt <= 1'b0;
      decided <= 1'b0;
      passed <= 1'b0;
      refusal_open <= 1'b0;
      gave_up <= '0;
      wait_count <= '0;
    end else begin
      phase_start <= 1'b0;
      entry_clear <= 1'b0;
      rebuilt <= 1'b0;
      decided <= 1'b0;
      passed <= 1'b0;
      for (int side_index = 0; side_index < 2; side_index++) begin
        if (give_up_clear[side_index]) begin
          gave_up[side_index] <= 1'b0;
        end
      end

      if (count_valid) begin
        register_pass[count_candidate] <= fit_pass;
        if (!best_valid || ahead_of(count_candidate, !fit_pass, best, !register_pass[best])) begin
          best_valid <= 1'b1;
          best <= count_candidate;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= RESTORE;
            cause_q <= cause;
            side <= start_side;
            tick_q <= start_tick;
            refusal_open <= cause == CAUSE_REFUSAL;
            wait_count <= '0;
          end
        end

        // The path search reads each level after its last restore write. A flush restores one
        // entry more than a cancel, the update's own.
        RESTORE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ((cause_q == CAUSE_REFUSAL) ? 4'd7 : 4'd6)) begin
            state <= PATH_ISSUE;
          end
        end

        PATH_ISSUE: begin
          state <= PATH_WAIT;
          wait_count <= '0;
        end

        // The record of level 7 is taken eight cycles after the issue, in the cycle that the
        // first candidate above it is taken. Only when none fits is level 7 waited for.
        PATH_WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd7) begin
            state <= start_found ? DEMAND : LAST_CHECK;
            chain_candidate <= start_candidate;
            chain_level <= {1'b0, start_candidate};
            chain_keys <= record_size[start_candidate];
            chain_packed_part <= packed_part(record_size[start_candidate], {1'b0, start_candidate});
            chain_partial <= 1'b1;
            chain_first <= 1'b1;
            start_right <= upper_right[start_candidate];
            start_left <= upper_left[start_candidate];
            register_pass <= '0;
            tried <= '0;
            best_valid <= 1'b0;
          end
        end

        LAST_CHECK: begin
          state <= fits[LEVELS - 2] ? DEMAND : FINISH;
          chain_candidate <= 3'(LEVELS - 2);
          chain_level <= 4'(LEVELS - 2);
          chain_keys <= record_size[LEVELS - 2];
          chain_packed_part <= packed_part(record_size[LEVELS - 2], 4'(LEVELS - 2));
          chain_pack <= packing[LEVELS - 2];
          chain_partial <= 1'b0;
        end

        // One cycle a level of the packed end, candidates back to back.
        DEMAND: begin
          chain_level <= chain_level + 4'd1;
          chain_keys <= chain_next;
          chain_packed_part <= next_packed_part;
          chain_pack <= pack_now;
          chain_partial <= 1'b0;
          chain_first <= 1'b0;
          if (chain_last) begin
            if (next_found) begin
              chain_candidate <= next_candidate;
              chain_level <= {1'b0, next_candidate};
              chain_keys <= record_size[next_candidate];
              chain_packed_part <= packed_part(record_size[next_candidate], {1'b0, next_candidate});
              chain_pack <= packing[next_candidate];
              chain_first <= 1'b1;
            end else begin
              state <= SETTLE;
            end
          end
        end

        // The last candidate passes the check and the compare.
        SETTLE: begin
          if (count_valid && count_final) begin
            state <= DECIDE;
          end
        end

        // Among the candidates not yet tried.
        PICK: begin
          if (fits[scan] && !tried[scan]
              && (!best_valid || ahead_of(scan, !register_pass[scan], best, !register_pass[best]))) begin
            best_valid <= 1'b1;
            best <= scan;
          end
          scan <= scan + 3'd1;
          if (scan == 3'(LEVELS - 2)) begin
            state <= DECIDE;
          end
        end

        // A refused add learns its status from the first choice. A refused path whose every
        // subtree failed sets the give-up flag, and while it is set a refused add runs no census.
        DECIDE: begin
          current <= best;
          if (refusal_open) begin
            refusal_open <= 1'b0;
            decided <= 1'b1;
            passed <= best_valid && register_pass[best];
          end
          if (!best_valid) begin
            state <= FINISH;
            if (cause_q == CAUSE_REFUSAL) begin
              gave_up[side] <= 1'b1;
            end
          end else if (refusal_open && !register_pass[best] && gave_up[side]) begin
            state <= FINISH;
          end else begin
            state <= register_pass[best] ? TRAVERSE : CENSUS;
            census <= !register_pass[best];
            rebuilt <= register_pass[best];
            descending <= rule_of(best);
            for (int depth = 1; depth < LEVELS; depth++) begin
              available[depth] <= free_count[depth][side];
            end
            second_try <= 1'b0;
            phase_start <= 1'b1;
            entry_clear <= 1'b1;
            issued <= '0;
            taken <= '0;
            census_failed <= 1'b0;
          end
        end

        CENSUS, TRAVERSE: begin
          if (issuing) begin
            issued <= issued + 9'd1;
          end
          if (census) begin
            for (int depth = 1; depth < LEVELS; depth++) begin
              available[depth] <= available[depth] + 9'(release_line[1][depth])
                                  - 9'(take_event && (take_place.level == 4'(depth)) && (take_place.level != top)
                                       && (available[depth] != '0));
            end
            if (census_wait) begin
              census_failed <= 1'b1;
            end
          end
          if (take_event) begin
            taken <= taken + 9'd1;
            if (taken == size - 9'd1) begin
              state <= DRAIN;
            end
          end
        end

        // The last take's writes landed at its edge, and the first operation after the resume
        // reads level 0 two cycles after the entries are emptied.
        DRAIN: begin
          if (census && !census_failed) begin
            state <= TRAVERSE;
            census <= 1'b0;
            rebuilt <= 1'b1;
            phase_start <= 1'b1;
            entry_clear <= 1'b1;
            issued <= '0;
            taken <= '0;
          end else if (census && !second_try) begin
            state <= CENSUS;
            second_try <= 1'b1;
            descending <= !descending;
            for (int depth = 1; depth < LEVELS; depth++) begin
              available[depth] <= free_count[depth][side];
            end
            phase_start <= 1'b1;
            entry_clear <= 1'b1;
            issued <= '0;
            taken <= '0;
            census_failed <= 1'b0;
          end else if (census) begin
            state <= PICK;
            tried[current] <= 1'b1;
            scan <= '0;
            best_valid <= 1'b0;
          end else if (tree_empty) begin
            state <= IDLE;
            entry_clear <= 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CHECKS
  side_copies: assert property (@(posedge clk) disable iff (!rst_n) level_side == {LEVELS{side}});
  no_missed_take: assert property (@(posedge clk) disable iff (!rst_n) !take_missed);
  key_with_place: assert property (@(posedge clk) disable iff (!rst_n)
    !(take_event && !census) || key_line_valid[KEY_DELAY]);
  no_word_left: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == DRAIN && !census) || !held_any);

endmodule
