// Tree level held in SRAM macros, both sides, with its bypass, stage and undo log.
module obe_macro_level
  import obe_pkg::*;
  import obe_tree_pkg::*;
#(
  parameter int LEVEL = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      flush,
  input  token_t                    token_in,
  input  logic                      read_en_in,          // from the level above, addressed at the edge
  input  logic [SLOT_BITS-1:0]      read_slot_in,
  input  logic                      read_hit_in,         // the read is served by the bypass
  output logic                      bypass_next_valid,   // bypass entry after this edge, for the level above
  output logic                      bypass_next_side,
  output logic [SLOT_BITS-1:0]      bypass_next_slot,
  output token_t                    token_out,
  output logic                      read_en_below,
  output logic [SLOT_BITS-1:0]      read_slot_below,
  output logic                      read_hit_below,
  input  logic                      bypass_below_valid,
  input  logic                      bypass_below_side,
  input  logic [SLOT_BITS-1:0]      bypass_below_slot,
  input  logic [1:0]                free_valid,          // next free slot of the level below, per side
  input  logic [1:0][SLOT_BITS-1:0] free_slot,
  input  logic                      undo_freeze,
  input  logic                      undo_pop,
  output logic                      undo_valid,
  output log_entry_t                undo_entry,
  output logic                      take_below,
  output logic                      free_own,
  output logic                      free_below,
  output logic [SLOT_BITS-1:0]      free_below_slot,
  output logic                      stage_side,
  output logic [SLOT_BITS-1:0]      stage_slot,
  output logic                      count_write,         // level 0 only
  output logic [SIZE_BITS-1:0]      count_next,
  input  logic [1:0][SIZE_BITS-1:0] side_count,
  input  logic                      entry_clear,         // rebuild: bypass entry emptied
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

  // MACRO ORGANIZATION
  // Levels 7 and 8 are split into banks on the low slot bits, and the side is the top word
  // address bit. Level 4 uses the lower half of its macro.
  localparam int BANK_BITS = (LEVEL == 8) ? 2 : ((LEVEL == 7) ? 1 : 0);
  localparam int BANKS = 1 << BANK_BITS;
  localparam int WORDS = (LEVEL <= 5) ? 64 : 128;
  localparam int ADDRESS_BITS = (LEVEL <= 5) ? 6 : 7;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [ADDRESS_BITS-1:0] word_address(logic side, logic [SLOT_BITS-1:0] slot);
    return ADDRESS_BITS'({side, slot[LEVEL-1:BANK_BITS]});
  endfunction

  function automatic logic bank_selected(logic [SLOT_BITS-1:0] slot, int bank);
    return (slot & SLOT_BITS'(BANKS - 1)) == SLOT_BITS'(bank);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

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

  // MACROS
  logic                 write_en;
  logic                 write_side;
  logic [SLOT_BITS-1:0] write_slot;
  node_t                write_node;
  logic [63:0]          read_data [BANKS];
  logic [63:0]          bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    obe_sram #(
      .WORDS        (WORDS),
      .ADDRESS_BITS (ADDRESS_BITS)
    ) u_sram (
      .clk           (clk),
      .read_en       (read_en_in && bank_selected(read_slot_in, bank)),
      .read_address  (word_address(token_in.uop.side, read_slot_in)),
      .read_data     (read_data[bank]),
      .write_en      (write_en && bank_selected(write_slot, bank)),
      .write_address (word_address(write_side, write_slot)),
      .write_data    (pack_node(write_node))
    );
  end

  if (BANKS == 1) begin : g_single
    assign bank_data = read_data[0];
  end else begin : g_banked
    logic [BANK_BITS-1:0] read_bank;

    always_ff @(posedge clk) begin
      read_bank <= read_slot_in[BANK_BITS-1:0];
    end

    assign bank_data = read_data[read_bank];
  end

  // BYPASS
  // The word written at an edge is not seen by the read addressed at that same edge, so the last
  // write is kept and replaces the macro's word when the addresses match. During a rebuild the
  // entry is the old node that the traversal read last, rebuild writes leave it alone, and it is
  // emptied before ordinary operations read the level again.
  logic                 bypass_valid;
  logic                 bypass_side;
  logic [SLOT_BITS-1:0] bypass_slot;
  node_t                bypass_node;
  logic                 bypass_clk;
  logic                 bypass_hit;
  logic                 bypass_load;
  logic                 engine_read;
  logic                 stage_or_undo_write;
  logic                 local_side;         // restore or stage write
  logic [SLOT_BITS-1:0] local_slot;
  node_t                local_node;
  node_t                node;

  assign bypass_load = stage_or_undo_write || engine_read;

  always_ff @(posedge clk) begin
    if (!rst_n || entry_clear) begin
      bypass_valid <= 1'b0;
    end else if (bypass_load) begin
      bypass_valid <= 1'b1;
    end
  end

  obe_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (stage_or_undo_write) begin
      bypass_side <= local_side;
      bypass_slot <= local_slot;
      bypass_node <= local_node;
    end else begin
      bypass_side <= token.uop.side;
      bypass_slot <= token.slot;
      bypass_node <= node;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else begin
      bypass_hit <= read_hit_in;
    end
  end

  assign bypass_next_valid = !entry_clear && (bypass_load || bypass_valid);
  assign bypass_next_side = stage_or_undo_write ? local_side : (engine_read ? token.uop.side : bypass_side);
  assign bypass_next_slot = stage_or_undo_write ? local_slot : (engine_read ? token.slot : bypass_slot);
  assign node = bypass_hit ? bypass_node : mask_node(unpack_node(bank_data), LEVEL);

  // STAGE
  logic       stage_write_en;
  node_t      stage_write_node;
  log_entry_t log_entry;
  logic       log_valid;
  logic       unused_take_own;

  obe_tree_stage #(
    .LEVEL (LEVEL)
  ) u_stage (
    .token                    (token),
    .node                     (node),
    .root_present             (1'b1),
    .side_count               (side_count[token.uop.side]),
    .flush                    (flush),
    .entry_hit                (bypass_hit),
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
    .take_own                 (unused_take_own),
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

  // WRITE PORT
  // A restore takes the write port in the cycles of a flush, when no stage writes. Rebuild writes
  // come while only rebuild micro-operations are in the tree, and those write nothing. The bypass
  // entry takes its word from the restore or the stage alone, so that no path runs from the
  // engine's write port into the bypass match of the level above.
  assign stage_or_undo_write = undo_pop ? (undo_valid && undo_entry.restore) : (stage_write_en && !engine_write_en);
  assign local_side = undo_pop ? undo_entry.side : token.uop.side;
  assign local_slot = undo_pop ? undo_entry.slot : token.slot;
  assign local_node = undo_pop ? undo_entry.old_node : stage_write_node;

  always_comb begin
    if (engine_write_en && !undo_pop) begin
      write_en = 1'b1;
      write_side = engine_side;
      write_slot = engine_slot;
      write_node = mask_node(engine_node, LEVEL);
    end else begin
      write_en = stage_or_undo_write;
      write_side = local_side;
      write_slot = local_slot;
      write_node = local_node;
    end
  end

endmodule
