// Place of one key in the balanced layout of a rebuild, found one level a stage.
module obe_rebuild_layout
  import obe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] top,          // held for the whole rebuild
  input  logic [8:0] size,
  input  logic [1:0] packing,
  input  logic       in_valid,
  input  logic [8:0] in_index,     // key index in ascending order
  output logic       out_valid,
  output logic [3:0] out_level,
  output logic [8:0] out_count,    // keys of its left part
  output logic       out_left,     // it has a left child
  output logic       out_right
);

  localparam logic [1:0] PACK_LEFT = 2'd1;
  localparam logic [1:0] PACK_RIGHT = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [8:0] index;
    logic [8:0] low;
    logic [8:0] high;
    logic       at_end;
    logic       done;
    logic [3:0] level;
    logic [8:0] count;
    logic       left;
    logic       right;
  } place_t;

  place_t [LEVELS:0] place;

  always_comb begin
    place[0] = '0;
    place[0].valid = in_valid;
    place[0].index = in_index;
    place[0].high = size;
    place[0].at_end = packing != 2'd0;
  end

  // LEVEL STAGES
  // A range takes its middle key, the upper of two middles, so that its left part holds the
  // extra key. The range at a packed end gives the other part as many keys as fit one level
  // lower and keeps the rest.
  for (genvar level = 0; level < LEVELS; level++) begin : g_stage
    localparam logic [8:0] ROOM = (level < LEVELS - 1) ? 9'((1 << (LEVELS - 2 - level)) - 1) : 9'd0;

    place_t     here;
    place_t     next;
    logic [8:0] span;
    logic [8:0] other;
    logic [8:0] middle;
    logic       active;

    assign here = place[level];
    assign span = here.high - here.low;
    /* verilator lint_off UNSIGNED */
    assign other = ((span - 9'd1) < ROOM) ? span - 9'd1 : ROOM;
    /* verilator lint_on UNSIGNED */
    /* verilator lint_off UNSIGNED */
    assign active = here.valid && !here.done && (4'(level) >= top);
    /* verilator lint_on UNSIGNED */

    always_comb begin
      if (here.at_end && packing == PACK_LEFT) begin
        middle = here.low + other;
      end else if (here.at_end && packing == PACK_RIGHT) begin
        middle = here.high - 9'd1 - other;
      end else begin
        middle = here.low + {1'b0, span[8:1]};
      end

      next = here;
      if (active && here.index == middle) begin
        next.done = 1'b1;
        next.level = 4'(level);
        next.count = middle - here.low;
        next.left = middle != here.low;
        next.right = (middle + 9'd1) != here.high;
      end else if (active && here.index < middle) begin
        next.high = middle;
        next.at_end = here.at_end && packing == PACK_RIGHT;
      end else if (active) begin
        next.low = middle + 9'd1;
        next.at_end = here.at_end && packing == PACK_LEFT;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        place[level + 1].valid <= 1'b0;
      end else begin
        place[level + 1].valid <= next.valid;
      end
    end

    always_ff @(posedge clk) begin
      place[level + 1][$bits(place_t)-2:0] <= next[$bits(place_t)-2:0];
    end
  end

  assign out_valid = place[LEVELS].valid;
  assign out_level = place[LEVELS].level;
  assign out_count = place[LEVELS].count;
  assign out_left = place[LEVELS].left;
  assign out_right = place[LEVELS].right;

endmodule
