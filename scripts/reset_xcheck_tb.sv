// Four-state reset check: every control and head output is known after the combined reset and after each reset alone.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int PHASE_CYCLES = 1500;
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

  // PHASES
  // Phase 0 follows the combined reset from time zero. Phases 1 to 4 each follow one reset alone, asserted in
  // the middle of traffic in every domain.
  string phase_name = "the resets";
  bit traffic = 1'b0;
  int cycle = 0;
  int unknown_count = 0;
  int phase_unknown = 0;
  int phase_cycles = 0;
  int phase_fires = 0;
  int phase_starts = 0;
  int phase_records = 0;
  int phase_beats = 0;
  int phase_frames = 0;

  // REGISTER RING
  // A write frame to this node: hop 0, command write, address, data.
  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] frame [8];
    frame = '{8'h00, 8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    @(negedge clk_ring);
    for (int i = 0; i < 8; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'($urandom);
    phase_frames++;
    repeat (32) @(negedge clk_ring);
  endtask

  // Every bar prints with its images on, rows 64 units apart; the estimator gets a state to update.
  task automatic setup;
    ring_write(16'h0014, 32'd0);
    for (int bar = 0; bar < 4; bar++) begin
      ring_write(16'h1004 + 16'(bar * 16'h100), 32'($urandom_range(200, 600)));
      ring_write(16'h1014 + 16'(bar * 16'h100), 32'd64);
      ring_write(16'h1018 + 16'(bar * 16'h100), 32'($urandom_range(0, 1023)));
      ring_write(16'h1000 + 16'(bar * 16'h100), 32'd3);
    end
    ring_write(16'h2010, 32'd200);
    ring_write(16'h2014, 32'd300);
    for (int bar = 0; bar < 4; bar++) begin
      ring_write(16'h2110 + 16'(bar * 16'h40), 32'd900);
      ring_write(16'h2134 + 16'(bar * 16'h40), 32'd1000);
    end
  endtask

  // IDLE VALUES
  // Data inputs carry known random values outside their transfers.
  initial begin
    mark_data = {$urandom, $urandom};
    img_data = {$urandom, $urandom};
    ring_in_data = 8'($urandom);
  end

  // ENCODER
  // One quadrature step every 16 clk_line cycles: a line every 64 cycles, so fires come faster than lines go
  // out and rows hold waiting lines.
  initial begin
    forever begin
      repeat (16) @(posedge clk_line);
      {enc_a, enc_b} <= {!enc_b, enc_a};
    end
  end

  // IMAGE STREAM
  initial begin
    wait (traffic);
    forever begin
      for (int beat = 0; beat < 128; beat++) begin
        @(negedge clk_img);
        img_valid = 1'b1;
        img_data = {$urandom, $urandom};
        img_last = beat == 127;
        @(posedge clk_img);
        while (!img_ready) @(posedge clk_img);
        phase_beats++;
      end
      @(negedge clk_img);
      img_valid = 1'b0;
      img_last = 1'b0;
      repeat ($urandom_range(0, 40)) @(negedge clk_img);
    end
  end

  // MARK RECORDS
  initial begin
    wait (traffic);
    forever begin
      repeat ($urandom_range(100, 400)) @(negedge clk_cam);
      mark_valid = 1'b1;
      mark_data = {$urandom, $urandom};
      @(posedge clk_cam);
      while (!mark_ready) @(posedge clk_cam);
      phase_records++;
      @(negedge clk_cam);
      mark_valid = 1'b0;
      mark_data = {$urandom, $urandom};
    end
  end

  // RESETS
  task automatic reset_alone(input int which, input time length);
    phase_report();
    #($urandom_range(0, 9000) * 1ps);
    case (which)
      0: begin rst_line_n = 1'b0; phase_name = "rst_line_n alone"; end
      1: begin rst_cam_n = 1'b0; phase_name = "rst_cam_n alone"; end
      2: begin rst_img_n = 1'b0; phase_name = "rst_img_n alone"; end
      default: begin rst_ring_n = 1'b0; phase_name = "rst_ring_n alone"; end
    endcase
    #(length);
    rst_line_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_img_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  task automatic phase_report;
    $display("PHASE %s: %0d clk_line cycles, %0d unknown values, %0d fires, %0d line starts, %0d records, %0d image beats, %0d ring frames",
             phase_name, phase_cycles, phase_unknown, phase_fires, phase_starts, phase_records, phase_beats, phase_frames);
    phase_cycles = 0;
    phase_unknown = 0;
    phase_fires = 0;
    phase_starts = 0;
    phase_records = 0;
    phase_beats = 0;
    phase_frames = 0;
  endtask

  // The minimum lengths of the specification, in the order ring, camera, image, line.
  initial begin
    #(RESET_LOW);
    rst_line_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_img_n = 1'b1;
    rst_ring_n = 1'b1;
    traffic = 1'b1;
    setup();
    repeat (PHASE_CYCLES) @(posedge clk_line);
    reset_alone(3, 200ns);
    repeat (PHASE_CYCLES) @(posedge clk_line);
    reset_alone(1, 80ns);
    repeat (PHASE_CYCLES) @(posedge clk_line);
    reset_alone(2, 70ns);
    ring_write(16'h0014, 32'd0);
    repeat (PHASE_CYCLES) @(posedge clk_line);
    reset_alone(0, 200ns);
    setup();
    repeat (PHASE_CYCLES) @(posedge clk_line);
    phase_report();
    $display("CHECKED %0d clk_line cycles after the resets, %0d outputs checked per cycle, %0d unknown values", cycle,
             4 + 3 * 8, unknown_count);
    $finish;
  end

  // OUTPUT CHECK
  // Single-bit outputs are passed zero-extended.
  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      phase_unknown++;
      if (unknown_count <= 40) begin
        $display("UNKNOWN %s = %b at %0t ps, clk_line cycle %0d after %s", name, value, $time, cycle, phase_name);
      end
    end
  endtask

  initial begin
    wait (traffic);
    forever begin
      @(posedge clk_line);
      #3ns;
      cycle++;
      phase_cycles++;
      check("mark_ready", mark_ready);
      check("img_ready", img_ready);
      check("ring_out_frame", ring_out_frame);
      check("ring_out_data", ring_out_data);
      for (int row = 0; row < 8; row++) begin
        check($sformatf("head%0d_fire", row), head_fire[row]);
        check($sformatf("head%0d_start", row), head_start[row]);
        check($sformatf("head%0d_data", row), head_data[row]);
        if (head_fire[row] === 1'b1) phase_fires++;
        if (head_start[row] === 1'b1) phase_starts++;
      end
    end
  end

endmodule
