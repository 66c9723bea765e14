// Register port on reg_clk, the requester's side of the handshake crossing.
module obe_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,      // reg_addr[11:2]
  input  logic [1:0]  reg_data,      // reg_wdata[1:0]
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,       // level to the core domain
  output logic        request_write, // fields of the access, held while request is high
  output logic [9:0]  request_word,
  output logic [1:0]  request_data,
  input  logic        acknowledge,   // level from the core domain
  input  logic [31:0] read_data      // held by the core domain while acknowledge is high
);

  logic acknowledge_seen;
  logic start;
  logic finish;

  // ACKNOWLEDGE SYNCHRONIZER
  obe_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // HANDSHAKE
  // A new request waits until the core has dropped the acknowledge of the last one.
  assign start = reg_req && !reg_ack && !request && !acknowledge_seen;
  assign finish = request && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // REQUEST FIELDS
  // The fields are taken with the rise of the request level and have no reset. A register reset
  // lowers the level at edge 0, but the core can still take the access in its next few cycles,
  // and it then finds the fields of that access and not the requester's reset values.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && start) begin
      request_write <= reg_write;
      request_word <= reg_word;
      request_data <= reg_data;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  // reg_ack and reg_rdata share their load and clear conditions to keep the data zero while reg_ack is low.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (finish) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
