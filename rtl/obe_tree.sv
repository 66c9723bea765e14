// Bid and ask order-statistics trees: nine level stages, free maps, side counts and undo.
module obe_tree
  import obe_pkg::*;
  import obe_tree_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LEVELS-1:1]             map_rst_n,     // the same reset, a copy for each free map
  input  logic                          scan_en,

  input  uop_t                          issue_uop,        // taken at the edge when busy is low
  output logic                          busy,             // flush restore in progress

  input  logic                          flush,            // cycle after resolve of a failing update
  input  logic                          flush_cancel,     // with flush: the update at resolve keeps its own writes
  input  logic                          clear,            // empty both sides, tree idle

  input  logic                          rebuild_start,    // with flush: the update at resolve starts engine work
  input  logic [1:0]                    rebuild_cause,
  input  logic                          rebuild_side,
  input  logic [15:0]                   rebuild_tick,
  input  logic [1:0]                    give_up_clear,
  output logic                          rebuilt,
  output logic                          rebuild_decided,
  output logic                          rebuild_passed,

  output uop_t                          resolve_uop,
  output outcome_t                      resolve_outcome
);

  // UNDO SEQUENCE
  // The flush cycle restores the newest entry of every log, and level L goes on for 9 - L more
  // cycles, so all logs unwind the same cycles of history together. A cancel stops one entry
  // short at every level, before the entry of the update at resolve.
  logic                    undo_running;
  logic [3:0]              undo_step;
  logic                    undo_cancel;
  logic                    undo_freeze;
  logic [LEVELS-1:0]       undo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_running <= 1'b0;
      undo_step <= '0;
      undo_cancel <= 1'b0;
    end else if (flush) begin
      undo_running <= 1'b1;
      undo_step <= 4'd1;
      undo_cancel <= flush_cancel;
    end else if (undo_running) begin
      undo_running <= undo_step != 4'd9;
      undo_step <= undo_step + 1'b1;
    end
  end

  assign undo_freeze = flush || undo_running;

  for (genvar level = 0; level < LEVELS; level++) begin : g_pop
    assign undo_pop[level] = flush || (undo_running && (undo_step <= 4'(9 - level) - 4'(undo_cancel)));
  end

  // ISSUE
  // The rebuild engine issues its own micro-operations while ingress is held.
  token_t [LEVELS:0] level_token;
  token_t            engine_token;
  logic              engine_busy;

  assign busy = undo_freeze || engine_busy;

  always_comb begin
    level_token[0] = '0;
    level_token[0].valid = issue_uop.valid && !busy;
    level_token[0].uop = issue_uop;
    level_token[0].rank = (issue_uop.kind == UOP_RANK0) ? 9'd0 : issue_uop.rank;
    case (issue_uop.kind)
      UOP_ADD, UOP_CHANGE, UOP_REMOVE, UOP_QUERY, UOP_RANK0: level_token[0].mode = MODE_SEARCH;
      default: level_token[0].mode = MODE_NONE;
    endcase
    if (issue_uop.bad) begin
      level_token[0].mode = MODE_NONE;
    end
    if (engine_token.valid) begin
      level_token[0] = engine_token;
    end
  end

  // LEVEL STAGES
  // Only the stages above a macro level drive its read port, level 8 takes no slot below and
  // level 0 releases no slot in a map.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS-1:0]                 read_en_below;
  logic [LEVELS-1:0][SLOT_BITS-1:0]  read_slot_below;
  logic [LEVELS-1:0]                 read_hit_below;
  logic [LEVELS:0]                   bypass_next_valid;   // indexed by the level that owns the entry
  logic [LEVELS:0]                   bypass_next_side;
  logic [LEVELS:0][SLOT_BITS-1:0]    bypass_next_slot;
  logic [LEVELS-1:0]                 take_below;
  logic [LEVELS-1:0][SLOT_BITS-1:0]  stage_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LEVELS-1:0][1:0]            free_valid;          // next free slots of level + 1
  logic [LEVELS-1:0][1:0][SLOT_BITS-1:0] free_slot;
  logic [LEVELS-1:0]                 undo_valid;
  log_entry_t [LEVELS-1:0]           undo_entry;
  logic [LEVELS-1:0]                 free_own;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS-1:0]                 free_below;
  logic [LEVELS-1:0][SLOT_BITS-1:0]  free_below_slot;
  logic [LEVELS-1:0]                 count_write;
  logic [LEVELS-1:0][SIZE_BITS-1:0]  count_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              take_root;
  logic [1:0][SIZE_BITS-1:0]         side_count;
  logic [LEVELS-1:1][1:0][8:0]       free_count;          // free slots of each level and side
  logic [LEVELS-1:0]                 stage_side;
  logic [1:0]                        root_present;

  // REBUILD SIGNALS
  logic                              entry_clear;
  logic                              engine_side;
  logic [LEVELS-1:0]                 engine_level_side;   // copies of engine_side, one a level
  logic [LEVELS-1:0]                 engine_write_en;
  logic [LEVELS-1:0][SLOT_BITS-1:0]  engine_write_slot;
  node_t [LEVELS-1:0]                engine_write_node;
  logic [LEVELS-1:1]                 engine_take;
  logic [LEVELS-1:0]                 visit_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS-1:0]                 release_old;         // level 0 holds only the top
  logic [LEVELS-1:0]                 path_valid;          // level 8 is not recorded
  logic [LEVELS-1:0]                 path_left;
  logic [LEVELS-1:0][8:0]            path_size;
  logic [LEVELS-1:0][8:0]            path_count;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    if (level < FLOP_LEVELS) begin : g_flop
      logic unused_take_own;

      obe_flop_level #(
        .LEVEL (level)
      ) u_level (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .flush                    (flush),
        .token_in                 (level_token[level]),
        .token_out                (level_token[level + 1]),
        .read_en_below            (read_en_below[level]),
        .read_slot_below          (read_slot_below[level]),
        .read_hit_below           (read_hit_below[level]),
        .bypass_below_valid       (bypass_next_valid[level + 1]),
        .bypass_below_side        (bypass_next_side[level + 1]),
        .bypass_below_slot        (bypass_next_slot[level + 1]),
        .root_present             (root_present),
        .free_valid               (free_valid[level]),
        .free_slot                (free_slot[level]),
        .undo_freeze              (undo_freeze),
        .undo_pop                 (undo_pop[level]),
        .undo_valid               (undo_valid[level]),
        .undo_entry               (undo_entry[level]),
        .take_below               (take_below[level]),
        .take_own                 (unused_take_own),
        .free_own                 (free_own[level]),
        .free_below               (free_below[level]),
        .free_below_slot          (free_below_slot[level]),
        .stage_side               (stage_side[level]),
        .stage_slot               (stage_slot[level]),
        .count_write              (count_write[level]),
        .count_next               (count_next[level]),
        .side_count               (side_count),
        .entry_clear              (entry_clear),
        .engine_write_en          (engine_write_en[level]),
        .engine_side              (engine_level_side[level]),
        .engine_slot              (engine_write_slot[level]),
        .engine_node              (engine_write_node[level]),
        .visit_first              (visit_first[level]),
        .release_old              (release_old[level]),
        .path_valid               (path_valid[level]),
        .path_left                (path_left[level]),
        .path_size                (path_size[level]),
        .path_count               (path_count[level])
      );

      if (level == 0) begin : g_root
        assign take_root = unused_take_own;
      end
    end else begin : g_macro
      obe_macro_level #(
        .LEVEL (level)
      ) u_level (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .flush                    (flush),
        .token_in                 (level_token[level]),
        .read_en_in               (read_en_below[level - 1]),
        .read_slot_in             (read_slot_below[level - 1]),
        .read_hit_in              (read_hit_below[level - 1]),
        .bypass_next_valid        (bypass_next_valid[level]),
        .bypass_next_side         (bypass_next_side[level]),
        .bypass_next_slot         (bypass_next_slot[level]),
        .token_out                (level_token[level + 1]),
        .read_en_below            (read_en_below[level]),
        .read_slot_below          (read_slot_below[level]),
        .read_hit_below           (read_hit_below[level]),
        .bypass_below_valid       (bypass_next_valid[level + 1]),
        .bypass_below_side        (bypass_next_side[level + 1]),
        .bypass_below_slot        (bypass_next_slot[level + 1]),
        .free_valid               (free_valid[level]),
        .free_slot                (free_slot[level]),
        .undo_freeze              (undo_freeze),
        .undo_pop                 (undo_pop[level]),
        .undo_valid               (undo_valid[level]),
        .undo_entry               (undo_entry[level]),
        .take_below               (take_below[level]),
        .free_own                 (free_own[level]),
        .free_below               (free_below[level]),
        .free_below_slot          (free_below_slot[level]),
        .stage_side               (stage_side[level]),
        .stage_slot               (stage_slot[level]),
        .count_write              (count_write[level]),
        .count_next               (count_next[level]),
        .side_count               (side_count),
        .entry_clear              (entry_clear),
        .engine_write_en          (engine_write_en[level]),
        .engine_side              (engine_level_side[level]),
        .engine_slot              (engine_write_slot[level]),
        .engine_node              (engine_write_node[level]),
        .visit_first              (visit_first[level]),
        .release_old              (release_old[level]),
        .path_valid               (path_valid[level]),
        .path_left                (path_left[level]),
        .path_size                (path_size[level]),
        .path_count               (path_count[level])
      );
    end
  end

  // Flop levels keep no bypass, and nothing lies below level 8.
  assign bypass_next_valid[FLOP_LEVELS-1:0] = '0;
  assign bypass_next_side[FLOP_LEVELS-1:0] = '0;
  assign bypass_next_slot[FLOP_LEVELS-1:0] = '0;
  assign bypass_next_valid[LEVELS] = 1'b0;
  assign bypass_next_side[LEVELS] = 1'b0;
  assign bypass_next_slot[LEVELS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  token_t resolve_token;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   resolve_valid;

  // ROOT PRESENCE
  // The root of a side exists while its level-0 free-map bit is set.
  logic root_undo;

  assign root_undo = undo_pop[0] && undo_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      root_present <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (take_root && (stage_side[0] == 1'(side))) begin
          root_present[side] <= 1'b1;
        end
        if (free_own[0] && (stage_side[0] == 1'(side))) begin
          root_present[side] <= 1'b0;
        end
        if (root_undo && undo_entry[0].take_own && (undo_entry[0].side == 1'(side))) begin
          root_present[side] <= 1'b0;
        end
        if (root_undo && undo_entry[0].free_own && (undo_entry[0].side == 1'(side))) begin
          root_present[side] <= 1'b1;
        end
      end
    end
  end

  // SIDE COUNTS
  // Level 0 changes a side's live count as it writes, and its log restores the count.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      side_count <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (count_write[0] && (stage_side[0] == 1'(side))) begin
          side_count[side] <= count_next[0];
        end
        if (root_undo && undo_entry[0].count_restore && (undo_entry[0].side == 1'(side))) begin
          side_count[side] <= undo_entry[0].old_count;
        end
      end
    end
  end

  // MAP ACTIVITY
  // A map changes only with a token at its own level, during an undo, or through its own pending
  // release and refill, so its clock gate takes these registered conditions.
  logic [LEVELS-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        stage_valid[level] <= level_token[level].valid;
      end
    end
  end

  // FREE MAPS OF LEVELS 1 TO 8
  // A level's map is taken from by the stage above and released by its own stage and by the
  // unlink of the stage above. A restore gives back the slots taken by the level above and takes
  // again the slots that were released. Stages and restores never act in the same cycle, so they
  // share the release ports.
  for (genvar level = 1; level < LEVELS; level++) begin : g_map
    logic                          release_undo;
    logic [1:0]                    release_en;
    logic [1:0]                    release_side;
    logic [1:0][level-1:0]         release_slot;
    logic [1:0]                    claim_en;
    logic [1:0]                    claim_side;
    logic [1:0][level-1:0]         claim_slot;
    logic [1:0]                    next_valid;
    logic [1:0][level-1:0]         next_slot;
    logic [1:0][level:0]           count;

    assign release_undo = undo_pop[level - 1] && undo_valid[level - 1] && undo_entry[level - 1].take_below;
    assign release_en[0] = free_own[level] || release_old[level] || release_undo;
    assign release_side[0] = release_undo ? undo_entry[level - 1].side : stage_side[level];
    assign release_slot[0] = release_undo ? undo_entry[level - 1].below_slot[level-1:0] : stage_slot[level][level-1:0];
    assign release_en[1] = free_below[level - 1];
    assign release_side[1] = stage_side[level - 1];
    assign release_slot[1] = free_below_slot[level - 1][level-1:0];
    assign claim_en[0] = undo_pop[level] && undo_valid[level] && undo_entry[level].free_own;
    assign claim_side[0] = undo_entry[level].side;
    assign claim_slot[0] = undo_entry[level].slot[level-1:0];
    assign claim_en[1] = undo_pop[level - 1] && undo_valid[level - 1] && undo_entry[level - 1].free_below;
    assign claim_side[1] = undo_entry[level - 1].side;
    assign claim_slot[1] = undo_entry[level - 1].below_slot[level-1:0];

    obe_free_map #(
      .SLOT_COUNT (1 << level),
      .INDEX_BITS (level)
    ) u_map (
      .clk          (clk),
      .rst_n        (map_rst_n[level]),
      .scan_en      (scan_en),
      .clear        (clear),
      .active       (stage_valid[level] || undo_freeze),
      .take         (take_below[level - 1] || engine_take[level]),
      .take_side    (engine_take[level] ? engine_level_side[level] : stage_side[level - 1]),
      .release_en   (release_en),
      .release_side (release_side),
      .release_slot (release_slot),
      .claim_en     (claim_en),
      .claim_side   (claim_side),
      .claim_slot   (claim_slot),
      .next_valid   (next_valid),
      .next_slot    (next_slot),
      .free_count   (count)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign free_valid[level - 1][side] = next_valid[side];
      assign free_slot[level - 1][side] = SLOT_BITS'(next_slot[side]);
      assign free_count[level][side] = 9'(count[side]);
    end
  end

  assign free_valid[LEVELS - 1] = '0;
  assign free_slot[LEVELS - 1] = '0;

  // REBUILD ENGINE
  logic                                  tree_empty;
  logic                                  key_valid;
  logic [LEVELS-1:1][1:0]                ready_valid;
  logic [LEVELS-1:1][1:0][SLOT_BITS-1:0] ready_slot;

  always_comb begin
    tree_empty = !resolve_valid;
    for (int level = 1; level <= LEVELS; level++) begin
      if (level_token[level].valid) begin
        tree_empty = 1'b0;
      end
    end
  end

  for (genvar level = 1; level < LEVELS; level++) begin : g_ready
    assign ready_valid[level] = free_valid[level - 1];
    assign ready_slot[level] = free_slot[level - 1];
  end

  assign key_valid = resolve_valid && (resolve_token.uop.kind == UOP_TRAVERSE) && !resolve_token.uop.census;

  obe_rebuild u_rebuild (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (flush && rebuild_start),
    .cause         (rebuild_cause),
    .start_side    (rebuild_side),
    .start_tick    (rebuild_tick),
    .tree_empty    (tree_empty),
    .give_up_clear (give_up_clear),
    .busy          (engine_busy),
    .token         (engine_token),
    .path_valid    (path_valid[LEVELS-2:0]),
    .path_left     (path_left[LEVELS-2:0]),
    .path_slot     (stage_slot[LEVELS-2:0]),
    .path_size     (path_size[LEVELS-2:0]),
    .path_count    (path_count[LEVELS-2:0]),
    .visit_first   (visit_first),
    .key_valid     (key_valid),
    .key_tick      (resolve_token.outcome.node.tick),
    .key_qty       (resolve_token.outcome.node.qty),
    .free_count    (free_count),
    .ready_valid   (ready_valid),
    .ready_slot    (ready_slot),
    .side          (engine_side),
    .level_side    (engine_level_side),
    .take          (engine_take),
    .entry_clear   (entry_clear),
    .write_en      (engine_write_en),
    .write_slot    (engine_write_slot),
    .write_node    (engine_write_node),
    .rebuilt       (rebuilt),
    .decided       (rebuild_decided),
    .passed        (rebuild_passed)
  );

  // RESOLVE REGISTER
  logic   resolve_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= level_token[LEVELS].valid;
    end
  end

  obe_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (level_token[LEVELS].valid),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_token <= level_token[LEVELS];
  end

  always_comb begin
    resolve_uop = resolve_token.uop;
    resolve_uop.valid = resolve_valid;
    resolve_outcome = resolve_token.outcome;
  end

endmodule
