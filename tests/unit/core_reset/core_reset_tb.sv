`timescale 1ns/1ps

// Random ring traffic against random core resets, checked at the ring bridge.
module core_reset_tb;

  localparam logic [3:0] NODE_ID = 4'd6;

  localparam logic [2:0] OP_READ        = 3'd0;
  localparam logic [2:0] OP_WRITE       = 3'd1;
  localparam logic [2:0] OP_READ_RESP   = 3'd4;
  localparam logic [2:0] OP_WRITE_RESP  = 3'd5;
  localparam logic [2:0] OP_ERROR_RESP  = 3'd6;

  localparam int ANSWER_LIMIT = 400;        // ring cycles from consumption to the answer

  // CLOCKS
  real core_half;
  real ring_phase;
  int  requests_wanted;
  int  seed;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("requests=%d", requests_wanted)) requests_wanted = 4000;
    if (!$value$plusargs("core_half=%f", core_half)) core_half = 0.4545;
    void'($urandom(seed));
    ring_phase = 0.013 * ($urandom % 300);
  end

  always begin
    #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(ring_phase + 0.001);
    forever #2.0 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_reset_n;
  logic        ring_reset_n;

  logic        ring_in_valid = 1'b0;
  logic [2:0]  ring_in_op = 3'd0;
  logic [3:0]  ring_in_node = 4'd0;
  logic [11:0] ring_in_addr = 12'd0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_out_valid;
  logic [2:0]  ring_out_op;
  logic [3:0]  ring_out_node;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic        consume;
  logic        consume_write;
  logic [11:0] consume_addr;
  logic [31:0] consume_wdata;
  logic        request_pending;
  logic        core_in_reset;
  logic        answer_valid;
  logic [2:0]  answer_op;
  logic [11:0] answer_addr;
  logic [31:0] answer_rdata;
  logic        answer_taken;

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid = 1'b0;
  logic [31:0] resp_rdata = 32'd0;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(1'b0),
    .rst_out_n(ring_reset_n)
  );

  ring_node #(
    .NODE_ID(NODE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_op     (ring_in_op),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_op    (ring_out_op),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .consume        (consume),
    .consume_write  (consume_write),
    .consume_addr   (consume_addr),
    .consume_wdata  (consume_wdata),
    .request_pending(request_pending),
    .core_in_reset  (core_in_reset),
    .answer_valid   (answer_valid),
    .answer_op      (answer_op),
    .answer_addr    (answer_addr),
    .answer_rdata   (answer_rdata),
    .answer_taken   (answer_taken)
  );

  ring_cdc u_ring_cdc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .consume        (consume),
    .consume_write  (consume_write),
    .consume_addr   (consume_addr),
    .consume_wdata  (consume_wdata),
    .request_pending(request_pending),
    .core_in_reset  (core_in_reset),
    .answer_valid   (answer_valid),
    .answer_op      (answer_op),
    .answer_addr    (answer_addr),
    .answer_rdata   (answer_rdata),
    .answer_taken   (answer_taken),
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata)
  );

  // CHECKS
  int checks_failed = 0;
  int consumed = 0;
  int answered = 0;
  int normal_answers = 0;
  int error_answers = 0;
  int executed = 0;
  int core_resets = 0;
  int resets_met = 0;

  task automatic fail(string message);
    if (checks_failed < 10) $display("FAIL at %0t ps: %s", $time, message);
    checks_failed++;
  endtask

  // Core resets counted as the logic sees them
  int   resets_seen = 0;
  logic last_core_reset_n = 1'b0;

  always @(posedge core_clk) begin
    if (last_core_reset_n && !core_reset_n) resets_seen++;
    last_core_reset_n <= core_reset_n;
  end

  // The access in flight, from consumption to its answer
  logic        pending = 1'b0;
  logic        pending_write;
  logic [11:0] pending_addr;
  logic [31:0] pending_wdata;
  int          pending_resets;
  int          pending_cycle;
  bit          pending_executed;
  int          ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_reset_n === 1'b1) begin
      if (answer_taken) begin
        if (!pending) begin
          fail("answer with no access in flight");
        end else begin
          answered++;
          if (answer_addr !== pending_addr) fail($sformatf("answer for %h, expected %h", answer_addr, pending_addr));
          if (answer_op == OP_ERROR_RESP) begin
            error_answers++;
            if (answer_rdata !== 32'd0) fail("error answer with data");
          end else begin
            normal_answers++;
            if (!pending_executed) fail("normal answer for an access the core never carried out");
            if (answer_op !== (pending_write ? OP_WRITE_RESP : OP_READ_RESP))
              fail($sformatf("answer op %0d for a %s", answer_op, pending_write ? "write" : "read"));
            if (!pending_write && answer_rdata !== {20'hA5A5A, pending_addr})
              fail($sformatf("read data %h for %h", answer_rdata, pending_addr));
          end
          if (resets_seen != pending_resets) resets_met++;
          pending = 1'b0;
        end
      end
      if (consume) begin
        if (pending) fail("second access consumed while one is in flight");
        consumed++;
        pending          = 1'b1;
        pending_write    = consume_write;
        pending_addr     = consume_addr;
        pending_wdata    = consume_wdata;
        pending_resets   = resets_seen;
        pending_cycle    = ring_cycle;
        pending_executed = 1'b0;
      end
      // While the ring side sees the core in reset, a held access is answered in the first empty slot
      if (request_pending && core_in_reset && !ring_in_valid && !answer_taken)
        fail("held access not answered in an empty slot while the core is in reset");
      if (pending && ring_cycle - pending_cycle > ANSWER_LIMIT)
        fail($sformatf("no answer %0d ring cycles after consumption", ANSWER_LIMIT));
    end
  end

  // CORE MODEL
  // The core carries out a request on the edge at which it samples req_valid out of reset.
  // A write must not be carried out once a core reset has reached the logic since its consumption.
  logic        core_busy = 1'b0;
  int          core_wait;
  logic [11:0] core_addr;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      core_busy  <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      if (req_valid) begin
        executed++;
        if (core_busy) fail("request while the core is busy");
        if (!pending) fail("request carried out with no access in flight");
        else if (pending_executed) fail("access carried out twice");
        else if (resets_seen != pending_resets) fail($sformatf("%s of %h carried out after a core reset that it met",
                                                                  req_write ? "write" : "read", req_addr));
        else if (req_write !== pending_write || req_addr !== pending_addr || (req_write && req_wdata !== pending_wdata))
          fail("request fields differ from the consumed access");
        pending_executed = 1'b1;
        core_busy <= 1'b1;
        core_wait <= $urandom % 12;
        core_addr <= req_addr;
      end else if (core_busy) begin
        if (core_wait == 0) begin
          resp_valid <= 1'b1;
          resp_rdata <= {20'hA5A5A, core_addr};
          core_busy  <= 1'b0;
        end else begin
          core_wait <= core_wait - 1;
        end
      end
    end
  end

  // RING TRAFFIC
  // Slots carry requests to this node, flits for another node, or nothing, so that answers
  // sometimes wait for a free slot.
  int tag = 0;
  int busy_run = 0;
  bit traffic_on = 1'b1;

  initial begin
    @(negedge ring_clk);
    forever begin
      @(negedge ring_clk);
      if (!traffic_on) begin
        ring_in_valid = 1'b0;
      end else if (busy_run > 0) begin
        busy_run--;
        ring_in_valid = 1'b1;
        ring_in_op    = OP_READ;
        ring_in_node  = 4'd3;
        ring_in_addr  = 12'($urandom);
        ring_in_data  = $urandom;
      end else begin
        case ($urandom % 10)
          0, 1, 2: begin
            tag++;
            ring_in_valid = 1'b1;
            ring_in_op    = ($urandom % 2) ? OP_WRITE : OP_READ;
            ring_in_node  = NODE_ID;
            ring_in_addr  = 12'(tag);
            ring_in_data  = tag;
          end
          3: begin
            ring_in_valid = 1'b1;
            ring_in_op    = OP_READ;
            ring_in_node  = 4'd3;
            ring_in_addr  = 12'($urandom);
            ring_in_data  = $urandom;
            if ($urandom % 8 == 0) busy_run = $urandom % 60;
          end
          default: begin
            ring_in_valid = 1'b0;
          end
        endcase
      end
    end
  end

  // CORE RESETS
  // At least four core cycles low, at any phase against either clock.
  initial begin
    #20 ring_rst_n = 1'b1;
    #20 core_rst_n = 1'b1;
    while (consumed < requests_wanted && checks_failed == 0) begin
      #(0.001 * ($urandom % 400000));
      #(0.001 * ($urandom % 4000));
      core_rst_n = 1'b0;
      core_resets++;
      case ($urandom % 4)
        0: #(8 * core_half + 0.001 * ($urandom % 2000));
        1: #(8 * core_half + 0.001 * ($urandom % 8000));
        2: #(8 * core_half + 0.001 * ($urandom % 30000));
        default: #(8 * core_half + 0.001 * ($urandom % 120000));
      endcase
      core_rst_n = 1'b1;
    end
    traffic_on = 1'b0;
    #(ANSWER_LIMIT * 4.0 + 100);
    if (pending) fail("access still in flight at the end");
    if (normal_answers == 0 || error_answers == 0) fail("the run gave no normal or no error answers");
    $display("%0d accesses consumed, %0d answered (%0d normal, %0d error), %0d carried out, %0d core resets, %0d accesses met one",
             consumed, answered, normal_answers, error_answers, executed, core_resets, resets_met);
    if (checks_failed == 0) $display("PASS");
    else $display("%0d checks failed", checks_failed);
    $finish;
  end

endmodule
