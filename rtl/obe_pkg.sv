// Shared types and codes of the order book engine.
package obe_pkg;

  // OPERATION CODES
  localparam logic [2:0] OP_ADD    = 3'd1;
  localparam logic [2:0] OP_CHANGE = 3'd2;
  localparam logic [2:0] OP_REMOVE = 3'd3;
  localparam logic [2:0] OP_QUERY  = 3'd4;

  // RESULT STATUS
  localparam logic [2:0] ST_DONE      = 3'd0;
  localparam logic [2:0] ST_DUPLICATE = 3'd1;
  localparam logic [2:0] ST_MISSING   = 3'd2;
  localparam logic [2:0] ST_FULL      = 3'd3;
  localparam logic [2:0] ST_BAD       = 3'd4;
  localparam logic [2:0] ST_LEVEL     = 3'd5;
  localparam logic [2:0] ST_EMPTY     = 3'd6;

  // SIZES
  localparam int LEVELS       = 9;
  localparam int FLOP_LEVELS  = 4;
  localparam int SLOT_BITS    = 8;   // slot within one side, widest level
  localparam int COUNT_BITS   = 9;   // left count, widest level
  localparam int QUEUE_INDEX_BITS = 5;

  // MICRO-OPERATIONS
  typedef enum logic [2:0] {
    UOP_NONE     = 3'd0,   // bubble, or an operation that needs no tree pass (bad)
    UOP_ADD      = 3'd1,
    UOP_CHANGE   = 3'd2,
    UOP_REMOVE   = 3'd3,
    UOP_QUERY    = 3'd4,
    UOP_RANK0    = 3'd5,   // best refresh after a remove of the best
    UOP_TRAVERSE = 3'd6,   // rebuild: rank query that releases each old node at its first read
    UOP_PATH     = 3'd7    // rebuild: read-only search that records the trigger's path
  } uop_kind_t;

  typedef struct packed {
    logic                        valid;
    uop_kind_t                   kind;
    logic                        side;          // 0 bid, 1 ask
    logic [15:0]                 tick;
    logic [23:0]                 qty;
    logic [8:0]                  rank;
    logic [QUEUE_INDEX_BITS-1:0] queue_index;   // owning queue entry, for results and replay
    logic                        has_result;    // a result beat belongs to this micro-operation
    logic                        bad;           // rejected at issue, passes the tree untouched
    logic                        census;        // a traversal that reads only
  } uop_t;

  // NODE
  // Key order: left is better. An ask key is the tick, a bid key is the inverted tick.
  typedef struct packed {
    logic [15:0]           tick;
    logic [23:0]           qty;            // zero marks a dead node
    logic [COUNT_BITS-1:0] left_count;     // live nodes in the left subtree
    logic                  left_present;
    logic                  right_present;
    logic [SLOT_BITS-1:0]  left_slot;
    logic [SLOT_BITS-1:0]  right_slot;
  } node_t;

  // Macro word: tick [15:0], qty [39:16], left count [44:40], present bits [46:45],
  // left slot [54:47], right slot [62:55], bit 63 zero.
  function automatic logic [63:0] pack_node(node_t node);
    logic [63:0] word;
    word = '0;
    word[15:0] = node.tick;
    word[39:16] = node.qty;
    word[44:40] = node.left_count[4:0];
    word[45] = node.left_present;
    word[46] = node.right_present;
    word[54:47] = node.left_slot;
    word[62:55] = node.right_slot;
    return word;
  endfunction

  function automatic node_t unpack_node(logic [63:0] word);
    node_t node;
    node.tick = word[15:0];
    node.qty = word[39:16];
    node.left_count = {4'd0, word[44:40]};
    node.left_present = word[45];
    node.right_present = word[46];
    node.left_slot = word[54:47];
    node.right_slot = word[62:55];
    return node;
  endfunction

  function automatic logic [15:0] side_key(logic side, logic [15:0] tick);
    return side ? tick : ~tick;
  endfunction

  // TREE OUTCOME AT RESOLVE
  typedef struct packed {
    logic                 found;          // the search reached a node holding its tick
    logic                 found_live;     // that node was live before this micro-operation
    logic                 allocated;      // an add attached a new node
    logic                 full;           // an add needed a child below level 8
    logic [3:0]           level;          // level of the found, attached or ranked node
    logic [SLOT_BITS-1:0] slot;
    node_t                node;           // that node as left by this micro-operation
    logic                 level_hit;      // a query or rank-0 pass found a live level
    logic                 from_left;      // the node is the left child of its parent
    logic [SLOT_BITS-1:0] parent_slot;
    node_t                parent;         // parent as left by this micro-operation
    logic                 parent_from_left;
    logic [SLOT_BITS-1:0] grand_slot;
    node_t                grand;          // grandparent as left by this micro-operation
    logic                 fit_found;      // a subtree of the path fits with the sizes as found
    logic                 fit_added;      // a subtree of the path fits with the add's level counted
    logic                 unlinked;       // a remove unlinked a subtree left without a live level
  } outcome_t;

endpackage
