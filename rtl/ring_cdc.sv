// Four-phase request and response handshake between ring_clk and core_clk.
module ring_cdc (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,           // core reset pin, for the ring side's view of the core
  input  logic        test_mode,
  input  logic        consume,              // a request leaves the ring for the core
  input  logic        consume_write,
  input  logic [11:0] consume_addr,
  input  logic [31:0] consume_wdata,
  output logic        request_pending,      // consumed and not yet answered
  output logic        core_in_reset,
  output logic        answer_valid,
  output logic [2:0]  answer_op,
  output logic [11:0] answer_addr,
  output logic [31:0] answer_rdata,
  input  logic        answer_taken,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  localparam logic [2:0] OP_READ_RESPONSE  = 3'd4;
  localparam logic [2:0] OP_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] OP_ERROR_RESPONSE = 3'd6;

  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        holding;
  logic        aborted;                      // the access met a core reset
  logic        request;                      // four-phase request level
  logic        core_running_seen;
  logic        core_released;                // every access that met the core reset is ended
  logic        ack_seen;
  logic        active_seen;
  logic        core_idle;

  logic        request_seen;
  logic        core_active;                  // core side has taken the request
  logic        core_ack;                     // response held for the ring
  logic [31:0] core_rdata;
  logic        core_take;
  logic        released_seen;
  logic        released_dropped;
  logic        core_armed;

  // CORE STATE IN THE RING DOMAIN
  // The pin clears this synchronizer's first stage directly, so that the ring side sees every
  // core reset, however short against a ring_clk period.
  reset_sync u_sync_core_reset (
    .clk      (ring_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_running_seen)
  );

  sync_bit u_sync_ack (
    .clk     (ring_clk),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  sync_bit u_sync_active (
    .clk     (ring_clk),
    .async_in(core_active),
    .sync_out(active_seen)
  );

  assign core_in_reset = ~core_running_seen;

  // core_released rises one ring cycle after the request level has dropped for a core reset,
  // and the core side takes no request until it has seen it rise again.
  always_ff @(posedge ring_clk) begin
    core_released <= core_running_seen;
  end

  // A new request waits for the core side to return to idle. After a ring reset the core
  // side can still be finishing an older request, and its acknowledge must not be taken
  // for the new one.
  assign core_idle = core_released & core_running_seen & ~ack_seen & ~active_seen;

  // RING SIDE REQUEST
  always_ff @(posedge ring_clk) begin
    if (consume) begin
      hold_write <= consume_write;
      hold_addr  <= consume_addr;
      hold_wdata <= consume_wdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding <= 1'b0;
      aborted <= 1'b0;
      request <= 1'b0;
    end else begin
      if (consume)
        holding <= 1'b1;
      else if (answer_taken)
        holding <= 1'b0;

      // An access that meets a core reset is never offered to the core again, so a write in it
      // cannot land after the reset.
      if (answer_taken)
        aborted <= 1'b0;
      else if (holding & core_in_reset)
        aborted <= 1'b1;

      if (answer_taken | core_in_reset)
        request <= 1'b0;
      else if ((consume | holding) & ~aborted & core_idle)
        request <= 1'b1;
    end
  end

  assign request_pending = holding;

  // RING SIDE ANSWER
  // A core reset during the access ends it with an error response, so the ring never waits
  // for an acknowledge that the reset has cleared.
  assign answer_valid = holding & (aborted | core_in_reset | (request & ack_seen));
  assign answer_addr  = hold_addr;

  always_comb begin
    if (aborted | core_in_reset) begin
      answer_op    = OP_ERROR_RESPONSE;
      answer_rdata = 32'd0;
    end else begin
      answer_op    = hold_write ? OP_WRITE_RESPONSE : OP_READ_RESPONSE;
      answer_rdata = core_rdata;
    end
  end

  // CORE SIDE
  sync_bit u_sync_request (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  sync_bit u_sync_released (
    .clk     (clk),
    .async_in(core_released),
    .sync_out(released_seen)
  );

  // A request level raised before a core reset can still be high when the core leaves it.
  // The core side waits until core_released has been low and high again, since the ring side
  // drops that level one ring cycle before it raises core_released.
  always_ff @(posedge clk) begin
    if (!rst_n)
      released_dropped <= 1'b0;
    else if (~released_seen)
      released_dropped <= 1'b1;
  end

  assign core_armed = released_dropped & released_seen;
  assign core_take  = request_seen & ~core_active & core_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      core_ack    <= 1'b0;
      req_valid   <= 1'b0;
    end else begin
      req_valid <= core_take;

      if (core_take)
        core_active <= 1'b1;
      else if (core_ack & ~request_seen)
        core_active <= 1'b0;

      if (core_active & ~core_ack & resp_valid)
        core_ack <= 1'b1;
      else if (~request_seen)
        core_ack <= 1'b0;
    end
  end

  // The hold registers are stable from consumption until the response is taken, so they
  // are captured here without synchronizers.
  always_ff @(posedge clk) begin
    if (core_take) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_active & ~core_ack & resp_valid)
      core_rdata <= resp_rdata;
  end

endmodule
