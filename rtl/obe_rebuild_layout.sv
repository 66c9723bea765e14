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

  // A range is held relative to its lowest key: the key's index within it, its width and the
  // index of its middle key, which each stage finds for the level below while it compares.
  typedef struct packed {
    logic       valid;
    logic [8:0] index;
    logic [8:0] span;
    logic [8:0] middle;
    logic       at_end;
    logic       done;
    logic [3:0] level;
    logic [8:0] count;
    logic       left;
    logic       right;
  } place_t;

  // MIDDLE KEY
  // A range takes its middle key, the upper of two middles, so that its left part holds the
  // extra key. The range at a packed end gives the other part as many keys as fit one level
  // lower and keeps the rest. The width less one comes in separately, so that a caller can form
  // it in the same adder as the width.
  function automatic logic [8:0] middle_of(logic [7:0] half, logic [8:0] span_less_one, logic at_end,
                                           logic [1:0] pack, logic [8:0] room);
    logic [8:0] other;
    /* verilator lint_off UNSIGNED */
    other = (span_less_one < room) ? span_less_one : room;
    /* verilator lint_on UNSIGNED */
    if (at_end && pack == PACK_LEFT) begin
      middle_of = other;
    end else if (at_end && pack == PACK_RIGHT) begin
      middle_of = span_less_one - other;
    end else begin
      middle_of = {1'b0, half};
    end
  endfunction

  function automatic logic [8:0] room_of(int level);
    room_of = (level < LEVELS - 1) ? 9'((1 << (LEVELS - 2 - level)) - 1) : 9'd0;
  endfunction

  // ENTRY
  logic [8:0] top_room;

  always_comb begin
    top_room = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (top == 4'(level)) begin
        top_room = room_of(level);
      end
    end
  end

  place_t [LEVELS:0] place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place[0].valid <= 1'b0;
    end else begin
      place[0].valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    place[0].index <= in_index;
    place[0].span <= size;
    place[0].middle <= middle_of(size[8:1], size - 9'd1, packing != 2'd0, packing, top_room);
    place[0].at_end <= packing != 2'd0;
    place[0].done <= 1'b0;
    place[0].level <= '0;
    place[0].count <= '0;
    place[0].left <= 1'b0;
    place[0].right <= 1'b0;
  end

  // LEVEL STAGES
  // The compare uses registers only, and both ways down are prepared beside it.
  for (genvar level = 0; level < LEVELS; level++) begin : g_stage
    localparam logic [8:0] ROOM_BELOW = room_of(level + 1);

    place_t     here;
    place_t     next;
    logic       active;
    logic       left_end;
    logic       right_end;
    logic [8:0] right_span;
    logic [8:0] right_span_less_one;
    logic [8:0] right_index;
    logic [8:0] left_middle;
    logic [8:0] right_middle;

    assign here = place[level];
    /* verilator lint_off UNSIGNED */
    assign active = here.valid && !here.done && (4'(level) >= top);
    /* verilator lint_on UNSIGNED */

    assign left_end = here.at_end && packing == PACK_RIGHT;
    assign right_end = here.at_end && packing == PACK_LEFT;
    assign right_span = here.span + ~here.middle;
    assign right_span_less_one = here.span + ~here.middle + 9'h1ff;
    assign right_index = here.index + ~here.middle;
    assign left_middle = middle_of(here.middle[8:1], here.middle - 9'd1, left_end, packing, ROOM_BELOW);
    assign right_middle = middle_of(right_span[8:1], right_span_less_one, right_end, packing, ROOM_BELOW);

    always_comb begin
      next = here;
      if (active && here.index == here.middle) begin
        next.done = 1'b1;
        next.level = 4'(level);
        next.count = here.middle;
        next.left = here.middle != '0;
        next.right = right_span != '0;
      end else if (active && here.index < here.middle) begin
        next.span = here.middle;
        next.middle = left_middle;
        next.at_end = left_end;
      end else if (active) begin
        next.index = right_index;
        next.span = right_span;
        next.middle = right_middle;
        next.at_end = right_end;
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
