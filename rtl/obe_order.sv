// Ordering unit: queue, issue, resolve and result of the order book engine.
module obe_order
  import obe_pkg::*;
  import obe_order_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS AND RESULT PORTS
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,
  output logic         res_valid,
  output logic [127:0] res_data,

  // TREE
  output uop_t         issue_uop,
  output logic         flush,
  output logic         flush_cancel,
  output logic         rebuild_start,
  output logic [1:0]   rebuild_cause,
  output logic         rebuild_side,
  output logic [15:0]  rebuild_tick,
  output logic [1:0]   give_up_clear,
  input  logic         rebuild_decided,
  input  logic         rebuild_passed,
  output logic         book_clear,
  input  logic         tree_busy,
  input  logic         tree_idle,
  input  uop_t         resolve_uop,
  input  outcome_t     resolve_outcome,


  // REGISTERS
  input  logic         enable,
  input  logic         clear_request,
  output logic         clear_done,
  output logic         count_update,
  output logic         count_query,
  output logic         count_refusal,
  output logic         count_error,
  output logic         count_rebalance,
  output logic [1:0]   level_added,
  output logic [1:0]   level_removed,
  output logic         levels_cleared,
  output logic         queue_empty,
  output logic         engine_idle
);

  // QUEUE TO ISSUE
  logic                        issue_available;
  operation_t                  issue_entry;
  logic                        issue_probe;
  logic [QUEUE_INDEX_BITS-1:0] issue_index;
  logic                        issue_take;
  logic                        issue_rank0;

  // RESOLVE TO ISSUE AND QUEUE
  logic [QUEUE_INDEX_BITS-1:0] flush_index;
  logic                        flush_self;
  logic                        rank0_follows;
  logic                        mark_set;
  logic                        mark_clear;
  logic                        replay_wait;
  logic                        pass_resolved;
  logic                        pass_side;
  logic                        pass_empty;
  logic [15:0]                 pass_tick;
  logic                        beat_held;
  level_t                      best_bid;
  level_t                      best_ask;

  logic                        unused_update_done;
  logic                        refusal_rewind;
  logic [QUEUE_INDEX_BITS-1:0] refusal_index;

  // RESOLVE TO RESULT
  logic                        record_valid;
  record_t                     record;
  logic [QUEUE_INDEX_BITS-1:0] result_index;
  beat_fields_t                result_fields;
  logic                        result_done;

  obe_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .enable          (enable),
    .issue_available (issue_available),
    .issue_entry     (issue_entry),
    .issue_probe     (issue_probe),
    .issue_index     (issue_index),
    .issue_take      (issue_take),
    .issue_rank0     (issue_rank0),
    .rewind          (flush || refusal_rewind),
    .rewind_after    (refusal_rewind ? refusal_index : flush_index),
    .rewind_self     (refusal_rewind || flush_self),
    .resolve_index   (resolve_uop.queue_index),
    .resolve_rank0   (rank0_follows),
    .mark_set        (mark_set),
    .mark_clear      (mark_clear),
    .result_index    (result_index),
    .result_fields   (result_fields),
    .result_done     (result_done),
    .queue_empty     (queue_empty)
  );

  obe_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_available (issue_available),
    .issue_entry     (issue_entry),
    .issue_probe     (issue_probe),
    .issue_index     (issue_index),
    .issue_take      (issue_take),
    .issue_rank0     (issue_rank0),
    .issue_uop       (issue_uop),
    .tree_busy       (tree_busy),
    .tree_idle       (tree_idle),
    .resolve_valid   (resolve_uop.valid),
    .flush           (flush),
    .best_bid        (best_bid),
    .best_ask        (best_ask),
    .pass_resolved   (pass_resolved),
    .pass_side       (pass_side),
    .pass_empty      (pass_empty),
    .pass_tick       (pass_tick),
    .beat_held       (beat_held),
    .replay_wait     (replay_wait),
    .clear_request   (clear_request),
    .book_clear      (book_clear),
    .clear_done      (clear_done)
  );

  obe_resolve u_resolve (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .resolve_uop     (resolve_uop),
    .resolve_outcome (resolve_outcome),
    .book_clear      (book_clear),
    .flush           (flush),
    .flush_cancel    (flush_cancel),
    .rebuild_start   (rebuild_start),
    .rebuild_cause   (rebuild_cause),
    .rebuild_side    (rebuild_side),
    .rebuild_tick    (rebuild_tick),
    .give_up_clear   (give_up_clear),
    .rebuild_decided (rebuild_decided),
    .rebuild_passed  (rebuild_passed),
    .refusal_rewind  (refusal_rewind),
    .refusal_index   (refusal_index),
    .squash          (replay_wait),
    .rank0_follows   (rank0_follows),
    .flush_index     (flush_index),
    .flush_self      (flush_self),
    .mark_set        (mark_set),
    .mark_clear      (mark_clear),
    .pass_resolved   (pass_resolved),
    .pass_side       (pass_side),
    .pass_empty      (pass_empty),
    .pass_tick       (pass_tick),
    .beat_held       (beat_held),
    .best_bid        (best_bid),
    .best_ask        (best_ask),
    .level_added     (level_added),
    .level_removed   (level_removed),
    .levels_cleared  (levels_cleared),
    .update_done     (unused_update_done),
    .count_update    (count_update),
    .count_query     (count_query),
    .count_refusal   (count_refusal),
    .count_error     (count_error),
    .count_rebalance (count_rebalance),
    .record_valid    (record_valid),
    .record          (record)
  );

  obe_result u_result (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record          (record),
    .result_index    (result_index),
    .fields          (result_fields),
    .best_bid        (best_bid),
    .best_ask        (best_ask),
    .result_done     (result_done),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

  // ENGINE IDLE
  // The queue term is not registered again here, so that bit 1 of STATUS falls at the edge that
  // accepts an operation, together with bit 0.
  logic tree_quiet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_quiet_q <= 1'b1;
    end else begin
      tree_quiet_q <= tree_idle && !tree_busy;
    end
  end

  assign engine_idle = queue_empty && tree_quiet_q;

endmodule
