// Decision of one tree level for the micro-operation that visits it.
module obe_tree_stage
  import obe_pkg::*;
  import obe_tree_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  token_t                          token,
  input  node_t                           node,              // node at the token's slot, newest value
  input  logic                            root_present,      // level 0 only
  input  logic [SIZE_BITS-1:0]            side_count,        // level 0 only, live levels of the token's side
  input  logic                            flush,
  input  logic                            freeze,            // flush or restore in progress, nothing is written
  input  logic                            free_valid,        // next free slot below, token's side
  input  logic [SLOT_BITS-1:0]            free_slot,
  input  logic                            entry_hit,         // the node is the old-node entry of a rebuild read
  input  logic                            bypass_below_valid, // bypass entry of the level below after this edge
  input  logic                            bypass_below_side,
  input  logic [SLOT_BITS-1:0]            bypass_below_slot,
  output token_t                          token_next,
  output logic                            read_en_below,
  output logic [SLOT_BITS-1:0]            read_slot_below,
  output logic                            read_hit_below,     // that read is served by the bypass
  output logic                            write_en,
  output node_t                           write_node,
  output log_entry_t                      log_entry,
  output logic                            log_valid,
  output logic                            take_below,
  output logic                            take_own,
  output logic                            free_own,
  output logic                            free_below,
  output logic [SLOT_BITS-1:0]            free_below_slot,
  output logic                            count_write,       // level 0 only
  output logic [SIZE_BITS-1:0]            count_next,
  output logic                            engine_read,       // a census or traversal micro-operation reads here
  output logic                            visit_first,       // first read of an old node below the subtree's top
  output logic                            release_old,       // that read releases the node's slot
  output logic                            path_valid,        // a path micro-operation reads here
  output logic                            path_left,
  output logic [8:0]                      path_size,
  output logic [8:0]                      path_count
);

  localparam bit LAST = LEVEL == LEVELS - 1;

  /* verilator lint_off UNUSEDSIGNAL */
  uop_t        uop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        is_add;
  logic        is_change;
  logic        is_remove;
  logic        is_rank;
  logic        is_update;
  logic        keep;
  logic        root_missing;
  logic        search;
  logic        attach;

  assign uop = token.uop;
  assign is_add = uop.kind == UOP_ADD;
  assign is_change = uop.kind == UOP_CHANGE;
  assign is_remove = uop.kind == UOP_REMOVE;
  // A rebuild micro-operation searches by the trigger's key above its subtree's top and by rank
  // from the top down.
  assign is_rank = (uop.kind == UOP_QUERY) || (uop.kind == UOP_RANK0)
                   || ((uop.kind == UOP_TRAVERSE) && (4'(LEVEL) >= token.top));
  assign is_update = is_add || is_change || is_remove;

  logic probe_add;

  assign probe_add = is_change && (uop.qty == '0) && uop.rank[0];

  // Updates that a flush cancels finish their search without effect, so that resolve
  // can mark the ones that would fail.
  assign keep = !flush || is_update;

  // MODE AT THIS LEVEL
  // An add that finds no root attaches it at slot 0 of level 0.
  assign root_missing = (LEVEL == 0) && !root_present;
  assign search = token.valid && (token.mode == MODE_SEARCH) && !root_missing;
  assign attach = token.valid && ((token.mode == MODE_ATTACH) || ((token.mode == MODE_SEARCH) && root_missing && is_add));

  // KEY AND RANK COMPARE
  logic                  key_equal;
  logic                  key_less;
  logic                  live;
  logic [8:0]            count;
  logic [8:0]            count_stored;
  logic                  rank_less;
  logic                  rank_hit;
  logic [8:0]            rank_right;

  assign key_equal = node.tick == uop.tick;
  assign key_less = side_key(uop.side, uop.tick) < side_key(uop.side, node.tick);
  assign live = |node.qty;
  // Ranks and unlinks read the count as a settled tree holds it. A micro-operation that reads a
  // count with a failing update's change on it is cancelled, so it never acts on that decision.
  assign count = node.left_count & settled_mask(LEVEL);
  assign count_stored = node.left_count & count_mask(LEVEL);
  assign rank_less = token.rank < count;
  assign rank_hit = (token.rank == count) && live;
  assign rank_right = token.rank - count - {8'd0, live};

  // SUBTREE SIZES
  // The root's size is the side's live count. Each level passes down its own size, left count and
  // live bit, and the level below subtracts them from registers while it reads its node, so that
  // no subtraction follows a read. A subtree topped here fits when its balanced layout ends at
  // level 7 or above.
  localparam logic [8:0] FIT_LIMIT = 9'((1 << (LEVELS - 1 - LEVEL)) - 1);

  logic [8:0]           size;
  logic                 single;
  logic                 fit_found;
  logic                 fit_added;

  assign size = (LEVEL == 0) ? side_count[8:0]
              : (token.parent_left ? token.parent_count
                                   : token.parent_size[8:0] - token.parent_count - {8'd0, token.parent_live});
  assign single = size == 9'd1;

  // The fit flags also decide the failure marks of cancelled adds, so they read the size with
  // every change in flight on it, signed.
  logic [SIZE_BITS-1:0] parent_wide;
  logic [SIZE_BITS-1:0] size_wide;
  logic                 size_negative;

  assign parent_wide = (LEVEL == 0) ? '0 : count_extend(token.parent_count, (LEVEL == 0) ? 0 : LEVEL - 1);
  assign size_wide = (LEVEL == 0) ? side_count
                   : (token.parent_left ? parent_wide
                                        : token.parent_size - parent_wide - {{(SIZE_BITS-1){1'b0}}, token.parent_live});
  assign size_negative = size_wide[SIZE_BITS-1] && size_wide[SIZE_BITS-2];
  assign fit_found = size_negative || (size_wide <= {1'b0, FIT_LIMIT});
  /* verilator lint_off UNSIGNED */
  assign fit_added = size_negative || (size_wide < {1'b0, FIT_LIMIT});
  /* verilator lint_on UNSIGNED */

  // CHILD SELECT
  logic                  go_left;
  logic                  stop_here;
  logic                  child_present;
  logic                  need_child;
  logic                  allocate;
  logic                  full;

  assign go_left = is_rank ? rank_less : key_less;
  assign stop_here = is_rank ? rank_hit : key_equal;
  assign child_present = go_left ? node.left_present : node.right_present;

  // Updates never take the rank path, so their decisions and write data use the key compare alone
  // and do not wait for the live bit of the rank path.
  logic key_left_missing;
  logic key_right_missing;

  assign key_left_missing = !key_equal && key_less && !node.left_present;
  assign key_right_missing = !key_equal && !key_less && !node.right_present;
  assign need_child = key_left_missing || key_right_missing;
  assign allocate = search && is_add && need_child && !LAST && free_valid;
  assign full = search && is_add && need_child && (LAST ? live : !free_valid);

  // An add that needs a child of a dead level-8 node takes the node over, which keeps the key
  // order. Unlinking leaves no such node, and the rule stays as the reference model has it.
  logic reuse_dead;

  assign reuse_dead = LAST && is_add && !key_equal && !live;

  // UNLINK
  // A remove that leaves a subtree without a live level unlinks it at the parent of its top,
  // which clears its pointer and releases the top's slot in its own write. The nodes below the
  // top release their own slots as the remove passes them. A remove that ends missing has these
  // releases undone by its flush.
  logic unlink;
  logic chain;

  // The child's size is one when its count equals the size less the node and that one level,
  // so the unlink compares with sizes taken from the token and waits for no subtraction.
  logic [8:0] size_less_one;
  logic [8:0] size_less_two;
  logic       left_single;
  logic       right_single;
  logic       child_single;

  assign size_less_one = size - 9'd1;
  assign size_less_two = size - 9'd2;
  assign left_single = count == 9'd1;
  assign right_single = live ? (count == size_less_two) : (count == size_less_one);
  assign child_single = key_less ? left_single : right_single;
  assign unlink = search && is_remove && !key_equal && child_present && child_single && !single;
  assign chain = search && is_remove && single && ((LEVEL == 0) || token.single_above);

  // NODE AS LEFT BY THIS LEVEL
  node_t updated;

  always_comb begin
    updated = node;
    if (is_add && key_less && !key_equal && !reuse_dead) begin
      updated.left_count = node.left_count + 1'b1;
    end
    if (is_remove && key_less && !key_equal) begin
      updated.left_count = node.left_count - 1'b1;
    end
    if (key_equal && live && is_remove) begin
      updated.qty = '0;
    end
    // A change of quantity zero is a probe of a failing update and keeps the quantity.
    if (key_equal && live && is_change && (uop.qty != '0)) begin
      updated.qty = uop.qty;
    end
    if (key_equal && !live && is_add) begin
      updated.qty = uop.qty;
    end
    if (reuse_dead) begin
      updated.tick = uop.tick;
      updated.qty = uop.qty;
    end
    if (is_add && !LAST && free_valid && key_left_missing) begin
      updated.left_present = 1'b1;
      updated.left_slot = free_slot;
    end
    if (is_add && !LAST && free_valid && key_right_missing) begin
      updated.right_present = 1'b1;
      updated.right_slot = free_slot;
    end
    if (unlink && key_less) begin
      updated.left_present = 1'b0;
    end
    if (unlink && !key_less) begin
      updated.right_present = 1'b0;
    end
    updated = mask_node(updated, LEVEL);
  end

  // WRITE AND FREE MAP CHANGES
  // An update writes back every node that it visits, changed or not, so that the write enable
  // does not wait for the compare.
  assign write_en = ((search && is_update) || attach) && !freeze;
  assign take_below = allocate && !freeze;
  assign take_own = (LEVEL == 0) && attach && !freeze;
  assign free_own = chain && !freeze;
  assign free_below = unlink && !freeze;
  assign free_below_slot = (key_less ? node.left_slot : node.right_slot) & slot_mask(LEVEL + 1);

  always_comb begin
    if (attach) begin
      write_node = mask_node(leaf_node(uop.tick, uop.qty), LEVEL);
    end else begin
      write_node = updated;
    end
  end

  // SIDE COUNT
  // Level 0 changes the side's live count on the way down, as the left counts change.
  assign count_write = (LEVEL == 0) && ((search && (is_add || is_remove)) || attach) && !freeze;
  assign count_next = attach ? SIZE_BITS'(1) : (is_add ? side_count + SIZE_BITS'(1) : side_count - SIZE_BITS'(1));

  // UNDO LOG ENTRY
  // A slot that an unlink released can be taken again inside the window, so even a new node's
  // write restores the old word.
  always_comb begin
    log_entry = '0;
    log_entry.restore = write_en;
    log_entry.side = uop.side;
    log_entry.slot = token.slot & slot_mask(LEVEL);
    log_entry.old_node = mask_node(node, LEVEL);
    log_entry.take_below = take_below;
    log_entry.below_slot = free_below ? free_below_slot : (free_slot & slot_mask(LEVEL + 1));
    log_entry.free_below = free_below;
    log_entry.free_own = free_own;
    log_entry.take_own = take_own;
    log_entry.count_restore = count_write;
    log_entry.old_count = side_count;
  end

  assign log_valid = write_en || take_below || take_own || free_own || free_below || count_write;

  // REBUILD READS
  // Every old node below the top is read from its level once, at the first micro-operation that
  // passes it, and the traversal releases its slot there. Later passes take the node from the
  // level's old-node entry.
  assign engine_read = search && (uop.kind == UOP_TRAVERSE);
  /* verilator lint_off UNSIGNED */
  assign visit_first = engine_read && (4'(LEVEL) > token.top) && !entry_hit;
  /* verilator lint_on UNSIGNED */
  assign release_old = visit_first && !uop.census;
  assign path_valid = search && (uop.kind == UOP_PATH);
  assign path_left = key_less;
  assign path_size = size;
  assign path_count = count;

  // NEXT LEVEL
  // The read address of the level below is the loop that sets the clock. A missing child is replaced
  // by the next free slot on each side before the compare is known, so that the new node's slot is
  // read for the undo log without a later choice.
  logic [SLOT_BITS-1:0] left_target;
  logic [SLOT_BITS-1:0] right_target;
  logic [SLOT_BITS-1:0] search_slot;

  assign left_target = node.left_present ? node.left_slot : free_slot;
  assign right_target = node.right_present ? node.right_slot : free_slot;
  assign search_slot = go_left ? left_target : right_target;
  assign read_slot_below = search_slot & slot_mask(LEVEL + 1);
  // The bypass match of the level below is decided here for each candidate address, so that the
  // level below selects its node with a register instead of an address compare.
  logic hit_left;
  logic hit_right;

  function automatic logic bypass_match(logic [SLOT_BITS-1:0] slot);
    return bypass_below_valid && (bypass_below_side == uop.side)
      && (bypass_below_slot == (slot & slot_mask(LEVEL + 1)));
  endfunction

  assign hit_left = bypass_match(left_target);
  assign hit_right = bypass_match(right_target);
  assign read_hit_below = go_left ? hit_left : hit_right;

  assign read_en_below = token.valid && (token.mode == MODE_SEARCH) && keep;

  always_comb begin
    token_next = token;
    token_next.valid = token.valid && keep;
    token_next.went_left = go_left;
    token_next.slot = read_slot_below;
    token_next.parent_size = size_wide;
    token_next.parent_count = count_stored;
    token_next.parent_live = live;
    token_next.parent_left = key_less;
    token_next.single_above = single;
    if (search && is_rank && !go_left) begin
      token_next.rank = rank_right;
    end

    if (search && !stop_here && child_present) begin
      token_next.mode = MODE_SEARCH;
    end else if (allocate) begin
      token_next.mode = MODE_ATTACH;
    end else begin
      token_next.mode = MODE_NONE;
    end

    if (search || attach) begin
      token_next.outcome.grand = token.outcome.parent;
      token_next.outcome.grand_slot = token.outcome.parent_slot;
      token_next.outcome.parent = token.outcome.node;
      token_next.outcome.parent_slot = token.outcome.slot;
      token_next.outcome.parent_from_left = token.outcome.from_left;
      token_next.outcome.node = is_update ? write_node : mask_node(node, LEVEL);
      token_next.outcome.slot = token.slot & slot_mask(LEVEL);
      token_next.outcome.from_left = token.went_left;
      token_next.outcome.level = 4'(LEVEL);
    end

    // A probe of an add needs the fit flag too, because its full mark is right only while no
    // subtree of its path fits.
    if (search && (is_add || probe_add)) begin
      token_next.outcome.fit_found = token.outcome.fit_found || fit_found;
      token_next.outcome.fit_added = token.outcome.fit_added || fit_added;
    end

    if (unlink || (chain && (LEVEL == 0))) begin
      token_next.outcome.unlinked = 1'b1;
    end

    if (search && !is_rank) begin
      token_next.outcome.found = key_equal;
      token_next.outcome.found_live = key_equal && live;
      token_next.outcome.full = full;
    end

    if (search && is_rank) begin
      token_next.outcome.level_hit = stop_here;
    end

    if (attach) begin
      token_next.outcome.allocated = 1'b1;
    end
  end

endmodule
