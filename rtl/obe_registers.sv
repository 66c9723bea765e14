// Register port of the engine, split between reg_clk and core_clk.
module obe_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,      // bits 1:0 are ignored
  input  logic [31:0] reg_wdata,     // only CONTROL is writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        enable,
  output logic        clear_request,
  input  logic        clear_done,
  input  logic        count_update,
  input  logic        count_query,
  input  logic        count_refusal,
  input  logic        count_error,
  input  logic        count_rebalance,
  input  logic [1:0]  level_added,
  input  logic [1:0]  level_removed,
  input  logic        levels_cleared,
  input  logic        queue_empty,
  input  logic        engine_idle
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [1:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // REGISTER DOMAIN
  obe_reg_port u_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_word      (reg_addr[11:2]),
    .reg_data      (reg_wdata[1:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_word  (request_word),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // CORE DOMAIN
  obe_reg_core u_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .write           (request_write),
    .word_address    (request_word),
    .write_data      (request_data),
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

endmodule
