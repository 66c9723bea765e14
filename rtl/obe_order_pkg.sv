// Types shared by the stages of the ordering unit.
package obe_order_pkg;

  import obe_pkg::*;

  // QUEUE ENTRY
  typedef struct packed {
    logic [2:0]  opcode;    // as received
    logic        side;
    logic [15:0] tick;
    logic [23:0] operand;   // quantity, or the rank of a query
    logic        bad;
  } operation_t;

  typedef struct packed {
    operation_t operation;
    logic [7:0] tag;
  } entry_t;

  // ENTRY FIELDS FOR THE RESULT BEAT
  typedef struct packed {
    logic [7:0] tag;
    logic [2:0] opcode;
    logic       side;
    logic [8:0] rank;
  } beat_fields_t;

  // LEVEL OF ONE SIDE
  // Tick and quantity are held at zero while empty, so a beat can take them as they are.
  typedef struct packed {
    logic        empty;
    logic [15:0] tick;
    logic [23:0] qty;
  } level_t;

  localparam level_t NO_LEVEL = {1'b1, 16'd0, 24'd0};   // empty, tick, quantity

  // RESOLVED OPERATION WAITING FOR ITS BEAT
  typedef struct packed {
    logic [QUEUE_INDEX_BITS-1:0] queue_index;
    logic                        query;
    logic [2:0]                  status;
    level_t                      level;        // level found by a query
  } record_t;

  // CAUSES OF REBUILD ENGINE WORK
  localparam logic [1:0] CAUSE_ATTACH  = 2'd0;
  localparam logic [1:0] CAUSE_REFUSAL = 2'd1;
  localparam logic [1:0] CAUSE_SHRINK  = 2'd2;

  // KEY ORDER
  function automatic logic better(logic side, logic [15:0] tick, logic [15:0] than);
    return side_key(side, tick) < side_key(side, than);
  endfunction

endpackage
