// Free slots of one level, both sides, with the next two free slots of each side kept ready.
module obe_free_map #(
  parameter int SLOT_COUNT = 256,
  parameter int INDEX_BITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,          // every slot free
  input  logic                       active,         // a stage or an undo can release or claim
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

  // Every free slot is in exactly one place: the map of its side, one of that side's two ready
  // registers or the pending release. One take a cycle at most reaches a level, so one refill a
  // cycle, given to the side that needs it most, keeps both sides ready.
  logic [1:0][SLOT_COUNT-1:0] free;
  logic [1:0]                 first_valid;
  logic [1:0][INDEX_BITS-1:0] first_slot;
  logic [1:0]                 second_valid;
  logic [1:0][INDEX_BITS-1:0] second_slot;
  logic                       claiming;

  assign claiming = |claim_en;

  // PENDING RELEASE
  // The unlink's release on port 1 is decided late in its stage, so it is registered here and
  // placed in the next cycle. A side without a ready slot offers the pending slot at once, so an
  // add in the next slot can still attach below the pointer that the unlink cleared.
  logic                  pending_valid;
  logic                  pending_side;
  logic [INDEX_BITS-1:0] pending_slot;
  logic [1:0]            pending_here;
  logic [1:0]            shown;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= release_en[1];
    end
  end

  always_ff @(posedge clk) begin
    pending_side <= release_side[1];
    pending_slot <= release_slot[1];
  end

  for (genvar side = 0; side < 2; side++) begin : g_offer
    assign pending_here[side] = pending_valid && (pending_side == 1'(side));
    assign shown[side] = !first_valid[side] && pending_here[side];
    assign next_valid[side] = first_valid[side] || pending_here[side];
    assign next_slot[side] = first_valid[side] ? first_slot[side] : pending_slot;
  end

  // REFILL CHOICE
  // The side and the search use only registers, so they wait for neither the take nor a claim.
  // A claim takes the clear ports, so it stops the refill for that cycle, and a pending release
  // fills its side instead.
  logic [1:0] candidate;
  logic       refill;
  logic       refill_side;

  for (genvar side = 0; side < 2; side++) begin : g_candidate
    assign candidate[side] = !second_valid[side] && (|free[side]) && !pending_here[side];
  end

  assign refill_side = candidate[1] && (!candidate[0] || (first_valid[0] && !first_valid[1]));
  assign refill = (|candidate) && !claiming;

  logic                  found;
  logic [INDEX_BITS-1:0] found_slot;
  logic [SLOT_COUNT-1:0] found_mask;   // the found slot, one-hot

  // The map's own loop runs from the map through the search into the map's next state, so the
  // refill clears its slot by the search's one-hot mask. The index goes to the ready registers.
  obe_tree_first_onehot #(
    .WIDTH (SLOT_COUNT)
  ) u_first (
    .bits  (free[refill_side]),
    .first (found_mask)
  );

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
  // A release on port 0 into a side with no ready slot becomes a ready slot at once.
  logic [1:0] direct;                  // by side

  for (genvar side = 0; side < 2; side++) begin : g_direct
    assign direct[side] = release_en[0] && (release_side[0] == 1'(side)) && !first_valid[side];
  end

  // A restore can claim the pending slot in the cycle after its release, and the release is
  // then dropped. Otherwise the pending release goes to the map only when both ready slots stay,
  // whatever the take.
  logic       pending_claimed;
  logic [1:0] pending_live;
  logic [1:0] pending_to_map;

  assign pending_claimed = (claim_en[0] && (claim_side[0] == pending_side) && (claim_slot[0] == pending_slot))
                        || (claim_en[1] && (claim_side[1] == pending_side) && (claim_slot[1] == pending_slot));

  for (genvar side = 0; side < 2; side++) begin : g_pending
    assign pending_live[side] = pending_here[side] && !pending_claimed;
    assign pending_to_map[side] = pending_live[side] && first_valid[side] && second_valid[side]
      && !claim_second[0][side] && !claim_second[1][side];
  end

  // DECODERS
  logic [1:0][SLOT_COUNT-1:0] set_decoded;     // port 0, pending release
  logic [1:0][SLOT_COUNT-1:0] clear_decoded;   // claim ports, refill on port 0 when no claim
  logic [1:0]                 clear_en;
  logic [1:0]                 clear_side;

  assign clear_en[0] = claim_in_map[0] || (refill && found);
  assign clear_side[0] = claiming ? claim_side[0] : refill_side;
  assign clear_en[1] = claim_in_map[1];
  assign clear_side[1] = claim_side[1];

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_decode
    assign set_decoded[0][slot] = release_slot[0] == INDEX_BITS'(slot);
    assign set_decoded[1][slot] = pending_slot == INDEX_BITS'(slot);
    assign clear_decoded[0][slot] = claiming ? (claim_slot[0] == INDEX_BITS'(slot)) : found_mask[slot];
    assign clear_decoded[1][slot] = claim_slot[1] == INDEX_BITS'(slot);
  end

  // MAPS
  for (genvar side = 0; side < 2; side++) begin : g_map
    logic [1:0] set_here;
    logic [1:0] clear_here;
    logic       map_enable;
    logic       map_clk;

    assign set_here[0] = release_en[0] && (release_side[0] == 1'(side)) && !direct[side];
    assign set_here[1] = pending_to_map[side];
    for (genvar port = 0; port < 2; port++) begin : g_port
      assign clear_here[port] = clear_en[port] && (clear_side[port] == 1'(side));
    end

    // The map's clock gate opens on a superset of its changes, taken from registers, because the
    // gate is clocked before the registers that launch the releases and claims. The map's next
    // state keeps every bit that no release or claim changes.
    logic map_change;

    assign map_change = !rst_n || clear || (|set_here) || (|clear_here);
    assign map_enable = !rst_n || clear || active || pending_here[side]
                     || (!second_valid[side] && (|free[side]));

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

    enable_covers_change: assert property (@(posedge clk) disable iff (!rst_n) !map_change || map_enable);

    // READY SLOTS
    // The slots that stay ready fill the two registers in this order: the first, the second, the
    // pending release, a direct release and the refill. Both outcomes are prepared from registers,
    // and the take, which comes late from the stage above, only selects one.
    localparam int SOURCES = 5;

    logic                                 taken;
    logic [SOURCES-1:0]                   kept_valid;
    logic [SOURCES-1:0]                   taken_valid;
    logic [SOURCES-1:0][INDEX_BITS-1:0]   source_slot;
    logic [1:0]                           kept_next_valid;
    logic [1:0][INDEX_BITS-1:0]           kept_next_slot;
    logic [1:0]                           taken_next_valid;
    logic [1:0][INDEX_BITS-1:0]           taken_next_slot;
    logic                                 first_next_valid;
    logic [INDEX_BITS-1:0]                first_next_slot;
    logic                                 second_next_valid;
    logic [INDEX_BITS-1:0]                second_next_slot;

    assign taken = take && (take_side == 1'(side));

    assign kept_valid[0] = first_valid[side] && !claim_first[0][side] && !claim_first[1][side];
    assign kept_valid[1] = second_valid[side] && !claim_second[0][side] && !claim_second[1][side];
    assign kept_valid[2] = pending_live[side] && !pending_to_map[side];
    assign kept_valid[3] = direct[side];
    assign kept_valid[4] = refill && found && (refill_side == 1'(side));
    assign taken_valid = {kept_valid[4:3], kept_valid[2] && !shown[side], kept_valid[1], 1'b0};
    assign source_slot[0] = first_slot[side];
    assign source_slot[1] = second_slot[side];
    assign source_slot[2] = pending_slot;
    assign source_slot[3] = release_slot[0];
    assign source_slot[4] = found_slot;

    function automatic logic [1:0][INDEX_BITS:0] pick(logic [SOURCES-1:0] valid,
                                                      logic [SOURCES-1:0][INDEX_BITS-1:0] slots);
      logic [1:0][INDEX_BITS:0] picked;
      picked = '0;
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (valid[source]) begin
          picked[1] = picked[0];
          picked[0] = {1'b1, slots[source]};
        end
      end
      return picked;
    endfunction

    logic [1:0][INDEX_BITS:0] kept_pick;
    logic [1:0][INDEX_BITS:0] taken_pick;

    assign kept_pick = pick(kept_valid, source_slot);
    assign taken_pick = pick(taken_valid, source_slot);

    for (genvar place = 0; place < 2; place++) begin : g_place
      assign {kept_next_valid[place], kept_next_slot[place]} = kept_pick[place];
      assign {taken_next_valid[place], taken_next_slot[place]} = taken_pick[place];
    end

    assign first_next_valid = taken ? taken_next_valid[0] : kept_next_valid[0];
    assign first_next_slot = taken ? taken_next_slot[0] : kept_next_slot[0];
    assign second_next_valid = taken ? taken_next_valid[1] : kept_next_valid[1];
    assign second_next_slot = taken ? taken_next_slot[1] : kept_next_slot[1];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        first_valid[side] <= 1'b1;
        first_slot[side] <= INDEX_BITS'(0);
        second_valid[side] <= 1'b1;
        second_slot[side] <= INDEX_BITS'(1);
      end else begin
        first_valid[side] <= first_next_valid;
        first_slot[side] <= first_next_slot;
        second_valid[side] <= second_next_valid;
        second_slot[side] <= second_next_slot;
      end
    end

    // FREE COUNT
    // The count follows the changes one cycle later, because only the rebuild engine reads it,
    // long after the last change.
    logic [INDEX_BITS:0] count;
    logic                released;
    logic [1:0]          claimed;
    logic                released_q;
    logic                pending_q;
    logic [1:0]          claimed_q;
    logic                taken_q;

    assign released = release_en[0] && (release_side[0] == 1'(side));
    for (genvar port = 0; port < 2; port++) begin : g_count
      assign claimed[port] = claim_en[port] && (claim_side[port] == 1'(side));
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        released_q <= 1'b0;
        pending_q <= 1'b0;
        claimed_q <= '0;
        taken_q <= 1'b0;
        count <= (INDEX_BITS+1)'(SLOT_COUNT);
      end else begin
        released_q <= released;
        pending_q <= pending_here[side];
        claimed_q <= claimed;
        taken_q <= taken;
        count <= count + (INDEX_BITS+1)'(released_q) + (INDEX_BITS+1)'(pending_q)
                       - (INDEX_BITS+1)'(claimed_q[0]) - (INDEX_BITS+1)'(claimed_q[1]) - (INDEX_BITS+1)'(taken_q);
      end
    end

    assign free_count[side] = count;
  end

  // CHECKS
  // The one-hot mask and the index name the same slot.
  found_mask_index: assert property (@(posedge clk) disable iff (!rst_n)
    found_mask == (found ? (SLOT_COUNT'(1) << found_slot) : '0));
  // A take never meets a claim, because stages are frozen while a restore runs.
  take_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !take || next_valid[take_side]);
  take_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && claiming));
  ready_pair: assert property (@(posedge clk) disable iff (!rst_n)
    (first_valid[0] || !second_valid[0]) && (first_valid[1] || !second_valid[1]));

endmodule
