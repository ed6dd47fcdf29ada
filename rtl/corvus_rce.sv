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

endmodule
