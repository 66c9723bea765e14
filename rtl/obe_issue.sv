// Issue stage with the hazard check, speculative best, rank-0 passes, replay and book clear.
module obe_issue
  import obe_pkg::*;
  import obe_order_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // QUEUE
  input  logic                        issue_available,
  input  operation_t                  issue_entry,
  input  logic                        issue_probe,
  input  logic [QUEUE_INDEX_BITS-1:0] issue_index,
  output logic                        issue_take,
  output logic                        issue_rank0,

  // TREE
  output uop_t                        issue_uop,
  input  logic                        tree_busy,
  input  logic                        tree_idle,
  input  logic                        resolve_valid,

  // RESOLVE
  input  logic                        flush,
  input  level_t                      best_bid,
  input  level_t                      best_ask,
  input  logic                        pass_resolved,
  input  logic                        pass_side,
  input  logic                        pass_empty,
  input  logic [15:0]                 pass_tick,
  input  logic                        beat_held,
  output logic                        replay_wait,

  // BOOK CLEAR
  input  logic                        clear_request,
  output logic                        book_clear,
  output logic                        clear_done
);

  // STATE
  logic                        pass_pending_q;
  logic                        pass_side_q;
  logic [QUEUE_INDEX_BITS-1:0] pass_index_q;
  logic                        replay_wait_q;
  logic                        flush_settle_q;
  logic                        clear_drain_q;
  logic                        book_clear_q;
  logic                        clear_done_q;
  logic                        clear_release_q;
  logic                        uop_valid_q;
  uop_t                        uop_q;

  // ARBITRATION
  // A pending rank-0 pass takes the slot after its remove ahead of everything.
  logic halted;
  logic clear_stop;
  logic issue_pass;

  assign halted = flush || replay_wait_q || tree_busy;
  assign clear_stop = clear_drain_q || book_clear_q || clear_done_q;
  assign issue_pass = pass_pending_q && !flush;
  assign issue_take = issue_available && !halted && !pass_pending_q && !clear_stop;

  // SPECULATIVE BEST
  // Each side holds the best as it will be once every issued update has succeeded. While
  // a rank-0 pass is in flight the side is unknown, and the same register then collects
  // the best add issued since the last pass, to be merged with that pass's answer.
  logic [1:0]       known_q;
  logic [1:0]       spec_empty_q;
  logic [1:0][15:0] spec_tick_q;
  logic [1:0][3:0]  passes_q;

  logic        known_next      [2];
  logic        spec_empty_next [2];
  logic [15:0] spec_tick_next  [2];
  logic [3:0]  passes_next     [2];

  logic   take_add;
  logic   take_remove;
  logic   best_removed;
  level_t [1:0] resolve_best;

  // A probe changes nothing when its mark is right, and a wrong one flushes, so probes
  // leave the speculative best alone and take no pass.
  assign take_add = issue_take && !issue_entry.bad && !issue_probe && issue_entry.opcode == OP_ADD;
  assign take_remove = issue_take && !issue_entry.bad && !issue_probe && issue_entry.opcode == OP_REMOVE;
  assign resolve_best[0] = best_bid;
  assign resolve_best[1] = best_ask;

  // A remove while the best is unknown always gets a pass, the conservative choice.
  always_comb begin
    if (known_q[issue_entry.side]) begin
      best_removed = !spec_empty_q[issue_entry.side] && issue_entry.tick == spec_tick_q[issue_entry.side];
    end else begin
      best_removed = 1'b1;
    end
  end

  assign issue_rank0 = take_remove && best_removed;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic add_here;
      logic add_better;
      logic remove_here;
      logic pass_issued;
      logic pass_done;
      logic last_pass;
      logic held_beats_pass;
      logic add_beats_pass;

      add_here = take_add && issue_entry.side == 1'(side);
      remove_here = issue_rank0 && issue_entry.side == 1'(side);
      pass_issued = issue_pass && pass_side_q == 1'(side);
      pass_done = pass_resolved && pass_side == 1'(side);
      last_pass = pass_done && passes_q[side] == 4'd1 && !pass_issued;

      // compared in parallel to keep the issue mux off a chain of comparators
      add_better = add_here && (spec_empty_q[side] || better(1'(side), issue_entry.tick, spec_tick_q[side]));
      held_beats_pass = !spec_empty_q[side] && (pass_empty || better(1'(side), spec_tick_q[side], pass_tick));
      add_beats_pass = pass_empty || better(1'(side), issue_entry.tick, pass_tick);

      known_next[side] = known_q[side];
      spec_empty_next[side] = spec_empty_q[side];
      spec_tick_next[side] = spec_tick_q[side];
      passes_next[side] = passes_q[side] + 4'(pass_issued) - 4'(pass_done);

      if (add_better) begin
        spec_empty_next[side] = 1'b0;
        spec_tick_next[side] = issue_entry.tick;
      end

      if (pass_issued) begin
        spec_empty_next[side] = 1'b1;
        spec_tick_next[side] = '0;
      end else if (remove_here) begin
        known_next[side] = 1'b0;
      end else if (!known_q[side] && last_pass) begin
        known_next[side] = 1'b1;
        if (add_better && add_beats_pass) begin
          spec_empty_next[side] = 1'b0;
          spec_tick_next[side] = issue_entry.tick;
        end else if (!add_better && held_beats_pass) begin
          spec_empty_next[side] = 1'b0;
          spec_tick_next[side] = spec_tick_q[side];
        end else begin
          spec_empty_next[side] = pass_empty;
          spec_tick_next[side] = pass_tick;
        end
      end

      // a flush or clear makes the best at resolve exact again
      if (book_clear_q) begin
        known_next[side] = 1'b1;
        spec_empty_next[side] = 1'b1;
        spec_tick_next[side] = '0;
        passes_next[side] = '0;
      end else if (flush) begin
        known_next[side] = 1'b1;
        spec_empty_next[side] = resolve_best[side].empty;
        spec_tick_next[side] = resolve_best[side].tick;
        passes_next[side] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int side = 0; side < 2; side++) begin
        known_q[side] <= 1'b1;
        spec_empty_q[side] <= 1'b1;
        spec_tick_q[side] <= '0;
        passes_q[side] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        known_q[side] <= known_next[side];
        spec_empty_q[side] <= spec_empty_next[side];
        spec_tick_q[side] <= spec_tick_next[side];
        passes_q[side] <= passes_next[side];
      end
    end
  end

  // RANK-0 PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending_q <= 1'b0;
      pass_side_q <= 1'b0;
      pass_index_q <= '0;
    end else begin
      pass_pending_q <= issue_rank0;
      if (issue_rank0) begin
        pass_side_q <= issue_entry.side;
        pass_index_q <= issue_index;
      end
    end
  end

  // REPLAY
  // Issue looks at tree_busy from the second cycle after the flush, so that the undo
  // has started before its end is tested.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait_q <= 1'b0;
      flush_settle_q <= 1'b0;
    end else if (flush) begin
      replay_wait_q <= 1'b1;
      flush_settle_q <= 1'b1;
    end else begin
      flush_settle_q <= 1'b0;
      if (!flush_settle_q && !tree_busy && tree_idle) begin
        replay_wait_q <= 1'b0;
      end
    end
  end

  assign replay_wait = replay_wait_q;

  // BOOK CLEAR
  logic drained;

  assign drained = !pass_pending_q && !uop_valid_q && tree_idle && !tree_busy && !resolve_valid && !beat_held
                   && !flush && !replay_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_drain_q <= 1'b0;
      book_clear_q <= 1'b0;
      clear_done_q <= 1'b0;
      clear_release_q <= 1'b0;
    end else begin
      if (clear_drain_q) begin
        clear_drain_q <= !drained;
      end else begin
        clear_drain_q <= clear_request && !book_clear_q && !clear_done_q && !clear_release_q;
      end
      book_clear_q <= clear_drain_q && drained;
      clear_done_q <= book_clear_q;
      clear_release_q <= clear_done_q || (clear_release_q && clear_request);
    end
  end

  assign book_clear = book_clear_q;
  assign clear_done = clear_done_q;

  // ISSUE REGISTER
  logic issue_any;
  logic uop_clk;
  uop_t uop_next;

  assign issue_any = issue_pass || issue_take;

  always_comb begin
    uop_next = '0;
    if (issue_pass) begin
      uop_next.kind = UOP_RANK0;
      uop_next.side = pass_side_q;
      uop_next.queue_index = pass_index_q;
    end else begin
      uop_next.kind = uop_kind_t'(issue_entry.bad ? 3'd0 : issue_entry.opcode);
      uop_next.side = issue_entry.side;
      uop_next.tick = issue_entry.tick;
      if (issue_entry.opcode == OP_QUERY) begin
        uop_next.rank = issue_entry.operand[8:0];
      end else begin
        uop_next.qty = issue_entry.operand;
      end

      // A probe is a change of quantity zero, which the tree never writes. Changes leave the
      // rank unused, so its bit 0 tells resolve whether the probe stands for an add.
      if (issue_probe && !issue_entry.bad) begin
        uop_next.kind = UOP_CHANGE;
        uop_next.qty = '0;
        uop_next.rank = {8'd0, issue_entry.opcode == OP_ADD};
      end
      uop_next.queue_index = issue_index;
      uop_next.has_result = 1'b1;
      uop_next.bad = issue_entry.bad;
    end
    uop_next.valid = 1'b1;
  end

  obe_clock_gate u_uop_gate (
    .clk         (clk),
    .enable      (issue_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (uop_clk)
  );

  always_ff @(posedge uop_clk) begin
    if (!rst_n) begin
      uop_q <= '0;
    end else begin
      uop_q <= uop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid_q <= 1'b0;
    end else begin
      uop_valid_q <= issue_any;
    end
  end

  always_comb begin
    issue_uop = uop_q;
    issue_uop.valid = uop_valid_q;
  end

endmodule
