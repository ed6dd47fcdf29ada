// Register controller engine of the head-control chip: mark intake, estimator, line buffers and strobe timers.
module corvus_rce #(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 16
) (
  // CLOCKS AND RESETS
  input  logic        clk_line,
  input  logic        clk_cam,
  input  logic        clk_img,
  input  logic        clk_ring,
  input  logic        rst_line_n,
  input  logic        rst_cam_n,
  input  logic        rst_img_n,
  input  logic        rst_ring_n,

  // MARK RECORDS
  input  logic [63:0] mark_data,
  input  logic        mark_valid,
  output logic        mark_ready,

  // IMAGE STREAM
  input  logic [63:0] img_data,
  input  logic        img_valid,
  input  logic        img_last,
  output logic        img_ready,

  // REGISTER RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // ENCODER
  input  logic        enc_a,
  input  logic        enc_b,

  // HEAD PORTS
  output logic [7:0]  head0_data,
  output logic        head0_fire,
  output logic        head0_start,
  output logic [7:0]  head1_data,
  output logic        head1_fire,
  output logic        head1_start,
  output logic [7:0]  head2_data,
  output logic        head2_fire,
  output logic        head2_start,
  output logic [7:0]  head3_data,
  output logic        head3_fire,
  output logic        head3_start,
  output logic [7:0]  head4_data,
  output logic        head4_fire,
  output logic        head4_start,
  output logic [7:0]  head5_data,
  output logic        head5_fire,
  output logic        head5_start,
  output logic [7:0]  head6_data,
  output logic        head6_fire,
  output logic        head6_start,
  output logic [7:0]  head7_data,
  output logic        head7_fire,
  output logic        head7_start,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // SYNCHRONIZED RESETS
  logic line_rst_n;
  logic cam_rst_n;
  logic img_rst_n;
  logic ring_rst_n;

  // REGIONAL CLOCKS
  logic clk_est;
  logic clk_bar0;
  logic clk_bar1;
  logic clk_bar2;
  logic clk_bar3;
  logic gate_enable_est;
  logic [3:0] gate_enable_bar;

  // ENCODER
  logic [31:0] position;
  logic [15:0] overdue_limit;
  logic        illegal_clear;
  logic [15:0] illegal_count;

  // MARK RECORDS
  logic        rec_valid;
  logic [1:0]  rec_bar;
  logic [17:0] rec_along;
  logic [17:0] rec_lateral;
  logic [25:0] rec_stamp;
  logic        rec_take;
  logic [15:0] mark_count;

  // ESTIMATOR
  logic             est_busy;
  logic             est_done;
  logic [3:0][17:0] est_offset;
  logic [3:0][17:0] est_walk;
  logic [3:0]       est_post;
  logic [3:0]       corr_pending;
  logic [3:0]       corr_taken;

  // IMAGE PATH
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;
  logic        img_clear;
  logic        next_line_write;
  logic [15:0] next_line;
  logic        status_clear;
  logic [15:0] line_number;
  logic        resync;
  logic [15:0] dropped_beats;
  logic [7:0]  framing_errors;
  logic [3:0]  wr_valid;
  logic        wr_row;
  logic [3:0]  wr_beat;
  logic [15:0] wr_line;
  logic [63:0] wr_data;
  logic [3:0]  wr_grant;
  logic [3:0]  bar_busy;

  // REGISTER RING AND BUS
  logic             request;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      acknowledge_rdata;
  logic             reg_write;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             est_reg_valid;
  logic             est_reg_ack;
  logic [31:0]      est_reg_rdata;
  logic [3:0]       bar_reg_valid;
  logic [3:0]       bar_reg_ack;
  logic [3:0][31:0] bar_reg_rdata;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  rce_reset_sync u_reset_line (
    .clk       (clk_line),
    .rst_n_in  (rst_line_n),
    .scan_mode (scan_mode),
    .rst_n_out (line_rst_n)
  );

  rce_reset_sync u_reset_cam (
    .clk       (clk_cam),
    .rst_n_in  (rst_cam_n),
    .scan_mode (scan_mode),
    .rst_n_out (cam_rst_n)
  );

  rce_reset_sync u_reset_img (
    .clk       (clk_img),
    .rst_n_in  (rst_img_n),
    .scan_mode (scan_mode),
    .rst_n_out (img_rst_n)
  );

  rce_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n)
  );

  // REGIONAL CLOCK GATES
  rce_clock_gate u_gate_est (
    .clk     (clk_line),
    .enable  (gate_enable_est),
    .scan_en (scan_en),
    .gclk    (clk_est)
  );

  rce_clock_gate u_gate_bar0 (
    .clk     (clk_line),
    .enable  (gate_enable_bar[0]),
    .scan_en (scan_en),
    .gclk    (clk_bar0)
  );

  rce_clock_gate u_gate_bar1 (
    .clk     (clk_line),
    .enable  (gate_enable_bar[1]),
    .scan_en (scan_en),
    .gclk    (clk_bar1)
  );

  rce_clock_gate u_gate_bar2 (
    .clk     (clk_line),
    .enable  (gate_enable_bar[2]),
    .scan_en (scan_en),
    .gclk    (clk_bar2)
  );

  rce_clock_gate u_gate_bar3 (
    .clk     (clk_line),
    .enable  (gate_enable_bar[3]),
    .scan_en (scan_en),
    .gclk    (clk_bar3)
  );

  rce_clock_control u_clock_control (
    .clk             (clk_line),
    .rst_n           (line_rst_n),
    .rec_valid       (rec_valid),
    .est_busy        (est_busy),
    .est_reg_valid   (est_reg_valid),
    .est_post        (est_post),
    .gate_enable_est (gate_enable_est),
    .corr_taken      (corr_taken),
    .bar_busy        (bar_busy),
    .bar_reg_valid   (bar_reg_valid),
    .wr_valid        (wr_valid),
    .corr_pending    (corr_pending),
    .gate_enable_bar (gate_enable_bar)
  );

  // ENCODER
  rce_encoder u_encoder (
    .clk           (clk_line),
    .rst_n         (line_rst_n),
    .enc_a         (enc_a),
    .enc_b         (enc_b),
    .overdue_limit (overdue_limit),
    .illegal_clear (illegal_clear),
    .position      (position),
    .illegal_count (illegal_count)
  );

  // MARK RECORDS AND ESTIMATOR
  rce_mark_intake u_mark_intake (
    .scan_en     (scan_en),
    .clk_cam     (clk_cam),
    .rst_cam_n   (cam_rst_n),
    .mark_data   (mark_data),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .clk_line    (clk_line),
    .rst_line_n  (line_rst_n),
    .rec_valid   (rec_valid),
    .rec_bar     (rec_bar),
    .rec_along   (rec_along),
    .rec_lateral (rec_lateral),
    .rec_stamp   (rec_stamp),
    .rec_take    (rec_take),
    .est_busy    (est_busy),
    .est_done    (est_done),
    .mark_count  (mark_count)
  );

  rce_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk         (clk_est),
    .rst_n       (line_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_bar     (rec_bar),
    .rec_along   (rec_along),
    .rec_lateral (rec_lateral),
    .rec_stamp   (rec_stamp),
    .rec_take    (rec_take),
    .busy        (est_busy),
    .done        (est_done),
    .reg_valid   (est_reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr[11:0]),
    .reg_wdata   (reg_wdata),
    .reg_ack     (est_reg_ack),
    .reg_rdata   (est_reg_rdata),
    .est_offset  (est_offset),
    .est_walk    (est_walk),
    .est_post    (est_post)
  );

  // IMAGE STREAM
  rce_image_intake u_image_intake (
    .scan_en    (scan_en),
    .clk_img    (clk_img),
    .rst_img_n  (img_rst_n),
    .img_data   (img_data),
    .img_valid  (img_valid),
    .img_last   (img_last),
    .img_ready  (img_ready),
    .clk_line   (clk_line),
    .rst_line_n (line_rst_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_last  (fifo_last),
    .fifo_pop   (fifo_pop),
    .img_clear  (img_clear)
  );

  rce_line_writer u_line_writer (
    .clk             (clk_line),
    .rst_n           (line_rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_pop        (fifo_pop),
    .img_clear       (img_clear),
    .next_line_write (next_line_write),
    .next_line       (next_line),
    .status_clear    (status_clear),
    .line_number     (line_number),
    .resync          (resync),
    .dropped_beats   (dropped_beats),
    .framing_errors  (framing_errors),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_beat         (wr_beat),
    .wr_line         (wr_line),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant)
  );

  // BARS
  rce_bar #(
    .BAR (0)
  ) u_bar0 (
    .clk          (clk_bar0),
    .rst_n        (line_rst_n),
    .scan_en      (scan_en),
    .position     (position),
    .reg_valid    (bar_reg_valid[0]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[7:0]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (bar_reg_ack[0]),
    .reg_rdata    (bar_reg_rdata[0]),
    .corr_pending (corr_pending[0]),
    .est_offset   (est_offset[0]),
    .est_walk     (est_walk[0]),
    .corr_taken   (corr_taken[0]),
    .wr_valid     (wr_valid[0]),
    .wr_row       (wr_row),
    .wr_beat      (wr_beat),
    .wr_line      (wr_line),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant[0]),
    .busy         (bar_busy[0]),
    .head0_data   (head0_data),
    .head0_fire   (head0_fire),
    .head0_start  (head0_start),
    .head1_data   (head1_data),
    .head1_fire   (head1_fire),
    .head1_start  (head1_start)
  );

  rce_bar #(
    .BAR (1)
  ) u_bar1 (
    .clk          (clk_bar1),
    .rst_n        (line_rst_n),
    .scan_en      (scan_en),
    .position     (position),
    .reg_valid    (bar_reg_valid[1]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[7:0]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (bar_reg_ack[1]),
    .reg_rdata    (bar_reg_rdata[1]),
    .corr_pending (corr_pending[1]),
    .est_offset   (est_offset[1]),
    .est_walk     (est_walk[1]),
    .corr_taken   (corr_taken[1]),
    .wr_valid     (wr_valid[1]),
    .wr_row       (wr_row),
    .wr_beat      (wr_beat),
    .wr_line      (wr_line),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant[1]),
    .busy         (bar_busy[1]),
    .head0_data   (head2_data),
    .head0_fire   (head2_fire),
    .head0_start  (head2_start),
    .head1_data   (head3_data),
    .head1_fire   (head3_fire),
    .head1_start  (head3_start)
  );

  rce_bar #(
    .BAR (2)
  ) u_bar2 (
    .clk          (clk_bar2),
    .rst_n        (line_rst_n),
    .scan_en      (scan_en),
    .position     (position),
    .reg_valid    (bar_reg_valid[2]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[7:0]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (bar_reg_ack[2]),
    .reg_rdata    (bar_reg_rdata[2]),
    .corr_pending (corr_pending[2]),
    .est_offset   (est_offset[2]),
    .est_walk     (est_walk[2]),
    .corr_taken   (corr_taken[2]),
    .wr_valid     (wr_valid[2]),
    .wr_row       (wr_row),
    .wr_beat      (wr_beat),
    .wr_line      (wr_line),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant[2]),
    .busy         (bar_busy[2]),
    .head0_data   (head4_data),
    .head0_fire   (head4_fire),
    .head0_start  (head4_start),
    .head1_data   (head5_data),
    .head1_fire   (head5_fire),
    .head1_start  (head5_start)
  );

  rce_bar #(
    .BAR (3)
  ) u_bar3 (
    .clk          (clk_bar3),
    .rst_n        (line_rst_n),
    .scan_en      (scan_en),
    .position     (position),
    .reg_valid    (bar_reg_valid[3]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[7:0]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (bar_reg_ack[3]),
    .reg_rdata    (bar_reg_rdata[3]),
    .corr_pending (corr_pending[3]),
    .est_offset   (est_offset[3]),
    .est_walk     (est_walk[3]),
    .corr_taken   (corr_taken[3]),
    .wr_valid     (wr_valid[3]),
    .wr_row       (wr_row),
    .wr_beat      (wr_beat),
    .wr_line      (wr_line),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant[3]),
    .busy         (bar_busy[3]),
    .head0_data   (head6_data),
    .head0_fire   (head6_fire),
    .head0_start  (head6_start),
    .head1_data   (head7_data),
    .head1_fire   (head7_fire),
    .head1_start  (head7_start)
  );

  // REGISTER RING
  rce_ring_port u_ring_port (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .line_rst_n        (line_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  rce_regfile u_regfile (
    .clk               (clk_line),
    .rst_n             (line_rst_n),
    .ring_rst_n        (ring_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .est_reg_valid     (est_reg_valid),
    .est_reg_ack       (est_reg_ack),
    .est_reg_rdata     (est_reg_rdata),
    .bar_reg_valid     (bar_reg_valid),
    .bar_reg_ack       (bar_reg_ack),
    .bar_reg_rdata     (bar_reg_rdata),
    .position          (position),
    .illegal_count     (illegal_count),
    .illegal_clear     (illegal_clear),
    .overdue_limit     (overdue_limit),
    .mark_count        (mark_count),
    .next_line_write   (next_line_write),
    .next_line         (next_line),
    .line_number       (line_number),
    .resync            (resync),
    .dropped_beats     (dropped_beats),
    .framing_errors    (framing_errors),
    .status_clear      (status_clear),
    .gate_enable_est   (gate_enable_est),
    .gate_enable_bar   (gate_enable_bar)
  );

endmodule
