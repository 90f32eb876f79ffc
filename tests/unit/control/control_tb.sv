`timescale 1ns/1ps

module control_tb;

  localparam logic [3:0] NODE_ID = 4'd6;

  localparam logic [2:0] OP_READ        = 3'd0;
  localparam logic [2:0] OP_WRITE       = 3'd1;
  localparam logic [2:0] OP_READ_RESP   = 3'd4;
  localparam logic [2:0] OP_WRITE_RESP  = 3'd5;
  localparam logic [2:0] OP_ERROR_RESP  = 3'd6;
  localparam logic [2:0] OP_BUSY_RESP   = 3'd7;

  localparam int KERNEL_LATENCY = 6;        // core cycles from kern_req to kern_done

  // CLOCKS
  // 909 ps against 4 ns gives a ratio of 4.4, so the phase walks through every offset.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #0.454 core_clk = 1'b1;
    #0.455 core_clk = 1'b0;
  end

  initial begin
    #0.137;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  // DESIGN UNDER TEST
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [2:0]  ring_in_op = 3'd0;
  logic [3:0]  ring_in_node = 4'd0;
  logic [11:0] ring_in_addr = 12'd0;
  logic [31:0] ring_in_data = 32'd0;
  logic        node_out_valid;
  logic        ring_out_valid;
  logic [2:0]  ring_out_op;
  logic [3:0]  ring_out_node;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic        core_reset_n;
  logic        ring_reset_n;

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
  logic        resp_valid;
  logic [31:0] resp_rdata;

  logic        kern_req;
  logic        kern_write;
  logic [5:0]  kern_index;
  logic [3:0]  kern_word;
  logic [31:0] kern_wdata;
  logic        kern_done = 1'b0;
  logic [31:0] kern_rdata = 32'd0;

  logic        run;
  logic [5:0]  cfg_width_blocks;
  logic [5:0]  cfg_height_blocks;
  logic [7:0]  cfg_thresh0;
  logic [7:0]  cfg_thresh1;
  logic [7:0]  cfg_thresh2;
  logic [7:0]  cfg_target;
  logic [7:0]  cfg_border;

  logic        pipe_busy = 1'b0;
  logic        pxa_error = 1'b0;
  logic        pxb_error = 1'b0;
  logic        record_dropped = 1'b0;

  reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .rst_in_n     (core_rst_n),
    .test_mode    (1'b0),
    .rst_out_n    (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk          (ring_clk),
    .rst_in_n     (ring_rst_n),
    .test_mode    (1'b0),
    .rst_out_n    (ring_reset_n)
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
    .ring_out_valid (node_out_valid),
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

  assign ring_out_valid = node_out_valid & ring_reset_n;

  ring_cdc u_ring_cdc (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .consume           (consume),
    .consume_write     (consume_write),
    .consume_addr      (consume_addr),
    .consume_wdata     (consume_wdata),
    .request_pending   (request_pending),
    .core_in_reset     (core_in_reset),
    .answer_valid      (answer_valid),
    .answer_op         (answer_op),
    .answer_addr       (answer_addr),
    .answer_rdata      (answer_rdata),
    .answer_taken      (answer_taken),
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_rdata        (resp_rdata)
  );

  core_regs u_core_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .resp_valid       (resp_valid),
    .resp_rdata       (resp_rdata),
    .kern_req         (kern_req),
    .kern_write       (kern_write),
    .kern_index       (kern_index),
    .kern_word        (kern_word),
    .kern_wdata       (kern_wdata),
    .kern_done        (kern_done),
    .kern_rdata       (kern_rdata),
    .run              (run),
    .cfg_width_blocks (cfg_width_blocks),
    .cfg_height_blocks(cfg_height_blocks),
    .cfg_thresh0      (cfg_thresh0),
    .cfg_thresh1      (cfg_thresh1),
    .cfg_thresh2      (cfg_thresh2),
    .cfg_target       (cfg_target),
    .cfg_border       (cfg_border),
    .pipe_busy        (pipe_busy),
    .pxa_error        (pxa_error),
    .pxb_error        (pxb_error),
    .record_dropped   (record_dropped)
  );

  // RESULTS
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL at %0t ps: %s", $realtime, what);
    end
  endtask

  // KERNEL BANK MODEL
  logic [31:0] kernel_memory [0:1023];
  int          kernel_countdown = 0;
  int          kernel_requests = 0;
  int          kernel_latency = KERNEL_LATENCY;
  logic        kern_open = 1'b0;
  logic        kern_write_seen;
  logic [9:0]  kern_address_seen;
  logic [31:0] kern_wdata_seen;

  initial begin
    for (int i = 0; i < 1024; i++)
      kernel_memory[i] = 32'hA500_0000 | i;
  end

  always @(posedge core_clk) begin
    kern_done <= 1'b0;
    if (kern_req) begin
      kernel_requests++;
      if (u_core_regs.run | pipe_busy)
        check(1'b0, "kern_req while BUSY");
      kern_open         <= 1'b1;
      kern_write_seen   <= kern_write;
      kern_address_seen <= {kern_index, kern_word};
      kern_wdata_seen   <= kern_wdata;
      kernel_countdown  <= kernel_latency;
    end else if (kern_open) begin
      if (kern_write !== kern_write_seen || {kern_index, kern_word} !== kern_address_seen
          || kern_wdata !== kern_wdata_seen)
        check(1'b0, "kernel port changed before kern_done");
      if (kernel_countdown > 1) begin
        kernel_countdown <= kernel_countdown - 1;
      end else begin
        kern_open <= 1'b0;
        kern_done <= 1'b1;
        if (kern_write_seen) begin
          kernel_memory[kern_address_seen] <= kern_wdata_seen;
          kern_rdata <= 32'hDEAD_BEEF;
        end else begin
          kern_rdata <= kernel_memory[kern_address_seen];
        end
      end
    end
  end

  // RING TRAFFIC
  // Queued requests take the next slots in order. The remaining slots carry filler flits for
  // other nodes and empty slots with random fields, so forwarding is checked throughout.
  logic        send_valid [0:15];
  logic [2:0]  send_op    [0:15];
  logic [3:0]  send_node  [0:15];
  logic [11:0] send_addr  [0:15];
  logic [31:0] send_data  [0:15];
  int          send_count = 0;
  int          filler_percent = 40;
  bit          ring_quiet = 1'b0;
  int          ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (send_count > 0) begin
      ring_in_valid <= send_valid[0];
      ring_in_op    <= send_op[0];
      ring_in_node  <= send_node[0];
      ring_in_addr  <= send_addr[0];
      ring_in_data  <= send_data[0];
      for (int i = 0; i < 15; i++) begin
        send_valid[i] = send_valid[i + 1];
        send_op[i]    = send_op[i + 1];
        send_node[i]  = send_node[i + 1];
        send_addr[i]  = send_addr[i + 1];
        send_data[i]  = send_data[i + 1];
      end
      send_count = send_count - 1;
    end else if (!ring_quiet && ($urandom % 100) < filler_percent) begin
      ring_in_valid <= 1'b1;
      ring_in_op    <= $urandom % 8;
      ring_in_node  <= ($urandom % 2) ? 4'd3 : 4'd9;
      ring_in_addr  <= $urandom;
      ring_in_data  <= $urandom;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_op    <= $urandom;
      ring_in_node  <= NODE_ID;
      ring_in_addr  <= $urandom;
      ring_in_data  <= $urandom;
    end
  end

  task automatic queue_flit(input logic valid, input logic [2:0] op, input logic [3:0] node,
                            input logic [11:0] addr, input logic [31:0] data);
    send_valid[send_count] = valid;
    send_op[send_count]    = op;
    send_node[send_count]  = node;
    send_addr[send_count]  = addr;
    send_data[send_count]  = data;
    send_count = send_count + 1;
  endtask

  // RING CHECKER
  // Every output flit is checked against the input flit of the cycle before.
  typedef enum int { SEEN_NONE, SEEN_CONSUMED, SEEN_BUSY, SEEN_ERROR } outcome_t;

  logic        last_valid;
  logic [2:0]  last_op;
  logic [3:0]  last_node;
  logic [11:0] last_addr;
  logic [31:0] last_data;
  logic        last_reset_n = 1'b0;

  outcome_t    outcome_log [0:4095];
  int          outcome_count = 0;
  logic [2:0]  answer_log_op   [0:4095];
  logic [11:0] answer_log_addr [0:4095];
  logic [31:0] answer_log_data [0:4095];
  int          answer_log_cycle [0:4095];
  int          answer_count = 0;
  int          request_cycle [0:4095];
  int          dropped_count = 0;

  always @(negedge ring_clk) begin
    if (last_reset_n !== 1'b1 || ring_reset_n !== 1'b1) begin
      // Before the first ring edge the synchronizer output, and so the gate, is still unknown
      if (ring_reset_n !== 1'bx && ring_out_valid !== 1'b0)
        check(1'b0, "ring_out_valid during ring reset");
      if (last_valid && !last_op[2] && last_node == NODE_ID)
        dropped_count = dropped_count + 1;
    end else if (last_valid && !last_op[2] && last_node == NODE_ID) begin
      if (ring_out_valid === 1'b0) begin
        outcome_log[outcome_count] = SEEN_CONSUMED;
      end else if (ring_out_node == NODE_ID && ring_out_addr == last_addr && ring_out_data == 0
                   && ring_out_op == OP_BUSY_RESP) begin
        outcome_log[outcome_count] = SEEN_BUSY;
      end else if (ring_out_node == NODE_ID && ring_out_addr == last_addr && ring_out_data == 0
                   && ring_out_op == OP_ERROR_RESP) begin
        outcome_log[outcome_count] = SEEN_ERROR;
      end else begin
        outcome_log[outcome_count] = SEEN_NONE;
        check(1'b0, "request slot left in a bad state");
      end
      request_cycle[outcome_count] = ring_cycle;
      outcome_count = outcome_count + 1;
    end else if (last_valid !== 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_out_node == NODE_ID && (ring_out_op == OP_READ_RESP || ring_out_op == OP_WRITE_RESP || ring_out_op == OP_ERROR_RESP)) begin
          answer_log_op[answer_count]    = ring_out_op;
          answer_log_addr[answer_count]  = ring_out_addr;
          answer_log_data[answer_count]  = ring_out_data;
          answer_log_cycle[answer_count] = ring_cycle;
          answer_count = answer_count + 1;
        end else begin
          check(1'b0, "flit appeared in an empty slot");
        end
      end else if (ring_out_valid !== 1'b0) begin
        check(1'b0, "ring_out_valid unknown");
      end
    end else begin
      if (ring_out_valid !== 1'b1 || ring_out_op !== last_op || ring_out_node !== last_node
          || ring_out_addr !== last_addr || ring_out_data !== last_data)
        check(1'b0, "forwarded flit changed");
    end

    last_valid         = ring_in_valid;
    last_op            = ring_in_op;
    last_node          = ring_in_node;
    last_addr          = ring_in_addr;
    last_data          = ring_in_data;
    last_reset_n       = ring_reset_n;
  end

  // RING MASTER
  int answer_wait_limit = 400;

  task automatic ring_request(input logic [2:0] op, input logic [11:0] addr, input logic [31:0] data,
                              output logic [2:0] answer_op_out, output logic [31:0] answer_data_out,
                              output int latency);
    int outcome_index;
    int answer_index;
    int waited;

    outcome_index = outcome_count;
    answer_index  = answer_count;
    queue_flit(1'b1, op, NODE_ID, addr, data);
    wait (outcome_count > outcome_index);

    if (outcome_log[outcome_index] == SEEN_CONSUMED) begin
      waited = 0;
      while (answer_count == answer_index && waited < answer_wait_limit) begin
        @(negedge ring_clk);
        waited++;
      end
      if (answer_count == answer_index) begin
        check(1'b0, $sformatf("no response to request at 0x%03h", addr));
        answer_op_out   = 3'd0;
        answer_data_out = 32'd0;
        latency         = -1;
      end else begin
        check(answer_log_addr[answer_index] == addr, "response address echoes the request");
        answer_op_out   = answer_log_op[answer_index];
        answer_data_out = answer_log_data[answer_index];
        latency         = answer_log_cycle[answer_index] - request_cycle[outcome_index] + 1;
      end
    end else begin
      answer_op_out   = (outcome_log[outcome_index] == SEEN_BUSY) ? OP_BUSY_RESP : OP_ERROR_RESP;
      answer_data_out = 32'd0;
      latency         = 1;
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [2:0]  op;
    logic [31:0] data;
    int          latency;
    ring_request(OP_READ, addr, 32'd0, op, data, latency);
    check(op == OP_READ_RESP, $sformatf("%s: read response op %0d", what, op));
    check(data == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [2:0]  op;
    logic [31:0] data;
    int          latency;
    ring_request(OP_WRITE, addr, value, op, data, latency);
    check(op == OP_WRITE_RESP && data == 32'd0, $sformatf("%s: write response op %0d data 0x%08h", what, op, data));
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic release_ring_reset;
    ring_rst_n = 1'b1;
  endtask

  // STATUS SOURCES
  task automatic pulse_pxb_error;
    @(posedge core_clk);
    #0.1 pxb_error = 1'b1;
    @(posedge core_clk);
    #0.1 pxb_error = 1'b0;
  endtask

  // Raise pxa_error in exactly the cycle of a clearing STATUS read
  bit collide_pxa = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (collide_pxa && u_core_regs.status_read) begin
      pxa_error   = 1'b1;
      collide_pxa = 1'b0;
    end else begin
      pxa_error = 1'b0;
    end
  end

  // TESTS
  logic [2:0]  op;
  logic [31:0] data;
  int          latency;
  int          outcome_base;
  int          answer_base;
  int          requests_before;
  int          latency_min;
  int          latency_max;

  initial begin

    // Reset both domains
    ring_cycles(3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);

    // Register reset values
    read_expect(12'h000, 32'h5547_4546, "ID");
    read_expect(12'h001, 32'h0000_0000, "CTRL reset");
    read_expect(12'h002, 32'h0000_0000, "STATUS reset");
    read_expect(12'h003, 32'h0000_0606, "FRAME reset");
    read_expect(12'h004, 32'h0000_8058, "FREQ_T01 reset");
    read_expect(12'h005, 32'h0030_00B8, "FREQ_T2 reset");
    read_expect(12'h006, 32'h0000_0010, "BORDER reset");
    read_expect(12'h007, 32'h0000_0000, "undefined 0x007");
    read_expect(12'h3FF, 32'h0000_0000, "undefined 0x3FF");
    read_expect(12'h800, 32'h0000_0000, "undefined 0x800");

    // Latency on an idle ring
    ring_quiet = 1'b1;
    ring_cycles(4);
    latency_min = 1000;
    latency_max = 0;
    for (int i = 0; i < 24; i++) begin
      ring_request(OP_READ, 12'h000, 32'd0, op, data, latency);
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      ring_cycles(1 + i % 3);
      #(0.1 * (i % 7));
    end
    $display("register read latency %0d to %0d ring cycles", latency_min, latency_max);
    check(latency_min >= 4 && latency_max <= 6, "register read latency");
    ring_quiet = 1'b0;

    // Writes and read-back
    write_expect(12'h004, 32'hFFFF_1234, "FREQ_T01");
    read_expect(12'h004, 32'h0000_1234, "FREQ_T01 unused bits");
    write_expect(12'h005, 32'hFF56_FF78, "FREQ_T2");
    read_expect(12'h005, 32'h0056_0078, "FREQ_T2 unused bits");
    write_expect(12'h006, 32'h1234_5608, "BORDER");
    read_expect(12'h006, 32'h0000_0008, "BORDER unused bits");
    write_expect(12'h000, 32'h0000_0000, "ID write");
    read_expect(12'h000, 32'h5547_4546, "ID after write");
    write_expect(12'h0F0, 32'hFFFF_FFFF, "undefined write");
    read_expect(12'h0F0, 32'h0000_0000, "undefined after write");

    // FRAME range
    write_expect(12'h003, 32'h0000_0A04, "FRAME 4x10");
    read_expect(12'h003, 32'h0000_0A04, "FRAME 4x10");
    write_expect(12'h003, 32'h0000_0A01, "FRAME width 1");
    read_expect(12'h003, 32'h0000_0A04, "FRAME after width 1");
    read_expect(12'h002, 32'h0000_0010, "CONFIG_ERR after width 1");
    read_expect(12'h002, 32'h0000_0000, "CONFIG_ERR cleared by read");
    write_expect(12'h003, 32'h0000_0A21, "FRAME width 33");
    write_expect(12'h003, 32'h0000_0004, "FRAME height 0");
    write_expect(12'h003, 32'h0000_2104, "FRAME height 33");
    read_expect(12'h003, 32'h0000_0A04, "FRAME after bad writes");
    read_expect(12'h002, 32'h0000_0010, "CONFIG_ERR after bad writes");
    write_expect(12'h003, 32'hFFFF_2020, "FRAME 32x32");
    read_expect(12'h003, 32'h0000_2020, "FRAME 32x32");
    write_expect(12'h003, 32'h0000_0102, "FRAME 2x1");
    read_expect(12'h003, 32'h0000_0102, "FRAME 2x1");
    read_expect(12'h002, 32'h0000_0000, "no CONFIG_ERR for limits");
    write_expect(12'h003, 32'h0000_0606, "FRAME 6x6");

    // Reserved requests
    ring_request(3'd2, 12'h001, 32'd0, op, data, latency);
    check(op == OP_ERROR_RESP, "op 2 answered with an error in its slot");
    ring_request(3'd3, 12'h001, 32'd1, op, data, latency);
    check(op == OP_ERROR_RESP, "op 3 answered with an error in its slot");
    read_expect(12'h001, 32'h0000_0000, "CTRL unchanged by op 3");

    // Back-to-back requests
    outcome_base = outcome_count;
    answer_base  = answer_count;
    queue_flit(1'b1, OP_READ, NODE_ID, 12'h003, 32'd0);
    queue_flit(1'b1, OP_WRITE, NODE_ID, 12'h006, 32'h0000_0077);
    queue_flit(1'b1, OP_READ, NODE_ID, 12'h004, 32'd0);
    queue_flit(1'b0, OP_READ, NODE_ID, 12'h000, 32'd0);
    queue_flit(1'b1, OP_WRITE, NODE_ID, 12'h001, 32'h0000_0001);
    wait (outcome_count >= outcome_base + 4);
    check(outcome_log[outcome_base] == SEEN_CONSUMED, "first of a burst consumed");
    check(outcome_log[outcome_base + 1] == SEEN_BUSY, "second of a burst busy");
    check(outcome_log[outcome_base + 2] == SEEN_BUSY, "third of a burst busy");
    check(outcome_log[outcome_base + 3] == SEEN_BUSY, "fourth of a burst busy");
    wait (answer_count > answer_base);
    check(answer_log_op[answer_base] == OP_READ_RESP && answer_log_data[answer_base] == 32'h606,
          "burst head answered");
    read_expect(12'h006, 32'h0000_0008, "busy write not executed");
    read_expect(12'h001, 32'h0000_0000, "busy CTRL write not executed");

    // Request right after a response leaves
    queue_flit(1'b1, OP_READ, NODE_ID, 12'h000, 32'd0);
    wait (outcome_count > outcome_base + 4);
    outcome_base = outcome_count;
    answer_base  = answer_count;
    queue_flit(1'b1, OP_READ, NODE_ID, 12'h004, 32'd0);
    wait (answer_count > answer_base);
    answer_base = answer_count;
    ring_request(OP_READ, 12'h005, 32'd0, op, data, latency);
    check(op == OP_READ_RESP && data == 32'h0056_0078, "request in the slot after a response");

    // Kernel access while idle
    requests_before = kernel_requests;
    write_expect(12'h400 + 16 * 5 + 3, 32'h1357_9BDF, "kernel 5 word 3 write");
    read_expect(12'h400 + 16 * 5 + 3, 32'h1357_9BDF, "kernel 5 word 3 read");
    read_expect(12'h7FF, 32'hA500_03FF, "kernel 63 word 15 read");
    check(kernel_requests == requests_before + 3, "three kernel requests");
    read_expect(12'h002, 32'h0000_0000, "no KERNEL_ERR while idle");

    // Kernel access while BUSY
    @(posedge core_clk);
    #0.1 pipe_busy = 1'b1;
    requests_before = kernel_requests;
    read_expect(12'h002, 32'h0000_0001, "BUSY from pipe_busy");
    write_expect(12'h400 + 16 * 5 + 3, 32'h0000_0000, "kernel write while busy");
    read_expect(12'h400 + 16 * 5 + 3, 32'h0000_0000, "kernel read while busy");
    check(kernel_requests == requests_before, "no kernel request while busy");
    read_expect(12'h002, 32'h0000_0009, "KERNEL_ERR set");
    read_expect(12'h002, 32'h0000_0001, "KERNEL_ERR cleared");
    @(posedge core_clk);
    #0.1 pipe_busy = 1'b0;
    read_expect(12'h400 + 16 * 5 + 3, 32'h1357_9BDF, "kernel word kept after refused write");

    // Sticky bits
    pulse_pxb_error();
    read_expect(12'h002, 32'h0000_0004, "PXB_ERR set");
    read_expect(12'h002, 32'h0000_0000, "PXB_ERR cleared");
    pulse_pxb_error();
    collide_pxa = 1'b1;
    read_expect(12'h002, 32'h0000_0004, "read colliding with a PXA_ERR set");
    check(collide_pxa == 1'b0, "collision was produced");
    read_expect(12'h002, 32'h0000_0002, "PXA_ERR set in the read cycle stays");
    read_expect(12'h002, 32'h0000_0000, "PXA_ERR cleared");
    write_expect(12'h002, 32'hFFFF_FFFF, "STATUS write");
    pulse_pxb_error();
    write_expect(12'h002, 32'h0000_0000, "STATUS write does not clear");
    read_expect(12'h002, 32'h0000_0004, "PXB_ERR kept through a write");

    // Start samples the configuration
    write_expect(12'h003, 32'h0000_0504, "FRAME 4x5");
    write_expect(12'h004, 32'h0000_2211, "FREQ_T01");
    write_expect(12'h005, 32'h0044_0033, "FREQ_T2");
    write_expect(12'h006, 32'h0000_0009, "BORDER");
    check(run == 1'b0, "idle before start");
    write_expect(12'h001, 32'h0000_0001, "ENABLE 1");
    check(run == 1'b1, "run after ENABLE 1");
    check(cfg_width_blocks == 6'd4 && cfg_height_blocks == 6'd5, "FRAME sampled at start");
    check(cfg_thresh0 == 8'h11 && cfg_thresh1 == 8'h22 && cfg_thresh2 == 8'h33, "thresholds sampled");
    check(cfg_target == 8'h44 && cfg_border == 8'h09, "target and border sampled");
    read_expect(12'h002, 32'h0000_0001, "BUSY while running");

    // A 1 while running has no effect
    write_expect(12'h003, 32'h0000_0808, "FRAME 8x8 while running");
    write_expect(12'h001, 32'h0000_0001, "ENABLE 1 while running");
    check(run == 1'b1 && cfg_width_blocks == 6'd4, "no resample while running");
    read_expect(12'h001, 32'h0000_0001, "ENABLE reads 1");

    // Stop, then a pending start while draining
    @(posedge core_clk);
    #0.1 pipe_busy = 1'b1;
    write_expect(12'h001, 32'h0000_0000, "ENABLE 0");
    check(run == 1'b0, "stopped");
    read_expect(12'h002, 32'h0000_0001, "BUSY while draining");
    write_expect(12'h001, 32'h0000_0001, "ENABLE 1 while draining");
    read_expect(12'h001, 32'h0000_0001, "ENABLE reads back while pending");
    core_cycles(20);
    check(run == 1'b0 && cfg_width_blocks == 6'd4, "start waits while draining");
    @(posedge core_clk);
    #0.1 pipe_busy = 1'b0;
    core_cycles(3);
    check(run == 1'b1, "pending start taken when BUSY falls");
    check(cfg_width_blocks == 6'd8 && cfg_height_blocks == 6'd8, "FRAME sampled at the pending start");

    // A 0 cancels a pending start
    @(posedge core_clk);
    #0.1 pipe_busy = 1'b1;
    write_expect(12'h001, 32'h0000_0000, "ENABLE 0 again");
    write_expect(12'h003, 32'h0000_0303, "FRAME 3x3");
    write_expect(12'h001, 32'h0000_0001, "ENABLE 1 pending");
    write_expect(12'h001, 32'h0000_0000, "ENABLE 0 cancels");
    @(posedge core_clk);
    #0.1 pipe_busy = 1'b0;
    core_cycles(10);
    check(run == 1'b0 && cfg_width_blocks == 6'd8, "cancelled start not taken");
    read_expect(12'h002, 32'h0000_0000, "idle after cancel");

    // Core reset alone in mid-traffic
    write_expect(12'h006, 32'h0000_0021, "BORDER before core reset");
    write_expect(12'h001, 32'h0000_0001, "ENABLE before core reset");
    check(run == 1'b1, "running before core reset");
    ring_cycles(5);
    #0.3 core_rst_n = 1'b0;
    core_cycles(1);
    #0.01 check(core_reset_n == 1'b0, "core reset reaches the logic at the next edge");
    ring_cycles(4);
    ring_request(OP_READ, 12'h000, 32'd0, op, data, latency);
    check(op == OP_ERROR_RESP && latency == 1, "error at once while the core is in reset");
    ring_request(OP_WRITE, 12'h006, 32'h0000_0055, op, data, latency);
    check(op == OP_ERROR_RESP && latency == 1, "write error while the core is in reset");
    ring_cycles(5);
    #0.2 core_rst_n = 1'b1;
    ring_request(OP_READ, 12'h006, 32'd0, op, data, latency);
    check(op == OP_ERROR_RESP || (op == OP_READ_RESP && data == 32'h10),
          $sformatf("first access after core reset: op %0d data 0x%08h", op, data));
    read_expect(12'h006, 32'h0000_0010, "BORDER back to its reset value");
    read_expect(12'h001, 32'h0000_0000, "ENABLE back to 0");
    read_expect(12'h003, 32'h0000_0606, "FRAME back to its reset value");
    check(run == 1'b0, "run cleared by core reset");
    check(cfg_width_blocks == 6'd6 && cfg_border == 8'h10, "configuration back to reset values");

    // Core reset in the middle of an access
    kernel_latency = 60;
    outcome_base = outcome_count;
    answer_base  = answer_count;
    queue_flit(1'b1, OP_READ, NODE_ID, 12'h410, 32'd0);
    wait (outcome_count > outcome_base);
    check(outcome_log[outcome_base] == SEEN_CONSUMED, "kernel read consumed");
    core_cycles(20);
    #0.3 core_rst_n = 1'b0;
    core_cycles(3);
    #0.2 core_rst_n = 1'b1;
    wait (answer_count > answer_base);
    check(answer_log_op[answer_base] == OP_ERROR_RESP
          || (answer_log_op[answer_base] == OP_READ_RESP && answer_log_data[answer_base] == 32'hA500_0010),
          $sformatf("access cut by a core reset: op %0d", answer_log_op[answer_base]));
    ring_cycles(30);
    kernel_latency = KERNEL_LATENCY;
    read_expect(12'h000, 32'h5547_4546, "ring works after a core reset mid-access");

    // Ring reset alone in mid-traffic
    kernel_latency = 80;
    requests_before = kernel_requests;
    outcome_base = outcome_count;
    answer_base  = answer_count;
    queue_flit(1'b1, OP_WRITE, NODE_ID, 12'h420, 32'h0BAD_CAFE);
    wait (outcome_count > outcome_base);
    check(outcome_log[outcome_base] == SEEN_CONSUMED, "kernel write consumed");
    ring_cycles(4);
    #0.7 ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #0.01 check(ring_out_valid === 1'b0, "ring_out_valid low from the first ring edge after ring_rst_n falls");
    ring_cycles(3);
    #0.5 release_ring_reset();
    @(posedge ring_clk);
    ring_cycles(1);

    // First cycle in which the node takes flits again
    kernel_latency = KERNEL_LATENCY;
    answer_base = answer_count;
    ring_request(OP_READ, 12'h003, 32'd0, op, data, latency);
    check(op == OP_READ_RESP && data == 32'h0000_0606,
          $sformatf("first access after ring reset: op %0d data 0x%08h", op, data));
    $display("first access after ring reset answered after %0d ring cycles", latency);
    check(kern_open == 1'b0 && kernel_memory[10'h020] == 32'h0BAD_CAFE,
          "new request waited for the core side to finish the old one");
    ring_cycles(120);
    for (int i = answer_base; i < answer_count; i++)
      check(answer_log_addr[i] != 12'h420, "old response discarded after ring reset");
    check(kernel_requests == requests_before + 1, "kernel write ran through the ring reset");
    ring_request(OP_READ, 12'h420, 32'd0, op, data, latency);
    check(op == OP_READ_RESP && data == 32'h0BAD_CAFE, "kernel write landed");

    // Flits in the two cycles after release are dropped
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(3);
    @(negedge ring_clk);
    outcome_base = outcome_count;
    answer_base  = answer_count;
    requests_before = dropped_count;
    for (int i = 0; i < 4; i++)
      queue_flit(1'b1, OP_READ, NODE_ID, 12'h001, 32'd0);
    @(posedge ring_clk);
    #0.5 release_ring_reset();
    wait (outcome_count >= outcome_base + 2);
    check(dropped_count == requests_before + 2, $sformatf("%0d flits dropped after release", dropped_count - requests_before));
    check(outcome_log[outcome_base] == SEEN_CONSUMED, "third flit after release consumed");
    check(outcome_log[outcome_base + 1] == SEEN_BUSY, "fourth flit after release busy");
    wait (answer_count > answer_base);
    check(answer_log_op[answer_base] == OP_READ_RESP && answer_log_addr[answer_base] == 12'h001,
          "third flit after release answered");

    // Random traffic with back-to-back requests
    for (int i = 0; i < 40; i++) begin
      outcome_base = outcome_count;
      answer_base  = answer_count;
      queue_flit(1'b1, OP_WRITE, NODE_ID, 12'h004, i);
      queue_flit(1'b1, OP_READ, NODE_ID, 12'h004, 32'd0);
      wait (outcome_count >= outcome_base + 2);
      check(outcome_log[outcome_base + 1] == SEEN_BUSY, "random: second request busy");
      wait (answer_count > answer_base);
      ring_cycles($urandom % 7);
      read_expect(12'h004, i & 32'hFFFF, "random: write landed");
    end

    ring_cycles(10);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
