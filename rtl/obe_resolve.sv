// Resolve stage: status, flush decision, best bid and ask, live levels and counter events.
module obe_resolve
  import obe_pkg::*;
  import obe_order_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // TREE
  input  uop_t                        resolve_uop,
  input  outcome_t                    resolve_outcome,
  input  logic                        book_clear,
  output logic                        flush,
  output logic                        flush_cancel,    // the flush restores only younger writes
  output logic                        rebuild_start,   // with flush: the rebuild engine takes the update's path
  output logic [1:0]                  rebuild_cause,
  output logic                        rebuild_side,
  output logic [15:0]                 rebuild_tick,
  output logic [1:0]                  give_up_clear,
  input  logic                        rebuild_decided, // refused add: the engine's check is known
  input  logic                        rebuild_passed,
  output logic                        refusal_rewind,  // replay from the refused add itself
  output logic [QUEUE_INDEX_BITS-1:0] refusal_index,

  // ISSUE AND QUEUE
  input  logic                        squash,          // waiting for replay, nothing at resolve is live
  input  logic                        rank0_follows,   // flag of the queue entry at resolve_uop.queue_index
  output logic [QUEUE_INDEX_BITS-1:0] flush_index,
  output logic                        flush_self,      // replay from flush_index itself
  output logic                        mark_set,        // failure mark of that entry
  output logic                        mark_clear,
  output logic                        pass_resolved,
  output logic                        pass_side,
  output logic                        pass_empty,
  output logic [15:0]                 pass_tick,
  output logic                        beat_held,

  // BEST AND LEVELS
  output level_t                      best_bid,
  output level_t                      best_ask,
  output logic [1:0]                  level_added,     // registered: a live level was added on side [i]
  output logic [1:0]                  level_removed,   // registered: a live level was removed on side [i]
  output logic                        levels_cleared,  // registered: both counts went to zero

  // EVENTS
  output logic                        update_done,
  output logic                        count_update,
  output logic                        count_query,
  output logic                        count_refusal,
  output logic                        count_error,
  output logic                        count_rebalance,

  // RECORD FOR THE RESULT
  output logic                        record_valid,
  output record_t                     record
);

  logic flush_q;
  logic unused_fields;

  // The outcome's path fields belong to other units, and a probe uses only the lowest bit of
  // the rank.
  assign unused_fields = ^{resolve_outcome, resolve_uop.rank[8:1], resolve_uop.census};

  // CLASSIFY
  // A probe is a change of quantity zero, which is otherwise bad at issue. Its rank bit 0
  // tells a probe of an add from a probe of a remove.
  logic live;
  logic beat_op;
  logic probe_kind;
  logic is_add;
  logic is_change;
  logic is_remove;
  logic is_query;
  logic is_pass;
  logic is_probe;
  logic probe_of_add;
  logic found_live;
  logic ends_full;

  assign live = resolve_uop.valid && !flush_q && !squash;
  assign beat_op = live && resolve_uop.has_result;
  assign probe_kind = resolve_uop.kind == UOP_CHANGE && resolve_uop.qty == '0;
  assign is_add = beat_op && !resolve_uop.bad && resolve_uop.kind == UOP_ADD;
  assign is_change = beat_op && !resolve_uop.bad && resolve_uop.kind == UOP_CHANGE && !probe_kind;
  assign is_remove = beat_op && !resolve_uop.bad && resolve_uop.kind == UOP_REMOVE;
  assign is_query = beat_op && !resolve_uop.bad && resolve_uop.kind == UOP_QUERY;
  assign is_pass = live && resolve_uop.kind == UOP_RANK0;
  assign is_probe = beat_op && !resolve_uop.bad && probe_kind;
  assign probe_of_add = resolve_uop.rank[0];
  assign found_live = resolve_outcome.found && resolve_outcome.found_live;
  assign ends_full = !resolve_outcome.found && resolve_outcome.level == 4'(LEVELS - 1) && resolve_outcome.node.qty != '0;

  // STATUS
  logic [2:0] status;

  always_comb begin
    status = ST_DONE;
    if (resolve_uop.bad) begin
      status = ST_BAD;
    end else if (probe_kind) begin
      if (!probe_of_add) begin
        status = ST_MISSING;
      end else if (found_live) begin
        status = ST_DUPLICATE;
      end else begin
        status = ST_FULL;
      end
    end else begin
      case (resolve_uop.kind)
        UOP_ADD: begin
          if (found_live) begin
            status = ST_DUPLICATE;
          end else if (resolve_outcome.full) begin
            status = ST_FULL;
          end
        end
        UOP_CHANGE, UOP_REMOVE: begin
          if (!found_live) begin
            status = ST_MISSING;
          end
        end
        UOP_QUERY: begin
          status = resolve_outcome.level_hit ? ST_LEVEL : ST_EMPTY;
        end
        default: begin
          status = ST_DONE;
        end
      endcase
    end
  end

  // OUTCOME
  // A change that ends missing has changed no count, so only adds and removes flush. A
  // probe whose search shows that its update would not fail gives no beat and flushes
  // too, and is replayed as that update.
  logic   done;
  logic   failed;
  logic   probe_wrong;
  logic   hold_beat;
  level_t found_level;

  logic   attach_trigger;
  logic   refusal_check;
  logic   shrink;
  logic   shrink_now;
  logic   shrink_wait_q;
  logic   shrink_after_pass;
  logic   cancel;
  logic   engine_start;
  logic [1:0] engine_cause;

  assign done = status == ST_DONE;
  assign failed = (is_add || is_remove) && !done;

  // An add that attaches at level 8 with a subtree of its path that fits is a rebuild trigger.
  // It keeps its result and its writes, and the younger micro-operations are cancelled and
  // replayed as after a flush.
  assign attach_trigger = is_add && done && resolve_outcome.allocated
                          && (resolve_outcome.level == 4'(LEVELS - 1)) && resolve_outcome.fit_added;
  // An add refused at a live level-8 node with a subtree of its path that fits waits for the
  // engine's check from the free counts. It gives no beat here, and the engine's decision either
  // replays it from its own entry or gives its full beat.
  assign refusal_check = is_add && resolve_outcome.full && resolve_outcome.fit_found;

  // A remove that leaves its side below half its peak, once the peak is 256 or more, rebuilds the
  // whole side. The cancel waits for the remove's rank-0 pass when it has one, because the
  // remove's beat takes its best from the pass and a replay would not issue the pass again.
  assign shrink_now = shrink && !rank0_follows;
  assign shrink_after_pass = shrink_wait_q && is_pass;
  assign cancel = attach_trigger || shrink_now || shrink_after_pass;
  assign engine_start = cancel || refusal_check;
  assign engine_cause = attach_trigger ? CAUSE_ATTACH : (refusal_check ? CAUSE_REFUSAL : CAUSE_SHRINK);

  assign probe_wrong = is_probe && (probe_of_add ? !(found_live || (ends_full && !resolve_outcome.fit_found))
                                                 : found_live);
  assign update_done = (is_add || is_change || is_remove) && done;
  assign hold_beat = is_remove && done && rank0_follows;

  always_comb begin
    found_level = NO_LEVEL;
    if (resolve_outcome.level_hit) begin
      found_level.empty = 1'b0;
      found_level.tick = resolve_outcome.node.tick;
      found_level.qty = resolve_outcome.node.qty;
    end
  end

  assign pass_resolved = is_pass;
  assign pass_side = resolve_uop.side;
  assign pass_empty = found_level.empty;
  assign pass_tick = found_level.tick;

  // FLUSH
  logic [QUEUE_INDEX_BITS-1:0] flush_index_q;
  logic                        flush_self_q;
  logic                        flush_cancel_q;
  logic                        rebuild_start_q;
  logic [1:0]                  rebuild_cause_q;
  logic                        rebuild_side_q;
  logic [15:0]                 rebuild_tick_q;

  // The fields of a flush are read only in the cycle of the flush, so they are loaded in every
  // cycle and the decision to flush stays off their enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      flush_self_q <= 1'b0;
      flush_cancel_q <= 1'b0;
      flush_index_q <= '0;
      rebuild_start_q <= 1'b0;
      rebuild_cause_q <= CAUSE_ATTACH;
      rebuild_side_q <= 1'b0;
      rebuild_tick_q <= '0;
    end else begin
      flush_q <= failed || probe_wrong || cancel;
      flush_self_q <= probe_wrong;
      flush_cancel_q <= cancel;
      flush_index_q <= resolve_uop.queue_index;
      rebuild_start_q <= engine_start;
      rebuild_cause_q <= engine_cause;
      rebuild_side_q <= resolve_uop.side;
      rebuild_tick_q <= resolve_uop.tick;
    end
  end

  assign rebuild_start = rebuild_start_q;
  assign rebuild_cause = rebuild_cause_q;
  assign rebuild_side = rebuild_side_q;
  assign rebuild_tick = rebuild_tick_q;
  assign give_up_clear[0] = update_done && (is_add || is_remove) && !resolve_uop.side;
  assign give_up_clear[1] = update_done && (is_add || is_remove) && resolve_uop.side;

  assign flush = flush_q;
  assign flush_cancel = flush_cancel_q;
  assign flush_self = flush_self_q;
  assign flush_index = flush_index_q;

  // FAILURE MARKS
  // Updates cancelled by a flush still reach resolve while the tree restores. Their
  // outcome is a guess, taken only to replay the entry as a probe. An add refused at a live
  // level-8 node is marked only when no subtree of its path fits, because otherwise it must be
  // replayed as an add for its own check.
  logic cancelled_update;
  logic refused_unfit;

  assign cancelled_update = resolve_uop.valid && (flush_q || squash) && resolve_uop.has_result && !resolve_uop.bad;
  assign refused_unfit = resolve_outcome.full && !resolve_outcome.fit_found;
  assign mark_set = cancelled_update && (resolve_uop.kind == UOP_ADD ? (found_live || refused_unfit)
                                                                     : (resolve_uop.kind == UOP_REMOVE && !found_live));
  assign mark_clear = probe_wrong;

  // BEST AND LEVELS
  level_t [1:0]     best_q;
  logic [1:0][8:0]  levels_q;
  logic [1:0][8:0]  peak_q;
  logic [1:0]       shrink_side;
  logic [8:0]       bid_levels;
  logic [8:0]       ask_levels;
  logic [1:0]       level_added_q;
  logic [1:0]       level_removed_q;
  logic             levels_cleared_q;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic here;
    logic add_better;
    logic change_best;

    assign here = resolve_uop.side == 1'(side);
    assign add_better = best_q[side].empty || better(1'(side), resolve_uop.tick, best_q[side].tick);
    assign change_best = !best_q[side].empty && resolve_uop.tick == best_q[side].tick;

    always_ff @(posedge clk) begin
      if (!rst_n || book_clear) begin
        best_q[side] <= NO_LEVEL;
        levels_q[side] <= '0;
      end else if (here) begin
        if (update_done && is_add && add_better) begin
          best_q[side] <= {1'b0, resolve_uop.tick, resolve_uop.qty};
        end else if (update_done && is_change && change_best) begin
          best_q[side] <= {1'b0, resolve_uop.tick, resolve_uop.qty};
        end else if (is_pass) begin
          best_q[side] <= found_level;
        end
        if (update_done && is_add) begin
          levels_q[side] <= levels_q[side] + 9'd1;
        end else if (update_done && is_remove) begin
          levels_q[side] <= levels_q[side] - 9'd1;
        end
      end
    end

    // PEAK
    // A shrink attempt sets the peak to the live count whether or not its rebuild is written.
    logic [8:0] after_remove;

    assign after_remove = levels_q[side] - 9'd1;
    assign shrink_side[side] = here && update_done && is_remove && (peak_q[side] >= 9'd256)
                               && ({after_remove, 1'b0} < {1'b0, peak_q[side]});

    always_ff @(posedge clk) begin
      if (!rst_n || book_clear) begin
        peak_q[side] <= '0;
      end else if (here && update_done && is_add && (levels_q[side] == peak_q[side])) begin
        peak_q[side] <= levels_q[side] + 9'd1;
      end else if (shrink_side[side]) begin
        peak_q[side] <= after_remove;
      end
    end
  end

  assign shrink = (|shrink_side) && (resolve_uop.side ? ask_levels : bid_levels) != 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shrink_wait_q <= 1'b0;
    end else begin
      shrink_wait_q <= shrink && rank0_follows;
    end
  end

  assign best_bid = best_q[0];
  assign best_ask = best_q[1];
  assign bid_levels = levels_q[0];
  assign ask_levels = levels_q[1];

  // LEVEL EVENTS
  // The register port keeps its own copies of the counts from these registered events, one
  // cycle behind the counts, so that the counts, their peaks and the shrink compare have no
  // wires to the port and sit with the rest of resolve. The events take the counts' own
  // conditions, with a clear before an update, and reset with them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_added_q <= '0;
      level_removed_q <= '0;
      levels_cleared_q <= 1'b0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        level_added_q[side] <= !book_clear && resolve_uop.side == 1'(side) && update_done && is_add;
        level_removed_q[side] <= !book_clear && resolve_uop.side == 1'(side) && update_done && is_remove;
      end
      levels_cleared_q <= book_clear;
    end
  end

  assign level_added = level_added_q;
  assign level_removed = level_removed_q;
  assign levels_cleared = levels_cleared_q;

  // EVENTS
  logic count_update_q;
  logic count_query_q;
  logic count_refusal_q;
  logic count_error_q;
  logic count_rebalance_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_update_q <= 1'b0;
      count_query_q <= 1'b0;
      count_refusal_q <= 1'b0;
      count_error_q <= 1'b0;
      count_rebalance_q <= 1'b0;
    end else begin
      count_update_q <= update_done;
      count_query_q <= is_query;
      count_refusal_q <= ((is_add || is_probe) && !probe_wrong && status == ST_FULL && !refusal_check)
                         || (rebuild_decided && !rebuild_passed);
      count_error_q <= beat_op && !probe_wrong && (status == ST_DUPLICATE || status == ST_MISSING || status == ST_BAD);
      count_rebalance_q <= update_done && is_remove && resolve_outcome.unlinked;
    end
  end

  assign count_update = count_update_q;
  assign count_query = count_query_q;
  assign count_refusal = count_refusal_q;
  assign count_error = count_error_q;
  assign count_rebalance = count_rebalance_q;

  // HELD REMOVE
  // A remove followed by its rank-0 pass gives its beat one cycle late, with the best that
  // the pass finds. The pass has no beat, so the held beat takes its place in the stream.
  logic                        held_q;
  logic [QUEUE_INDEX_BITS-1:0] held_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      held_index_q <= '0;
    end else begin
      held_q <= hold_beat;
      if (hold_beat) begin
        held_index_q <= resolve_uop.queue_index;
      end
    end
  end

  assign beat_held = held_q;

  // RECORD
  logic    record_load;
  logic    record_valid_q;
  logic    record_clk;
  record_t record_next;
  record_t record_q;

  // REFUSAL WAITING FOR ITS CHECK
  // Nothing else resolves while the engine decides, so the full beat has the record to itself.
  logic                        refusal_full;
  logic [QUEUE_INDEX_BITS-1:0] refusal_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_index_q <= '0;
    end else if (refusal_check) begin
      refusal_index_q <= resolve_uop.queue_index;
    end
  end

  assign refusal_full = rebuild_decided && !rebuild_passed;
  assign refusal_rewind = rebuild_decided && rebuild_passed;
  assign refusal_index = refusal_index_q;

  assign record_load = held_q || refusal_full || (beat_op && !hold_beat && !probe_wrong && !refusal_check);

  always_comb begin
    record_next.queue_index = resolve_uop.queue_index;
    record_next.query = is_query;
    record_next.status = status;
    record_next.level = found_level;
    if (held_q) begin
      record_next.queue_index = held_index_q;
      record_next.query = 1'b0;
      record_next.status = ST_DONE;
    end
    if (refusal_full) begin
      record_next.queue_index = refusal_index_q;
      record_next.query = 1'b0;
      record_next.status = ST_FULL;
      record_next.level = NO_LEVEL;
    end
  end

  obe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= record_load;
    end
  end

  assign record_valid = record_valid_q;
  assign record = record_q;

  // CHECKS
  // The pass of a held remove resolves right behind it, and a remove of the best
  // always has a pass.
  held_pass_follows: assert property (@(posedge clk) disable iff (!rst_n)
    !held_q || (is_pass && !beat_op));

  logic        side_empty;
  logic [15:0] side_tick;

  assign side_empty = resolve_uop.side ? best_ask.empty : best_bid.empty;
  assign side_tick = resolve_uop.side ? best_ask.tick : best_bid.tick;

  best_remove_has_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !(update_done && is_remove) || rank0_follows || side_empty || resolve_uop.tick != side_tick);

endmodule
