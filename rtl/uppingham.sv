// Uppingham-GEF image front end, top level.
module uppingham #(
  parameter logic [3:0] NODE_ID  = 4'd6,
  parameter int         KERNEL_W = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // FIELD-PASS PIXELS
  input  logic [7:0]  pxa_tdata,
  input  logic        pxa_tvalid,
  input  logic        pxa_tuser,
  input  logic        pxa_tlast,
  output logic        pxa_tready,

  // FILTER-PASS PIXELS
  input  logic [7:0]  pxb_tdata,
  input  logic        pxb_tvalid,
  input  logic        pxb_tuser,
  input  logic        pxb_tlast,
  output logic        pxb_tready,

  // MINUTIAE
  output logic [31:0] mn_tdata,
  output logic        mn_tvalid,
  output logic        mn_tlast,
  input  logic        mn_tready,

  // REGISTER RING
  input  logic        ring_in_valid,
  input  logic [2:0]  ring_in_op,
  input  logic [3:0]  ring_in_node,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [2:0]  ring_out_op,
  output logic [3:0]  ring_out_node,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .rst_in_n     (core_rst_n),
    .test_mode    (test_mode),
    .rst_out_n    (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk          (ring_clk),
    .rst_in_n     (ring_rst_n),
    .test_mode    (test_mode),
    .rst_out_n    (ring_reset_n)
  );

  // CONFIGURATION
  logic       run;
  logic [5:0] cfg_width_blocks;
  logic [5:0] cfg_height_blocks;
  logic [7:0] cfg_thresh0;
  logic [7:0] cfg_thresh1;
  logic [7:0] cfg_thresh2;
  logic [7:0] cfg_target;
  logic [7:0] cfg_border;

  // FIELD PASS
  logic         field_tready;
  logic         pxa_error;
  logic         field_busy;
  logic         field_map_free;
  logic         field_map_start;
  logic         field_map_done;
  logic         field_map_en;
  logic         field_map_we;
  logic [7:0]   field_map_addr;
  logic [127:0] field_map_wdata;
  logic [127:0] field_map_rdata;

  field_pass u_field_pass (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .pxa_tdata        (pxa_tdata),
    .pxa_tvalid       (pxa_tvalid),
    .pxa_tuser        (pxa_tuser),
    .pxa_tlast        (pxa_tlast),
    .pxa_tready       (field_tready),
    .run              (run),
    .cfg_width_blocks (cfg_width_blocks),
    .cfg_height_blocks(cfg_height_blocks),
    .cfg_thresh0      (cfg_thresh0),
    .cfg_thresh1      (cfg_thresh1),
    .cfg_thresh2      (cfg_thresh2),
    .cfg_target       (cfg_target),
    .pxa_error        (pxa_error),
    .busy             (field_busy),
    .map_free         (field_map_free),
    .map_start        (field_map_start),
    .map_done         (field_map_done),
    .map_en           (field_map_en),
    .map_we           (field_map_we),
    .map_addr         (field_map_addr),
    .map_wdata        (field_map_wdata),
    .map_rdata        (field_map_rdata)
  );

  // MAP BUFFERS
  logic         filter_map_full;
  logic         filter_map_start;
  logic         filter_map_release;
  logic         norm_map_en;
  logic         norm_map_buf;
  logic [7:0]   norm_map_addr;
  logic         norm_map_grant;
  logic         ksel_map_en;
  logic         ksel_map_buf;
  logic [7:0]   ksel_map_addr;
  logic         ksel_map_grant;
  logic [127:0] map_rdata0;
  logic [127:0] map_rdata1;
  logic         maps_busy;

  map_control u_map_control (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .field_map_free    (field_map_free),
    .field_map_start   (field_map_start),
    .field_map_done    (field_map_done),
    .field_map_en      (field_map_en),
    .field_map_we      (field_map_we),
    .field_map_addr    (field_map_addr),
    .field_map_wdata   (field_map_wdata),
    .field_map_rdata   (field_map_rdata),
    .filter_map_full   (filter_map_full),
    .filter_map_start  (filter_map_start),
    .filter_map_release(filter_map_release),
    .norm_map_en       (norm_map_en),
    .norm_map_buf      (norm_map_buf),
    .norm_map_addr     (norm_map_addr),
    .norm_map_grant    (norm_map_grant),
    .ksel_map_en       (ksel_map_en),
    .ksel_map_buf      (ksel_map_buf),
    .ksel_map_addr     (ksel_map_addr),
    .ksel_map_grant    (ksel_map_grant),
    .map_rdata0        (map_rdata0),
    .map_rdata1        (map_rdata1),
    .maps_busy         (maps_busy)
  );

  // FILTER PASS
  logic        filter_tready;
  logic        pxb_error;
  logic        filter_busy;
  logic        kern_req;
  logic        kern_write;
  logic [5:0]  kern_index;
  logic [3:0]  kern_word;
  logic [31:0] kern_wdata;
  logic        kern_done;
  logic [31:0] kern_rdata;
  logic        trailer_wait;
  logic [3:0]  trailer_seq;
  logic        frame_done;
  logic        bin_valid;
  logic        bin_pixel;
  logic        bin_in_frame;
  logic [3:0]  bin_frame;
  logic [8:0]  bin_row;
  logic [8:0]  bin_col;

  filter_pass #(
    .KERNEL_W(KERNEL_W)
  ) u_filter_pass (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .pxb_tdata        (pxb_tdata),
    .pxb_tvalid       (pxb_tvalid),
    .pxb_tuser        (pxb_tuser),
    .pxb_tlast        (pxb_tlast),
    .pxb_tready       (filter_tready),
    .cfg_width_blocks (cfg_width_blocks),
    .cfg_height_blocks(cfg_height_blocks),
    .pxb_error        (pxb_error),
    .busy             (filter_busy),
    .map_full         (filter_map_full),
    .map_start        (filter_map_start),
    .map_release      (filter_map_release),
    .norm_map_en      (norm_map_en),
    .norm_map_buf     (norm_map_buf),
    .norm_map_addr    (norm_map_addr),
    .norm_map_grant   (norm_map_grant),
    .ksel_map_en      (ksel_map_en),
    .ksel_map_buf     (ksel_map_buf),
    .ksel_map_addr    (ksel_map_addr),
    .ksel_map_grant   (ksel_map_grant),
    .map_rdata0       (map_rdata0),
    .map_rdata1       (map_rdata1),
    .kern_req         (kern_req),
    .kern_write       (kern_write),
    .kern_index       (kern_index),
    .kern_word        (kern_word),
    .kern_wdata       (kern_wdata),
    .kern_done        (kern_done),
    .kern_rdata       (kern_rdata),
    .trailer_wait     (trailer_wait),
    .trailer_seq      (trailer_seq),
    .frame_done       (frame_done),
    .bin_valid        (bin_valid),
    .bin_pixel        (bin_pixel),
    .bin_in_frame     (bin_in_frame),
    .bin_frame        (bin_frame),
    .bin_row          (bin_row),
    .bin_col          (bin_col)
  );

  // THINNING
  logic       thin_valid;
  logic [8:0] thin_window;
  logic       thin_in_frame;
  logic [3:0] thin_frame;
  logic [8:0] thin_row;
  logic [8:0] thin_col;

  thin_cascade u_thin_cascade (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cfg_width_blocks (cfg_width_blocks),
    .cfg_height_blocks(cfg_height_blocks),
    .bin_valid        (bin_valid),
    .bin_pixel        (bin_pixel),
    .bin_in_frame     (bin_in_frame),
    .bin_frame        (bin_frame),
    .bin_row          (bin_row),
    .bin_col          (bin_col),
    .thin_valid       (thin_valid),
    .thin_window      (thin_window),
    .thin_in_frame    (thin_in_frame),
    .thin_frame       (thin_frame),
    .thin_row         (thin_row),
    .thin_col         (thin_col)
  );

  // MINUTIAE
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        fifo_ready;
  logic        record_dropped;
  logic        minutiae_busy;

  minutiae u_minutiae (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_width_blocks (cfg_width_blocks),
    .cfg_height_blocks(cfg_height_blocks),
    .cfg_border       (cfg_border),
    .thin_valid       (thin_valid),
    .thin_window      (thin_window),
    .thin_in_frame    (thin_in_frame),
    .thin_frame       (thin_frame),
    .thin_row         (thin_row),
    .thin_col         (thin_col),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .fifo_ready       (fifo_ready),
    .record_dropped   (record_dropped),
    .trailer_wait     (trailer_wait),
    .trailer_seq      (trailer_seq),
    .frame_done       (frame_done),
    .busy             (minutiae_busy)
  );

  logic fifo_tvalid;
  logic fifo_busy;

  minutiae_fifo u_minutiae_fifo (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .fifo_ready(fifo_ready),
    .mn_tdata  (mn_tdata),
    .mn_tvalid (fifo_tvalid),
    .mn_tlast  (mn_tlast),
    .mn_tready (mn_tready),
    .busy      (fifo_busy)
  );

  // STREAM HANDSHAKES
  // The registers behind these take the synchronous reset one edge after it reaches them, so the
  // handshakes are gated by the reset itself and no transfer completes into logic in reset.
  assign pxa_tready = field_tready & core_reset_n;
  assign pxb_tready = filter_tready & core_reset_n;
  assign mn_tvalid  = fifo_tvalid & core_reset_n;

  // REGISTERS
  logic        pipe_busy;
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  assign pipe_busy = field_busy | maps_busy | filter_busy | minutiae_busy | fifo_busy;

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

  // RING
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
  logic        node_out_valid;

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

  // The ring output is gated in the same way
  assign ring_out_valid = node_out_valid & ring_reset_n;

  ring_cdc u_ring_cdc (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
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

  // TEST
  assign scan_out = 8'd0;

endmodule
