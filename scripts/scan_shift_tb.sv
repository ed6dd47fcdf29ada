// Scan shift through every chain of the stitched netlist, after a stretch of functional traffic.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  localparam int FUNCTIONAL_CYCLES = 300;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_SHIFTS = 4096;

  // FUNCTIONAL CLOCKS
  // Each runs at its own period while functional is set and stops low when it is cleared.
  logic functional = 1'b1;
  logic line_clock = 1'b0;
  logic cam_clock = 1'b0;
  logic img_clock = 1'b0;
  logic ring_clock = 1'b0;

  initial begin
    #1.3ns;
    while (functional) begin
      #6.51ns line_clock = 1'b1;
      #6.51ns line_clock = 1'b0;
    end
  end

  initial begin
    #2.9ns;
    while (functional) begin
      #8ns cam_clock = 1'b1;
      #8ns cam_clock = 1'b0;
    end
  end

  initial begin
    #0.7ns;
    while (functional) begin
      #6ns img_clock = 1'b1;
      #6ns img_clock = 1'b0;
    end
  end

  initial begin
    #5.1ns;
    while (functional) begin
      #20ns ring_clock = 1'b1;
      #20ns ring_clock = 1'b0;
    end
  end

  // SHIFT CLOCK
  // One 40 ns clock drives all four clock ports in shift.
  logic shift = 1'b0;
  logic shift_clock = 1'b0;

  // PORTS
  logic clk_line;
  logic clk_cam;
  logic clk_img;
  logic clk_ring;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  assign clk_line = shift ? shift_clock : line_clock;
  assign clk_cam = shift ? shift_clock : cam_clock;
  assign clk_img = shift ? shift_clock : img_clock;
  assign clk_ring = shift ? shift_clock : ring_clock;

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
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  int given;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = (given > longest) ? given : longest;
    end
  end

  // RANDOM FUNCTIONAL TRAFFIC
  // Random values on every input leave the flops in a random functional state, and most regional and local gates
  // closed, before the shift starts.
  initial begin
    #400ns;
    rst_line_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_img_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (FUNCTIONAL_CYCLES) begin
      @(posedge line_clock);
      #2ns;
      mark_data = {$urandom, $urandom};
      mark_valid = 1'($urandom);
      img_data = {$urandom, $urandom};
      img_valid = 1'($urandom);
      img_last = ($urandom % 16) == 0;
      ring_in_data = 8'($urandom);
      ring_in_frame = 1'($urandom);
      {enc_a, enc_b} = 2'($urandom);
      scan_in = CHAINS'($urandom);
    end
  end

  // SHIFT
  // Each shift cycle drives scan_in 10 ns before the rising edge and samples scan_out 12 ns before the next one, after
  // the falling edge, so that chains which start with falling-edge flops shift in the same count of cycles.
  logic [CHAINS-1:0] shifted_in [MAX_SHIFTS];
  logic [CHAINS-1:0] shifted_out [MAX_SHIFTS];
  int shifts;
  int errors;
  int first_error;
  int compared;

  initial begin
    #400ns;
    repeat (FUNCTIONAL_CYCLES + 2) @(posedge line_clock);
    functional = 1'b0;
    #100ns;

    // The regional gates' enables as the functional run left them, to show that closed banks are shifted too.
    $display("ENABLES estimator %b bar0 %b bar1 %b bar2 %b bar3 %b", dut.\u_gate_est.u_cell .GATE,
             dut.\u_gate_bar0.u_cell .GATE, dut.\u_gate_bar1.u_cell .GATE, dut.\u_gate_bar2.u_cell .GATE,
             dut.\u_gate_bar3.u_cell .GATE);
    shift = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #40ns;
    shifts = longest + EXTRA_SHIFTS;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      shifted_in[cycle] = CHAINS'($urandom);
      scan_in = shifted_in[cycle];
      #10ns shift_clock = 1'b1;
      #20ns shift_clock = 1'b0;
      #8ns shifted_out[cycle] = scan_out;
      #2ns;
    end

    // A bit driven in cycle k leaves the chain in cycle k + length - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      compared = 0;
      for (int cycle = 0; cycle + length[chain] - 1 < shifts; cycle++) begin
        compared++;
        if (shifted_out[cycle + length[chain] - 1][chain] !== shifted_in[cycle][chain]) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      $display("CHAIN %0d length %0d compared %0d errors %0d first_error %0d", chain, length[chain], compared, errors, first_error);
    end
    $display("SHIFTED %0d cycles after %0d functional clk_line cycles", shifts, FUNCTIONAL_CYCLES);
    $finish;
  end

endmodule
