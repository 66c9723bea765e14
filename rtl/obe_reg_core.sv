// Control, status and counter registers on core_clk, served through the request synchronizer.
module obe_reg_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        request,         // level from the register domain
  output logic        acknowledge,     // level to the register domain
  output logic [31:0] read_data,
  input  logic        write,           // captured by the register domain with the request level
  input  logic [9:0]  word_address,
  input  logic [1:0]  write_data,
  output logic        enable,
  output logic        clear_request,
  input  logic        clear_done,
  input  logic        count_update,
  input  logic        count_query,
  input  logic        count_refusal,
  input  logic        count_error,
  input  logic        count_rebalance,
  input  logic [1:0]  level_added,     // events from resolve, one cycle after its counts change
  input  logic [1:0]  level_removed,
  input  logic        levels_cleared,
  input  logic        queue_empty,
  input  logic        engine_idle
);

  // REGISTER MAP
  localparam logic [9:0]  WORD_ID         = 10'd0;
  localparam logic [9:0]  WORD_CONTROL    = 10'd1;
  localparam logic [9:0]  WORD_STATUS     = 10'd2;
  localparam logic [9:0]  WORD_BID_LEVELS = 10'd3;
  localparam logic [9:0]  WORD_ASK_LEVELS = 10'd4;
  localparam logic [9:0]  WORD_UPDATES    = 10'd5;
  localparam logic [9:0]  WORD_QUERIES    = 10'd6;
  localparam logic [9:0]  WORD_REFUSALS   = 10'd7;
  localparam logic [9:0]  WORD_ERRORS     = 10'd8;
  localparam logic [9:0]  WORD_REBALANCES = 10'd9;
  localparam logic [31:0] ID_VALUE        = 32'h0BE0_0001;
  localparam int          COUNTERS        = 5;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    CLEARING,
    ACKED
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_seen;
  logic   take;
  logic   cut;                      // request fell while the clear was running
  logic   held_clk;
  logic   held_write;
  logic [9:0] held_word;
  logic [1:0] held_data;
  logic   control_write;
  logic   clear_write;
  logic   read_clk;
  logic [31:0] register_value;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;

  // REQUEST SYNCHRONIZER
  // Held in reset with the core, which leaves a request waiting during a core reset.
  obe_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // HANDSHAKE
  assign take = (state == IDLE) && request_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (clear_write) begin
          state_next = CLEARING;
        end else begin
          state_next = ACKED;
        end
      end
      CLEARING: begin
        if (clear_done && (cut || !request_seen)) begin
          state_next = IDLE;
        end else if (clear_done) begin
          state_next = ACKED;
        end
      end
      ACKED: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= (state_next == ACKED);
    end
  end

  // A request that falls during a clear and rises again is a new access and must not take this acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cut <= 1'b0;
    end else if (state != CLEARING) begin
      cut <= 1'b0;
    end else if (!request_seen) begin
      cut <= 1'b1;
    end
  end

  // HELD ACCESS
  // The register domain holds address, write flag and data while the request is high, and they are taken here as qualified data.
  obe_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= write;
    held_word <= word_address;
    held_data <= write_data;
  end

  // CONTROL
  assign control_write = (state == DECODE) && held_write && (held_word == WORD_CONTROL);
  assign clear_write = control_write && held_data[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable <= 1'b1;
    end else if (control_write) begin
      enable <= held_data[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_request <= 1'b0;
    end else if (clear_write) begin
      clear_request <= 1'b1;
    end else if (clear_done) begin
      clear_request <= 1'b0;
    end
  end

  // COUNTERS
  assign count_event = {count_rebalance, count_error, count_refusal, count_query, count_update};

  // Each bit toggles when every bit below it is set. The carries are written as wide ANDs so
  // that synthesis builds a tree, not a ripple through 32 bits.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;
    logic [31:0] carry;

    assign carry[0] = 1'b1;
    for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_carry
      assign carry[bit_index] = &value[bit_index-1:0];
    end

    obe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (count_event[i] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= value ^ carry;
      end
    end

    assign counter[i] = value;
  end

  // LEVEL COUNTS
  // Copies of resolve's live-level counts, kept from its events and so one cycle behind them.
  // The request synchronizer alone takes two cycles, so a read never sees the difference.
  logic [1:0][8:0] level_count;

  for (genvar side = 0; side < 2; side++) begin : g_level_count
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || levels_cleared) begin
        level_count[side] <= '0;
      end else if (level_added[side]) begin
        level_count[side] <= level_count[side] + 9'd1;
      end else if (level_removed[side]) begin
        level_count[side] <= level_count[side] - 9'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (held_word)
      WORD_ID:         register_value = ID_VALUE;
      WORD_CONTROL:    register_value = {31'd0, enable};
      WORD_STATUS:     register_value = {30'd0, engine_idle, queue_empty};
      WORD_BID_LEVELS: register_value = {23'd0, level_count[0]};
      WORD_ASK_LEVELS: register_value = {23'd0, level_count[1]};
      WORD_UPDATES:    register_value = counter[0];
      WORD_QUERIES:    register_value = counter[1];
      WORD_REFUSALS:   register_value = counter[2];
      WORD_ERRORS:     register_value = counter[3];
      WORD_REBALANCES: register_value = counter[4];
      default:         register_value = '0;
    endcase
  end

  obe_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Held read data has no reset, so that a core reset cannot change it while the register domain captures it.
  always_ff @(posedge read_clk) begin
    if (held_write) begin
      read_data <= '0;
    end else begin
      read_data <= register_value;
    end
  end

endmodule
