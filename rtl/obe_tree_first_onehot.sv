// Lowest set bit of a vector as a one-hot mask: a bit is kept when no lower bit is set. The
// vector is cut into groups, so that "a lower bit is set" is the OR of the lower groups' ORs and
// of the lower bits of its own group, a few gates deep at any width.
module obe_tree_first_onehot #(
  parameter int WIDTH = 256       // a power of two
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  localparam int GROUP = (WIDTH < 16) ? WIDTH : 16;
  localparam int GROUPS = WIDTH / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_any[group] = |bits[group * GROUP +: GROUP];
    if (group == 0) begin : g_first
      assign group_below[group] = 1'b0;
    end else begin : g_later
      assign group_below[group] = |group_any[group - 1:0];
    end

    for (genvar bit_index = 0; bit_index < GROUP; bit_index++) begin : g_bit
      if (bit_index == 0) begin : g_low
        assign first[group * GROUP] = bits[group * GROUP] && !group_below[group];
      end else begin : g_high
        assign first[group * GROUP + bit_index] = bits[group * GROUP + bit_index] && !group_below[group]
          && !(|bits[group * GROUP +: bit_index]);
      end
    end
  end

endmodule
