// Tree level held in flip-flops, both sides, with its stage and undo log.
module obe_flop_level
  import obe_pkg::*;
  import obe_tree_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      flush,
  input  token_t                    token_in,
  output token_t                    token_out,
  output logic                      read_en_below,
  output logic [SLOT_BITS-1:0]      read_slot_below,
  output logic                      read_hit_below,
  input  logic                      bypass_below_valid,
  input  logic                      bypass_below_side,
  input  logic [SLOT_BITS-1:0]      bypass_below_slot,
  input  logic [1:0]                root_present,
  input  logic [1:0]                free_valid,          // next free slot of the level below, per side
  input  logic [1:0][SLOT_BITS-1:0] free_slot,
  input  logic                      undo_freeze,
  input  logic                      undo_pop,
  output logic                      undo_valid,
  output log_entry_t                undo_entry,
  output logic                      take_below,
  output logic                      take_own,
  output logic                      free_own,
  output logic                      free_below,
  output logic [SLOT_BITS-1:0]      free_below_slot,
  output logic                      stage_side,
  output logic [SLOT_BITS-1:0]      stage_slot,
  output logic                      count_write,         // level 0 only
  output logic [SIZE_BITS-1:0]      count_next,
  input  logic [1:0][SIZE_BITS-1:0] side_count,
  input  logic                      entry_clear,         // rebuild: old-node entry emptied
  input  logic                      engine_write_en,     // rebuild: new node written
  input  logic                      engine_side,
  input  logic [SLOT_BITS-1:0]      engine_slot,
  input  node_t                     engine_node,
  output logic                      visit_first,
  output logic                      release_old,
  output logic                      path_valid,
  output logic                      path_left,
  output logic [8:0]                path_size,
  output logic [8:0]                path_count
);

  localparam int SLOT_COUNT = 1 << LEVEL;

  // TOKEN REGISTER
  token_t token;
  token_t token_held;
  logic   token_valid;
  logic   token_clk;

  obe_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_in.valid),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= token_in.valid;
    end
  end

  always_ff @(posedge token_clk) begin
    token_held <= token_in;
  end

  always_comb begin
    token = token_held;
    token.valid = token_valid;
  end

  // NODE READ
  // A rebuild read of the node in the old-node entry takes the entry, because the node's slot may
  // already hold a new node.
  node_t [1:0][SLOT_COUNT-1:0] nodes;
  node_t stored_node;
  node_t node;
  logic  entry_hit;

  // READ SELECT COPIES
  // Each quarter of the read multiplexer takes its own copy of the token's side and slot, loaded
  // with the token, so that no one register drives every bit of it through a buffer tree (about
  // 165 ps at level 3). The keep attribute stops synthesis from merging the copies.
  localparam int NODE_BITS = $bits(node_t);
  localparam int READ_GROUPS = 4;
  logic [NODE_BITS-1:0] read_bits;

  for (genvar group = 0; group < READ_GROUPS; group++) begin : g_read
    localparam int LOW = group * NODE_BITS / READ_GROUPS;
    localparam int HIGH = (group + 1) * NODE_BITS / READ_GROUPS - 1;
    (* keep *)
    logic                 read_side;
    logic [NODE_BITS-1:0] selected;

    always_ff @(posedge token_clk) begin
      read_side <= token_in.uop.side;
    end

    read_side_copy: assert property (@(posedge clk) disable iff (!rst_n) token_valid |-> read_side == token.uop.side);

    if (LEVEL == 0) begin : g_root
      assign selected = nodes[read_side][0];
    end else begin : g_slot
      (* keep *)
      logic [LEVEL-1:0] read_slot;

      always_ff @(posedge token_clk) begin
        read_slot <= token_in.slot[LEVEL-1:0];
      end

      read_slot_copy: assert property (@(posedge clk) disable iff (!rst_n)
        token_valid |-> read_slot == token.slot[LEVEL-1:0]);

      assign selected = nodes[read_side][read_slot];
    end

    assign read_bits[HIGH:LOW] = selected[HIGH:LOW];
  end

  assign stored_node = node_t'(read_bits);

  // OLD-NODE ENTRY
  logic                 entry_valid;
  logic                 entry_side;
  logic [SLOT_BITS-1:0] entry_slot;
  node_t                entry_node;
  logic                 engine_read;
  logic                 entry_clk;

  assign entry_hit = entry_valid && (token.uop.kind == UOP_TRAVERSE) && (entry_side == token.uop.side)
                     && ((entry_slot & slot_mask(LEVEL)) == (token.slot & slot_mask(LEVEL)));
  assign node = entry_hit ? entry_node : stored_node;

  always_ff @(posedge clk) begin
    if (!rst_n || entry_clear) begin
      entry_valid <= 1'b0;
    end else if (engine_read) begin
      entry_valid <= 1'b1;
    end
  end

  obe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (engine_read),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_side <= token.uop.side;
    entry_slot <= token.slot;
    entry_node <= node;
  end

  // STAGE
  logic       stage_write_en;
  node_t      stage_write_node;
  log_entry_t log_entry;
  logic       log_valid;

  obe_tree_stage #(
    .LEVEL (LEVEL)
  ) u_stage (
    .token                    (token),
    .node                     (node),
    .root_present             (root_present[token.uop.side]),
    .side_count               (side_count[token.uop.side]),
    .flush                    (flush),
    .entry_hit                (entry_hit),
    .freeze                   (undo_freeze),
    .free_valid               (free_valid[token.uop.side]),
    .free_slot                (free_slot[token.uop.side]),
    .token_next               (token_out),
    .read_en_below            (read_en_below),
    .read_slot_below          (read_slot_below),
    .read_hit_below           (read_hit_below),
    .bypass_below_valid       (bypass_below_valid),
    .bypass_below_side        (bypass_below_side),
    .bypass_below_slot        (bypass_below_slot),
    .write_en                 (stage_write_en),
    .write_node               (stage_write_node),
    .log_entry                (log_entry),
    .log_valid                (log_valid),
    .take_below               (take_below),
    .take_own                 (take_own),
    .free_own                 (free_own),
    .free_below               (free_below),
    .free_below_slot          (free_below_slot),
    .count_write              (count_write),
    .count_next               (count_next),
    .engine_read              (engine_read),
    .visit_first              (visit_first),
    .release_old              (release_old),
    .path_valid               (path_valid),
    .path_left                (path_left),
    .path_size                (path_size),
    .path_count               (path_count)
  );

  assign stage_side = token.uop.side;
  assign stage_slot = token.slot;

  // UNDO LOG
  obe_undo_log #(
    .DEPTH (10 - LEVEL),
    .WIDTH (LOG_ENTRY_BITS)
  ) u_log (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .freeze         (undo_freeze),
    .pop            (undo_pop),
    .entry_valid    (log_valid),
    .entry          (log_entry),
    .youngest_valid (undo_valid),
    .youngest       (undo_entry)
  );

  // NODE WRITE
  // A restore takes the write port in the cycles of a flush, when no stage writes. Rebuild writes
  // come while only rebuild micro-operations are in the tree, and those write nothing.
  logic                 write_en;
  logic                 write_side;
  logic [SLOT_BITS-1:0] write_slot;
  node_t                write_node;

  always_comb begin
    if (undo_pop) begin
      write_en = undo_valid && undo_entry.restore;
      write_side = undo_entry.side;
      write_slot = undo_entry.slot;
      write_node = undo_entry.old_node;
    end else if (engine_write_en) begin
      write_en = 1'b1;
      write_side = engine_side;
      write_slot = engine_slot;
      write_node = engine_node;
    end else begin
      write_en = stage_write_en;
      write_side = token.uop.side;
      write_slot = token.slot;
      write_node = stage_write_node;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_node
      logic load;
      logic node_clk;

      assign load = write_en && (write_side == 1'(side)) && ((write_slot & slot_mask(LEVEL)) == SLOT_BITS'(slot));

      obe_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
      );

      node_t stored;

      always_ff @(posedge node_clk) begin
        stored <= mask_node(write_node, LEVEL);
      end

      assign nodes[side][slot] = stored;
    end
  end

endmodule
