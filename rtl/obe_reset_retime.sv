// Retiming registers for a reset port, so that the port reaches no other register and no output.
// Each copy samples the port at the same edge, so every copy carries the same reset in the same
// cycle. The copies serve separate regions of the engine, so that no single register drives the
// whole engine's reset through a long buffer tree into clock-gate enables.
module obe_reset_retime #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              port_rst_n,
  output logic [COPIES-1:0] rst_n
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic retimed;

    // The keep attribute stops synthesis from merging the copies back into one register.
    (* keep *)
    always_ff @(posedge clk) begin
      retimed <= port_rst_n;
    end

    assign rst_n[copy] = retimed;
  end

endmodule
