// Image stream intake from the DMA clock into clk_line.
module rce_image_intake (
  input  logic        scan_en,

  // IMAGE SIDE
  input  logic        clk_img,
  input  logic        rst_img_n,      // synchronized
  input  logic [63:0] img_data,
  input  logic        img_valid,
  input  logic        img_last,
  output logic        img_ready,

  // LINE SIDE
  input  logic        clk_line,
  input  logic        rst_line_n,     // synchronized
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_pop,
  output logic        img_clear
);

  rce_async_fifo #(
    .WIDTH       (65),
    .DEPTH       (16),
    .SYNC_STAGES (3)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_img),
    .write_rst_n (rst_img_n),
    .write_valid (img_valid),
    .write_data  ({img_last, img_data}),
    .write_ready (img_ready),
    .write_clear (),
    .read_clk    (clk_line),
    .read_rst_n  (rst_line_n),
    .read_valid  (fifo_valid),
    .read_data   ({fifo_last, fifo_data}),
    .read_pop    (fifo_pop),
    .read_clear  (img_clear)
  );

endmodule
