// New nodes of a rebuild: slot takes, words held for their second child, and level writes.
module obe_rebuild_writer
  import obe_pkg::*;
  import obe_tree_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,          // traversal start, no word held
  input  logic                                descending,
  input  logic [3:0]                          top,
  input  logic [SLOT_BITS-1:0]                top_slot,

  input  logic                                key_valid,      // one key a cycle in traversal order
  input  logic [3:0]                          key_level,
  input  logic [8:0]                          key_count,
  input  logic                                key_left,
  input  logic                                key_right,
  input  logic [15:0]                         key_tick,
  input  logic [23:0]                         key_qty,

  input  logic [LEVELS-1:1]                   ready_valid,    // next free slot of each level
  input  logic [LEVELS-1:1][SLOT_BITS-1:0]    ready_slot,
  output logic [LEVELS-1:1]                   take,
  output logic                                take_missed,    // a take found no free slot

  output logic [LEVELS-1:0]                   write_en,
  output logic [LEVELS-1:0][SLOT_BITS-1:0]    write_slot,
  output node_t [LEVELS-1:0]                  write_node,
  output logic                                held_any
);

  // The first child of a node in traversal order is taken before it and the second after it.
  // A node with a second child is held at its level until the next take one level down, which
  // is that child, and both are written in that cycle.
  logic       has_first;
  logic       has_second;
  logic       at_top;

  assign has_first = descending ? key_right : key_left;
  assign has_second = descending ? key_left : key_right;
  assign at_top = key_level == top;

  // NEW NODE
  // A key's slot is the layout's top slot at the top and otherwise the ready slot of its own
  // level. Each level's writes and registers use only their own level's slot, level_slot, which
  // equals slot whenever the key is at that level, so no write waits for the select by key_level.
  logic [SLOT_BITS-1:0]               slot;
  logic [LEVELS-1:0][SLOT_BITS-1:0]   level_slot;
  logic [LEVELS-1:0][SLOT_BITS-1:0]   last_slot;     // slot taken last at each level
  logic [SLOT_BITS-1:0]               first_slot;
  node_t                              node;

  assign slot = at_top ? top_slot : ready_slot[key_level];
  assign level_slot[0] = top_slot;                   // a key at level 0 is always the layout's top
  for (genvar level = 1; level < LEVELS; level++) begin : g_level_slot
    assign level_slot[level] = (top == 4'(level)) ? top_slot : ready_slot[level];
  end
  assign first_slot = (key_level < 4'(LEVELS - 1)) ? last_slot[key_level + 4'd1] : '0;

  always_comb begin
    node = '0;
    node.tick = key_tick;
    node.qty = key_qty;
    node.left_count = key_count;
    node.left_present = key_left;
    node.right_present = key_right;
    if (descending) begin
      node.right_slot = has_first ? first_slot : '0;
    end else begin
      node.left_slot = has_first ? first_slot : '0;
    end
  end

  for (genvar level = 1; level < LEVELS; level++) begin : g_take
    assign take[level] = key_valid && !at_top && (key_level == 4'(level));
  end

  assign take_missed = key_valid && !at_top && !ready_valid[key_level];

  // HELD WORDS
  logic [LEVELS-1:0]                 held_valid;
  logic [LEVELS-1:0][SLOT_BITS-1:0]  held_slot;
  node_t [LEVELS-1:0]                held_node;
  logic [LEVELS-1:0]                 completes;      // the held word of this level gets its second child

  // A level-7 node of a layout that fits has no children, and no layout reaches level 8.
  localparam int PARENT_LEVELS = LEVELS - 2;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    if (level < PARENT_LEVELS) begin : g_parent
      logic hold;
      logic held_clk;

      assign hold = key_valid && has_second && (key_level == 4'(level));
      assign completes[level] = key_valid && held_valid[level] && (key_level == 4'(level + 1));

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          held_valid[level] <= 1'b0;
        end else if (hold) begin
          held_valid[level] <= 1'b1;
        end else if (completes[level]) begin
          held_valid[level] <= 1'b0;
        end
      end

      obe_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (hold),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      logic [SLOT_BITS-1:0] held_slot_q;
      node_t                held_node_q;

      always_ff @(posedge held_clk) begin
        held_slot_q <= level_slot[level];
        held_node_q <= node;
      end

      assign held_slot[level] = held_slot_q;
      assign held_node[level] = held_node_q;
    end else begin : g_leaf
      assign held_valid[level] = 1'b0;
      assign completes[level] = 1'b0;
      assign held_slot[level] = level_slot[level];
      assign held_node[level] = node;
    end

    // LAST TAKE
    // The first child of a node is the last take one level down, so levels 1 to 7 keep it.
    if ((level > 0) && (level < LEVELS - 1)) begin : g_last
      logic                 last_clk;
      logic [SLOT_BITS-1:0] last_slot_q;

      obe_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (key_valid && key_level == 4'(level)),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
      );

      always_ff @(posedge last_clk) begin
        last_slot_q <= level_slot[level];
      end

      assign last_slot[level] = last_slot_q;
    end else begin : g_no_last
      assign last_slot[level] = '0;
    end

    // WRITES
    // A completed word's second child is the key one level down, so its slot is that level's.
    always_comb begin
      write_en[level] = 1'b0;
      write_slot[level] = level_slot[level];
      write_node[level] = node;
      if (completes[level]) begin
        write_en[level] = 1'b1;
        write_slot[level] = held_slot[level];
        write_node[level] = held_node[level];
        if (descending) begin
          write_node[level].left_slot = level_slot[(level < LEVELS - 1) ? level + 1 : level];
        end else begin
          write_node[level].right_slot = level_slot[(level < LEVELS - 1) ? level + 1 : level];
        end
      end else if (key_valid && !has_second && (key_level == 4'(level))) begin
        write_en[level] = 1'b1;
      end
    end
  end

  assign held_any = |held_valid;

  // CHECKS
  // The writes use the key's own level's slot in place of the select by key_level.
  level_slot_is_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !key_valid || (level_slot[key_level] == slot));

endmodule
