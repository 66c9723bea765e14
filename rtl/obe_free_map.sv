// Free slots of one level, both sides, with the next two free slots of each side kept ready.
module obe_free_map #(
  parameter int SLOT_COUNT = 256,
  parameter int INDEX_BITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,          // every slot free
  input  logic                       take,           // the first ready slot of take_side is used
  input  logic                       take_side,
  input  logic [1:0]                 release_en,     // used slots become free, two ports
  input  logic [1:0]                 release_side,
  input  logic [1:0][INDEX_BITS-1:0] release_slot,
  input  logic [1:0]                 claim_en,       // free slots are used again by a restore, two ports
  input  logic [1:0]                 claim_side,
  input  logic [1:0][INDEX_BITS-1:0] claim_slot,
  output logic [1:0]                 next_valid,
  output logic [1:0][INDEX_BITS-1:0] next_slot,
  output logic [1:0][INDEX_BITS:0]   free_count
);

  // Every free slot is in exactly one place: the map of its side or one of that side's two ready
  // registers. One take a cycle at most reaches a level, so one refill a cycle, given to the side
  // that needs it most, keeps both sides ready.
  logic [1:0][SLOT_COUNT-1:0] free;
  logic [1:0]                 first_valid;
  logic [1:0][INDEX_BITS-1:0] first_slot;
  logic [1:0]                 second_valid;
  logic [1:0][INDEX_BITS-1:0] second_slot;
  logic                       claiming;

  assign next_valid = first_valid;
  assign next_slot = first_slot;
  assign claiming = |claim_en;

  // REFILL CHOICE
  // The choice uses only registers, so it does not wait for the take. A claim takes the clear
  // ports, so it stops the refill for that cycle.
  logic [1:0] candidate;
  logic       refill;
  logic       refill_side;

  for (genvar side = 0; side < 2; side++) begin : g_candidate
    assign candidate[side] = !second_valid[side] && (|free[side]) && !claiming;
  end

  assign refill_side = candidate[1] && (!candidate[0] || (first_valid[0] && !first_valid[1]));
  assign refill = |candidate;

  logic                  found;
  logic [INDEX_BITS-1:0] found_slot;

  obe_tree_find_first #(
    .WIDTH      (SLOT_COUNT),
    .INDEX_BITS (INDEX_BITS)
  ) u_find (
    .bits  (free[refill_side]),
    .found (found),
    .index (found_slot)
  );

  // CLAIMS
  // A claimed slot is either in a ready register or in the map.
  logic [1:0]      claim_in_map;
  logic [1:0][1:0] claim_first;      // by port, then side
  logic [1:0][1:0] claim_second;

  for (genvar port = 0; port < 2; port++) begin : g_claim
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign claim_first[port][side] = claim_en[port] && (claim_side[port] == 1'(side)) && first_valid[side]
        && (first_slot[side] == claim_slot[port]);
      assign claim_second[port][side] = claim_en[port] && (claim_side[port] == 1'(side)) && second_valid[side]
        && (second_slot[side] == claim_slot[port]);
    end
    assign claim_in_map[port] = claim_en[port] && !(|claim_first[port]) && !(|claim_second[port]);
  end

  // DIRECT RELEASE
  // A release into a side with no ready slot becomes its first ready slot at once, so that an
  // add in the next slot can attach below a pointer that the release has just cleared.
  logic [1:0] direct;                  // by port

  for (genvar port = 0; port < 2; port++) begin : g_direct
    if (port == 0) begin : g_first_port
      assign direct[port] = release_en[port] && !first_valid[release_side[port]];
    end else begin : g_second_port
      assign direct[port] = release_en[port] && !first_valid[release_side[port]]
        && !(direct[0] && (release_side[0] == release_side[port]));
    end
  end

  // DECODERS
  logic [1:0][SLOT_COUNT-1:0] set_decoded;     // by port
  logic [1:0][SLOT_COUNT-1:0] clear_decoded;   // claim ports, refill on port 0 when no claim
  logic [1:0]                 clear_en;
  logic [1:0]                 clear_side;

  assign clear_en[0] = claim_in_map[0] || (refill && found);
  assign clear_side[0] = claiming ? claim_side[0] : refill_side;
  assign clear_en[1] = claim_in_map[1];
  assign clear_side[1] = claim_side[1];

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_decode
    assign set_decoded[0][slot] = release_slot[0] == INDEX_BITS'(slot);
    assign set_decoded[1][slot] = release_slot[1] == INDEX_BITS'(slot);
    assign clear_decoded[0][slot] = (claiming ? claim_slot[0] : found_slot) == INDEX_BITS'(slot);
    assign clear_decoded[1][slot] = claim_slot[1] == INDEX_BITS'(slot);
  end

  // MAPS
  for (genvar side = 0; side < 2; side++) begin : g_map
    logic [1:0] set_here;
    logic [1:0] clear_here;
    logic       map_enable;
    logic       map_clk;

    for (genvar port = 0; port < 2; port++) begin : g_port
      assign set_here[port] = release_en[port] && !direct[port] && (release_side[port] == 1'(side));
      assign clear_here[port] = clear_en[port] && (clear_side[port] == 1'(side));
    end

    assign map_enable = !rst_n || clear || (|set_here) || (|clear_here);

    obe_clock_gate u_gate (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    // Reset and clear leave slots 0 and 1 ready.
    logic [SLOT_COUNT-1:0] map;

    always_ff @(posedge map_clk) begin
      if (!rst_n || clear) begin
        map <= ~SLOT_COUNT'(3);
      end else begin
        map <= (set_decoded[0] & {SLOT_COUNT{set_here[0]}})
             | (set_decoded[1] & {SLOT_COUNT{set_here[1]}})
             | (map & ~(clear_decoded[0] & {SLOT_COUNT{clear_here[0]}})
                    & ~(clear_decoded[1] & {SLOT_COUNT{clear_here[1]}}));
      end
    end

    assign free[side] = map;

    // READY SLOTS
    logic                  refill_here;
    logic                  direct_here;
    logic [INDEX_BITS-1:0] direct_slot;
    logic                  lose_first;
    logic                  lose_second;

    assign refill_here = refill && found && (refill_side == 1'(side));
    assign direct_here = (direct[0] && (release_side[0] == 1'(side))) || (direct[1] && (release_side[1] == 1'(side)));
    assign direct_slot = (direct[0] && (release_side[0] == 1'(side))) ? release_slot[0] : release_slot[1];
    assign lose_first = (take && (take_side == 1'(side))) || claim_first[0][side] || claim_first[1][side];
    assign lose_second = claim_second[0][side] || claim_second[1][side];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        first_valid[side] <= 1'b1;
        first_slot[side] <= INDEX_BITS'(0);
        second_valid[side] <= 1'b1;
        second_slot[side] <= INDEX_BITS'(1);
      end else if (direct_here) begin
        first_valid[side] <= 1'b1;
        first_slot[side] <= direct_slot;
        second_valid[side] <= refill_here;
        second_slot[side] <= found_slot;
      end else if (lose_first && lose_second) begin
        first_valid[side] <= refill_here;
        first_slot[side] <= found_slot;
        second_valid[side] <= 1'b0;
      end else if (lose_first) begin
        first_valid[side] <= second_valid[side] || refill_here;
        first_slot[side] <= second_valid[side] ? second_slot[side] : found_slot;
        second_valid[side] <= 1'b0;
      end else if (lose_second) begin
        second_valid[side] <= 1'b0;
      end else if (!first_valid[side]) begin
        first_valid[side] <= refill_here;
        first_slot[side] <= found_slot;
      end else if (!second_valid[side]) begin
        second_valid[side] <= refill_here;
        second_slot[side] <= found_slot;
      end
    end

    // FREE COUNT
    logic [INDEX_BITS:0] count;
    logic [1:0]          released;
    logic [1:0]          claimed;
    logic                taken;

    for (genvar port = 0; port < 2; port++) begin : g_count
      assign released[port] = release_en[port] && (release_side[port] == 1'(side));
      assign claimed[port] = claim_en[port] && (claim_side[port] == 1'(side));
    end
    assign taken = take && (take_side == 1'(side));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count <= (INDEX_BITS+1)'(SLOT_COUNT);
      end else begin
        count <= count + (INDEX_BITS+1)'(released[0]) + (INDEX_BITS+1)'(released[1])
                       - (INDEX_BITS+1)'(claimed[0]) - (INDEX_BITS+1)'(claimed[1]) - (INDEX_BITS+1)'(taken);
      end
    end

    assign free_count[side] = count;
  end

  // CHECKS
  // A direct release finds no ready slot, so the map of that side is empty and the side
  // takes nothing in that cycle.
  direct_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(direct[0] && take && take_side == release_side[0]));

endmodule
