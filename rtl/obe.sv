// Balanced-tree price-level order book engine, one instrument, bid and ask.
module obe
  import obe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // INGRESS
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,

  // RESULT
  output logic         res_valid,
  output logic [127:0] res_data,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  uop_t     issue_uop;
  uop_t     resolve_uop;
  outcome_t resolve_outcome;
  logic     flush;
  logic     flush_cancel;
  logic     book_clear;
  logic     tree_busy;
  logic     tree_idle;
  logic        rebuild_start;
  logic [1:0]  rebuild_cause;
  logic        rebuild_side;
  logic [15:0] rebuild_tick;
  logic [1:0]  give_up_clear;
  logic        rebuilt;
  logic        rebuild_decided;
  logic        rebuild_passed;


  logic       enable;
  logic       clear_request;
  logic       clear_done;
  logic       count_update;
  logic       count_query;
  logic       count_refusal;
  logic       count_error;
  logic       count_rebalance;
  logic [1:0] level_added;
  logic [1:0] level_removed;
  logic       levels_cleared;
  logic       queue_empty;
  logic       engine_idle;

  // ENGINE RESET
  // The engine takes core_rst_n one cycle late through these flops, so that the port reaches no
  // output and no other register. Every copy samples the port at the same edge: copy 0 serves
  // ordering and the top, copy 1 the tree, copy 2 the register port, and copies 3 to 10 the free
  // maps of tree levels 1 to 8, whose clock gates take the reset into their enables.
  localparam int RESET_COPIES = 3 + (LEVELS - 1);

  logic [RESET_COPIES-1:0] reset_copy;
  logic                    engine_rst_n;
  logic                    tree_rst_n;
  logic                    register_rst_n;
  logic [LEVELS-1:1]       map_rst_n;

  obe_reset_retime #(
    .COPIES (RESET_COPIES)
  ) u_core_reset (
    .clk        (core_clk),
    .port_rst_n (core_rst_n),
    .rst_n      (reset_copy)
  );

  assign engine_rst_n = reset_copy[0];
  assign tree_rst_n = reset_copy[1];
  assign register_rst_n = reset_copy[2];
  assign map_rst_n = reset_copy[RESET_COPIES-1:3];

  // TREE ACTIVITY
  // The tree stages never stall, so a micro-operation leaves resolve ten cycles after it is taken.
  logic [9:0] tree_taken;

  always_ff @(posedge core_clk) begin
    if (!engine_rst_n) begin
      tree_taken <= '0;
    end else begin
      tree_taken <= {tree_taken[8:0], issue_uop.valid && !tree_busy};
    end
  end

  assign tree_idle = tree_taken == '0;

  // ORDERING
  obe_order u_order (
    .clk             (core_clk),
    .rst_n           (engine_rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .issue_uop       (issue_uop),
    .flush           (flush),
    .flush_cancel    (flush_cancel),
    .rebuild_start   (rebuild_start),
    .rebuild_cause   (rebuild_cause),
    .rebuild_side    (rebuild_side),
    .rebuild_tick    (rebuild_tick),
    .give_up_clear   (give_up_clear),
    .rebuild_decided (rebuild_decided),
    .rebuild_passed  (rebuild_passed),
    .book_clear      (book_clear),
    .tree_busy       (tree_busy),
    .tree_idle       (tree_idle),
    .resolve_uop     (resolve_uop),
    .resolve_outcome (resolve_outcome),
    .enable          (enable),
    .clear_request   (clear_request),
    .clear_done      (clear_done),
    .count_update    (count_update),
    .count_query     (count_query),
    .count_refusal   (count_refusal),
    .count_error     (count_error),
    .count_rebalance (count_rebalance),
    .level_added     (level_added),
    .level_removed   (level_removed),
    .levels_cleared  (levels_cleared),
    .queue_empty     (queue_empty),
    .engine_idle     (engine_idle)
  );

  // TREE
  obe_tree u_tree (
    .clk             (core_clk),
    .rst_n           (tree_rst_n),
    .map_rst_n       (map_rst_n),
    .scan_en         (scan_en),
    .issue_uop       (issue_uop),
    .flush           (flush),
    .flush_cancel    (flush_cancel),
    .clear           (book_clear),
    .busy            (tree_busy),
    .rebuild_start   (rebuild_start),
    .rebuild_cause   (rebuild_cause),
    .rebuild_side    (rebuild_side),
    .rebuild_tick    (rebuild_tick),
    .give_up_clear   (give_up_clear),
    .rebuilt         (rebuilt),
    .rebuild_decided (rebuild_decided),
    .rebuild_passed  (rebuild_passed),
    .resolve_uop     (resolve_uop),
    .resolve_outcome (resolve_outcome)
  );

  // REBALANCES
  // Unlinks come from resolve and rebuilds from the engine, which runs only while ingress is
  // held, so the two never meet in one cycle.
  logic rebalance_event;

  assign rebalance_event = count_rebalance || rebuilt;

  // REGISTERS
  obe_registers u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (register_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .clear_request   (clear_request),
    .clear_done      (clear_done),
    .count_update    (count_update),
    .count_query     (count_query),
    .count_refusal   (count_refusal),
    .count_error     (count_error),
    .count_rebalance (rebalance_event),
    .level_added     (level_added),
    .level_removed   (level_removed),
    .levels_cleared  (levels_cleared),
    .queue_empty     (queue_empty),
    .engine_idle     (engine_idle)
  );

  // Scan chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
