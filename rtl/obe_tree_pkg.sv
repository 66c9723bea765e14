// Types and functions shared by the tree level stages.
package obe_tree_pkg;

  import obe_pkg::*;

  // STAGE MODES
  typedef enum logic [2:0] {
    MODE_NONE     = 3'd0,   // ended, bubble or bad: pass without reading or writing
    MODE_SEARCH   = 3'd1,   // read the node at the slot and decide
    MODE_ATTACH   = 3'd2,   // write the new node into the slot that the level above took
    MODE_PASS     = 3'd3    // rebuild micro-operation above its subtree's top, reads nothing
  } stage_mode_t;

  // COUNTS IN FLIGHT
  // Updates change counts before their outcome is known, and a count can be read with up to ten
  // changes on it that a flush will undo. Each count therefore holds the whole range that it can
  // pass through, and it is read as negative when its two top bits are set.
  localparam int SIZE_BITS = 10;   // side counts and subtree sizes

  function automatic int count_width(int level);
    case (level)
      0:       return 9;
      1:       return 8;
      2:       return 7;
      3:       return 6;
      4:       return 5;
      5:       return 5;
      6:       return 4;
      7:       return 4;
      default: return 3;
    endcase
  endfunction

  // Sign extension of a stored left count to the width of a size.
  function automatic logic [SIZE_BITS-1:0] count_extend(logic [8:0] count, int level);
    logic [SIZE_BITS-1:0] wide;
    logic                 negative;
    wide = '0;
    negative = count[count_width(level) - 1] && count[count_width(level) - 2];
    for (int i = 0; i < SIZE_BITS; i++) begin
      wide[i] = (i < count_width(level)) ? count[i] : negative;
    end
    return wide;
  endfunction

  // PIPELINE TOKEN
  typedef struct packed {
    logic                 valid;
    uop_t                 uop;
    stage_mode_t          mode;
    logic [SLOT_BITS-1:0] slot;        // slot visited at this level
    logic                 went_left;   // this slot is the left child of the node above
    logic [8:0]           rank;        // remaining rank of a query or rank-0 pass
    logic [SIZE_BITS-1:0] parent_size;  // live levels below the node above, as found
    logic [8:0]           parent_count; // its left count, every stored bit
    logic                 parent_live;
    logic                 parent_left;  // the key is below its left child
    logic                 single_above; // the node above held one live level
    logic [3:0]           top;         // rebuild: level of the subtree's top
    outcome_t             outcome;
  } token_t;

  // UNDO LOG ENTRY
  typedef struct packed {
    logic                 restore;     // write old_node back into slot
    logic                 side;
    logic [SLOT_BITS-1:0] slot;
    node_t                old_node;
    logic                 take_below;  // below_slot was taken from the next level's free map
    logic [SLOT_BITS-1:0] below_slot;
    logic                 free_below;  // below_slot was released to the next level's free map
    logic                 free_own;    // slot was released at this level
    logic                 take_own;    // slot was taken at this level (root)
    logic                 count_restore; // level 0: the side's live count was changed
    logic [SIZE_BITS-1:0] old_count;
  } log_entry_t;

  localparam int LOG_ENTRY_BITS = $bits(log_entry_t);

  // NODE FIELD WIDTHS PER LEVEL
  function automatic logic [COUNT_BITS-1:0] count_mask(int level);
    return COUNT_BITS'((1 << count_width(level)) - 1);
  endfunction

  // Bits of a left count that a tree with no change in flight can need, with one to spare.
  function automatic logic [COUNT_BITS-1:0] settled_mask(int level);
    return COUNT_BITS'((1 << (COUNT_BITS - level)) - 1);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_mask(int level);
    return SLOT_BITS'((1 << level) - 1);
  endfunction

  // Clears every bit that a node of this level cannot hold. Level 8 nodes have no children.
  function automatic node_t mask_node(node_t node, int level);
    node_t masked;
    masked = node;
    masked.left_count = node.left_count & count_mask(level);
    if (level >= LEVELS - 1) begin
      masked.left_present = 1'b0;
      masked.right_present = 1'b0;
      masked.left_slot = '0;
      masked.right_slot = '0;
    end else begin
      masked.left_slot = node.left_slot & slot_mask(level + 1);
      masked.right_slot = node.right_slot & slot_mask(level + 1);
    end
    return masked;
  endfunction

  function automatic node_t leaf_node(logic [15:0] tick, logic [23:0] qty);
    node_t leaf;
    leaf = '0;
    leaf.tick = tick;
    leaf.qty = qty;
    return leaf;
  endfunction

endpackage
