// Four-state reset check: every control and head output is known once the resets have been applied and released.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CHECK_CYCLES = 600;
  localparam time RESET_LOW = 400ns;

  // CLOCKS
  logic clk_line = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_img = 1'b0;
  logic clk_ring = 1'b0;

  initial #1.3ns forever #6.51ns clk_line = !clk_line;
  initial #2.9ns forever #8ns clk_cam = !clk_cam;
  initial #0.7ns forever #6ns clk_img = !clk_img;
  initial #5.1ns forever #20ns clk_ring = !clk_ring;

  // PORTS
  logic rst_line_n = 1'b0;
  logic rst_cam_n = 1'b0;
  logic rst_img_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] mark_data = '0;
  logic mark_valid = 1'b0;
  logic mark_ready;
  logic [63:0] img_data = '0;
  logic img_valid = 1'b0;
  logic img_last = 1'b0;
  logic img_ready;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic enc_a = 1'b0;
  logic enc_b = 1'b0;
  logic [7:0] head_data [8];
  logic [7:0] head_fire;
  logic [7:0] head_start;
  logic [15:0] scan_out;

  corvus_rce dut (
    .clk_line(clk_line), .clk_cam(clk_cam), .clk_img(clk_img), .clk_ring(clk_ring),
    .rst_line_n(rst_line_n), .rst_cam_n(rst_cam_n), .rst_img_n(rst_img_n), .rst_ring_n(rst_ring_n),
    .mark_data(mark_data), .mark_valid(mark_valid), .mark_ready(mark_ready),
    .img_data(img_data), .img_valid(img_valid), .img_last(img_last), .img_ready(img_ready),
    .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .enc_a(enc_a), .enc_b(enc_b),
    .head0_data(head_data[0]), .head0_fire(head_fire[0]), .head0_start(head_start[0]),
    .head1_data(head_data[1]), .head1_fire(head_fire[1]), .head1_start(head_start[1]),
    .head2_data(head_data[2]), .head2_fire(head_fire[2]), .head2_start(head_start[2]),
    .head3_data(head_data[3]), .head3_fire(head_fire[3]), .head3_start(head_start[3]),
    .head4_data(head_data[4]), .head4_fire(head_fire[4]), .head4_start(head_start[4]),
    .head5_data(head_data[5]), .head5_fire(head_fire[5]), .head5_start(head_start[5]),
    .head6_data(head_data[6]), .head6_fire(head_fire[6]), .head6_start(head_start[6]),
    .head7_data(head_data[7]), .head7_fire(head_fire[7]), .head7_start(head_start[7]),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // IDLE INPUTS
  // Data inputs carry known random values and every valid and frame input stays low, so that nothing but the
  // reset decides the state that the outputs show.
  initial begin
    mark_data = {$urandom, $urandom};
    img_data = {$urandom, $urandom};
    ring_in_data = 8'($urandom);
  end

  // ENCODER
  // The encoder walks forward one quadrature step every 40 clk_line cycles.
  initial begin
    forever begin
      repeat (40) @(posedge clk_line);
      {enc_a, enc_b} <= {enc_b, !enc_a};
    end
  end

  // RESETS
  // All four are low from time zero, with every clock running, and released together.
  initial begin
    #(RESET_LOW);
    rst_line_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_img_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // OUTPUT CHECK
  int unknown_count = 0;
  int cycle = 0;

  // Single-bit outputs are passed zero-extended.
  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 40) begin
        $display("UNKNOWN %s = %b at %0t ps, clk_line cycle %0d after the resets", name, value, $time, cycle);
      end
    end
  endtask

  initial begin
    wait (rst_line_n && rst_cam_n && rst_img_n && rst_ring_n);
    repeat (CHECK_CYCLES) begin
      @(posedge clk_line);
      #3ns;
      cycle++;
      check("mark_ready", mark_ready);
      check("img_ready", img_ready);
      check("ring_out_frame", ring_out_frame);
      check("ring_out_data", ring_out_data);
      for (int row = 0; row < 8; row++) begin
        check($sformatf("head%0d_fire", row), head_fire[row]);
        check($sformatf("head%0d_start", row), head_start[row]);
        check($sformatf("head%0d_data", row), head_data[row]);
      end
    end
    $display("CHECKED %0d clk_line cycles after the resets, %0d outputs checked per cycle, %0d unknown values", cycle, 4 + 3 * 8, unknown_count);
    $finish;
  end

endmodule
