`timescale 1ns / 1ps

module rce_line_buffer_tb;

  localparam real PERIOD = 13.02;
  localparam real CHECK_DELAY = 2.0;    // after the macro's T_HOLD of 1 ns
  localparam real TIMEOUT = 500000.0;
  localparam int PRELOAD_WORDS = 64;
  localparam int IDLE_CYCLES = 300;
  localparam int CLOSED_CYCLES = 8;
  localparam int SCAN_CYCLES = 24;
  localparam int RESET_CYCLES = 16;     // 208 ns, above the 200 ns minimum of rst_line_n
  localparam int ERROR_LINES = 20;

  // CLOCKS
  logic clock = 1'b0;
  logic bar_enable = 1'b1;
  logic line_clock;

  always #(PERIOD / 2) clock = !clock;

  // DEVICE
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        read_request = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic        write_request = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic        write_done;
  logic        restart = 1'b0;
  logic [15:0] start_line = '0;
  logic        finish = 1'b0;
  logic [3:0]  finish_slot = '0;
  logic        refill = 1'b0;
  logic [3:0]  refill_slot = '0;
  logic        mark = 1'b0;
  logic [3:0]  mark_slot = '0;
  logic [15:0] next_line;
  logic        slot_complete;

  // Stands in for the bar's regional gate, with its test pin on scan_en as in the chip.
  sky130_fd_sc_hd__sdlclkp_4 u_bar_gate (
    .CLK  (clock),
    .GATE (bar_enable),
    .SCE  (scan_en),
    .GCLK (line_clock)
  );

  rce_line_buffer dut (
    .clk           (line_clock),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_done    (write_done),
    .restart       (restart),
    .start_line    (start_line),
    .finish        (finish),
    .finish_slot   (finish_slot),
    .refill        (refill),
    .refill_slot   (refill_slot),
    .mark          (mark),
    .mark_slot     (mark_slot),
    .next_line     (next_line),
    .slot_complete (slot_complete)
  );

  defparam dut.u_sram.u_macro.VERBOSE = 0;

  // ERRORS
  int    errors = 0;
  string current_case = "preload";

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("  error at %0.2f ns in %s: %s", $realtime, current_case, message);
  endtask

  // MACRO ACTIVITY
  int sram_edges = 0;
  int sram_reads = 0;
  int sram_writes = 0;

  always @(posedge dut.u_sram.u_macro.clk0) begin
    sram_edges++;
    if (dut.u_sram.u_macro.csb0 === 1'b0 && dut.u_sram.u_macro.web0 === 1'b1)
      sram_reads++;
    if (dut.u_sram.u_macro.csb0 === 1'b0 && dut.u_sram.u_macro.web0 === 1'b0)
      sram_writes++;
  end

  // REFERENCE AND MONITOR
  // At every line clock edge clk0 must rise exactly when the cycle before selected the macro or held scan_en.
  // A read's word must be on read_data after the next edge and stay there until the next capture.
  logic [31:0] reference [0:511];
  int          line_cycles = 0;
  int          selected_cycles = 0;
  int          scan_cycles = 0;
  int          functional_edges = 0;
  int          scan_edges = 0;
  int          checked_edges = 0;
  int          expected_reads = 0;
  int          expected_writes = 0;
  int          checked_reads = 0;
  logic        capture_due = 1'b0;
  logic [31:0] capture_value;
  logic        holding = 1'b0;
  logic [31:0] held_value;

  always @(posedge line_clock) begin : monitor
    logic        read_now;
    logic        write_now;
    logic        scan_now;
    logic        done_now;
    logic [8:0]  read_address_now;
    logic [8:0]  write_address_now;
    logic [31:0] write_data_now;
    logic        capture_now;
    logic [31:0] capture_expected;
    int          edges;

    read_now = read_request;
    write_now = write_request;
    scan_now = scan_en;
    done_now = write_done;
    read_address_now = read_address;
    write_address_now = write_address;
    write_data_now = write_data;
    capture_now = capture_due;
    capture_expected = capture_value;
    capture_due = 1'b0;
    line_cycles++;

    if (write_now && done_now !== !read_now)
      fail($sformatf("write_done %b with read_request %b", done_now, read_now));

    if (read_now) begin
      capture_due = 1'b1;
      capture_value = reference[read_address_now];
      expected_reads++;
    end
    else if (write_now) begin
      reference[write_address_now] = write_data_now;
      expected_writes++;
    end

    if (scan_now)
      scan_cycles++;
    else if (read_now || write_now)
      selected_cycles++;

    #(CHECK_DELAY);
    edges = sram_edges - checked_edges;
    checked_edges = sram_edges;
    if (edges != (read_now || write_now || scan_now))
      fail($sformatf("%0d clk0 rising edges after a cycle with select %b and scan_en %b", edges, read_now || write_now, scan_now));
    if (scan_now)
      scan_edges += edges;
    else
      functional_edges += edges;

    if (sram_reads != expected_reads || sram_writes != expected_writes) begin
      fail($sformatf("macro did %0d reads and %0d writes, expected %0d and %0d", sram_reads, sram_writes, expected_reads, expected_writes));
      expected_reads = sram_reads;
      expected_writes = sram_writes;
    end

    if (capture_now) begin
      checked_reads++;
      if (read_data !== capture_expected)
        fail($sformatf("read_data %h, expected %h", read_data, capture_expected));
      holding = 1'b1;
      held_value = capture_expected;
    end
    else if (holding && !scan_now && read_data !== held_value)
      fail($sformatf("read_data changed to %h without a read, held %h", read_data, held_value));

    // Scan shift clocks the capture flops with whatever the macro drives.
    if (scan_now)
      holding = 1'b0;
  end

  // A read cut off by the reset is never captured.
  always @(negedge rst_n) begin
    capture_due = 1'b0;
    holding = 1'b0;
  end

  // STIMULUS
  integer seed = 20;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  task automatic drive(input logic read, input logic [8:0] read_at, input logic write, input logic [8:0] write_at,
                       input logic [31:0] word);
    @(posedge clock);
    read_request <= read;
    read_address <= read_at;
    write_request <= write;
    write_address <= write_at;
    write_data <= word;
  endtask

  task automatic read_word(input logic [8:0] address);
    drive(1'b1, address, 1'b0, '0, '0);
  endtask

  task automatic write_word(input logic [8:0] address, input logic [31:0] word);
    drive(1'b0, '0, 1'b1, address, word);
  endtask

  task automatic read_over_write(input logic [8:0] read_at, input logic [8:0] write_at, input logic [31:0] word);
    drive(1'b1, read_at, 1'b1, write_at, word);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      drive(1'b0, '0, 1'b0, '0, '0);
  endtask

  // Holds a write until the line buffer takes it, as the writer does.
  task automatic wait_write_done();
    do
      @(posedge line_clock);
    while (write_done !== 1'b1);
    write_request <= 1'b0;
  endtask

  // CASES
  int case_count = 0;
  int case_failures = 0;
  int case_errors = 0;

  task automatic begin_case(input string name);
    idle(2);
    current_case = name;
    case_errors = errors;
  endtask

  task automatic end_case(input string detail);
    idle(3);
    case_count++;
    if (errors == case_errors)
      $display("ok %s %s", current_case, detail);
    else begin
      case_failures++;
      $display("FAIL %s %s (%0d errors)", current_case, detail, errors - case_errors);
    end
  endtask

  // A read, a write, a read over a waiting write, then the same address read over its own waiting write.
  task automatic access_sequence(input logic [8:0] base);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;

    first = random_word();
    second = random_word();
    third = random_word();
    read_word(base);
    write_word(base + 9'd100, first);
    read_over_write(base + 9'd1, base + 9'd101, second);
    write_word(base + 9'd101, second);
    read_word(base + 9'd100);
    read_word(base + 9'd101);
    read_over_write(base + 9'd100, base + 9'd100, third);
    write_word(base + 9'd100, third);
    read_word(base + 9'd100);
    idle(2);
  endtask

  task automatic check_idle_gated(input int cycles);
    int start;

    start = sram_edges;
    idle(cycles);
    #(CHECK_DELAY);
    if (sram_edges != start)
      fail($sformatf("clk0 rose %0d times in %0d idle cycles", sram_edges - start, cycles));
  endtask

  task automatic check_slots(input logic [15:0] line, input logic complete);
    if (next_line !== line || slot_complete !== complete)
      fail($sformatf("next_line %h slot_complete %b, expected %h and %b", next_line, slot_complete, line, complete));
  endtask

  initial begin : timeout
    #(TIMEOUT);
    $display("FAIL rce_line_buffer_tb timeout after %0.0f ns in %s", TIMEOUT, current_case);
    $finish;
  end

  initial begin : cases
    int start_edges;
    int start_reads;
    int start_writes;
    int start_cycles;
    int shift_edges;
    logic [31:0] word;

    // RESET AND PRELOAD
    repeat (RESET_CYCLES)
      @(posedge clock);
    rst_n <= 1'b1;
    idle(2);
    for (int address = 0; address < PRELOAD_WORDS; address++)
      write_word(address, random_word());
    for (int address = 0; address < PRELOAD_WORDS; address++)
      read_word(address);
    end_case($sformatf("reset, %0d writes then %0d reads back to back", PRELOAD_WORDS, PRELOAD_WORDS));

    // CONSECUTIVE ACCESSES
    begin_case("consecutive_accesses");
    access_sequence(9'd0);
    end_case("read, write, read over a waiting write, then the same address read over its own write");

    begin_case("accesses_after_idle");
    check_idle_gated(IDLE_CYCLES);
    access_sequence(9'd8);
    end_case($sformatf("the same after %0d idle cycles", IDLE_CYCLES));

    // READ CAPTURE
    begin_case("read_capture");
    read_word(9'd10);
    idle(1);
    #(CHECK_DELAY);
    start_edges = sram_edges;
    @(posedge clock);
    #(CHECK_DELAY);
    if (sram_edges != start_edges)
      fail("clk0 rose at the capture edge");
    if (dut.u_sram.u_macro.dout0 !== reference[10])
      fail($sformatf("dout0 %h did not hold %h to the capture edge", dut.u_sram.u_macro.dout0, reference[10]));
    if (read_data !== reference[10])
      fail($sformatf("read_data %h, expected %h", read_data, reference[10]));
    idle(4);
    end_case("read with an idle capture cycle, then four idle cycles");

    begin_case("read_then_access");
    word = random_word();
    read_word(9'd11);
    write_word(9'd11, word);
    read_word(9'd11);
    read_word(9'd12);
    read_word(9'd13);
    read_word(9'd14);
    word = random_word();
    read_over_write(9'd15, 9'd16, word);
    write_word(9'd16, word);
    read_word(9'd16);
    read_word(9'd11);
    end_case("write, read, and read over a waiting write in the capture cycle");

    // REGIONAL GATE
    begin_case("regional_gate");
    start_writes = sram_writes;
    @(posedge clock);
    write_request <= 1'b1;
    write_address <= 9'd110;
    write_data <= random_word();
    bar_enable <= 1'b0;
    #(CHECK_DELAY);
    start_edges = sram_edges;
    start_cycles = line_cycles;
    repeat (CLOSED_CYCLES)
      @(posedge clock);
    #(CHECK_DELAY);
    if (line_cycles != start_cycles || sram_edges != start_edges)
      fail("clock edges with the bar gate closed and a write pending");
    @(posedge clock);
    bar_enable <= 1'b1;
    wait_write_done();
    idle(2);
    if (sram_writes != start_writes + 1)
      fail($sformatf("%0d writes for one pending write", sram_writes - start_writes));
    read_word(9'd110);
    idle(2);

    start_reads = sram_reads;
    @(posedge clock);
    read_request <= 1'b1;
    read_address <= 9'd20;
    bar_enable <= 1'b0;
    #(CHECK_DELAY);
    start_edges = sram_edges;
    repeat (CLOSED_CYCLES)
      @(posedge clock);
    #(CHECK_DELAY);
    if (sram_edges != start_edges)
      fail("clk0 rose with the bar gate closed and a read pending");
    @(posedge clock);
    bar_enable <= 1'b1;
    @(posedge line_clock);
    read_request <= 1'b0;
    idle(2);
    if (sram_reads != start_reads + 1)
      fail($sformatf("%0d reads for one pending read", sram_reads - start_reads));

    // closed between a read and its capture
    read_word(9'd21);
    @(posedge clock);
    read_request <= 1'b0;
    bar_enable <= 1'b0;
    #(CHECK_DELAY);
    start_edges = sram_edges;
    repeat (CLOSED_CYCLES)
      @(posedge clock);
    #(CHECK_DELAY);
    if (sram_edges != start_edges)
      fail("clk0 rose with the bar gate closed before a capture");
    if (dut.u_sram.u_macro.dout0 !== reference[21])
      fail($sformatf("dout0 %h did not hold %h while the bar gate was closed", dut.u_sram.u_macro.dout0, reference[21]));
    @(posedge clock);
    bar_enable <= 1'b1;
    idle(2);

    // read and waiting write pending together
    start_reads = sram_reads;
    start_writes = sram_writes;
    @(posedge clock);
    read_request <= 1'b1;
    read_address <= 9'd22;
    write_request <= 1'b1;
    write_address <= 9'd22;
    write_data <= random_word();
    bar_enable <= 1'b0;
    repeat (CLOSED_CYCLES)
      @(posedge clock);
    bar_enable <= 1'b1;
    @(posedge line_clock);
    read_request <= 1'b0;
    wait_write_done();
    read_word(9'd22);
    idle(2);
    if (sram_reads != start_reads + 2 || sram_writes != start_writes + 1)
      fail($sformatf("%0d reads and %0d writes for two reads and one write", sram_reads - start_reads, sram_writes - start_writes));
    end_case($sformatf("closed %0d cycles on a write, a read, a capture, and a read over a write", CLOSED_CYCLES));

    // SCAN SHIFT
    begin_case("scan_shift");
    start_edges = sram_edges;
    @(posedge clock);
    scan_en <= 1'b1;
    repeat (SCAN_CYCLES - 1)
      @(posedge clock);
    @(posedge clock);
    scan_en <= 1'b0;
    #(CHECK_DELAY);
    shift_edges = sram_edges - start_edges;
    if (shift_edges != SCAN_CYCLES)
      fail($sformatf("clk0 rose %0d times in %0d shift cycles", shift_edges, SCAN_CYCLES));
    check_idle_gated(20);
    read_word(9'd30);
    write_word(9'd31, random_word());
    read_word(9'd31);
    end_case($sformatf("clk0 rose %0d times in %0d shift cycles", shift_edges, SCAN_CYCLES));

    // LINE RESET
    begin_case("line_reset");
    @(posedge clock);
    restart <= 1'b1;
    start_line <= 16'h0123;
    @(posedge clock);
    restart <= 1'b0;
    mark <= 1'b1;
    for (int slot = 0; slot < 16; slot++) begin
      mark_slot <= slot;
      @(posedge clock);
    end
    mark <= 1'b0;
    @(posedge clock);
    #(CHECK_DELAY);
    check_slots(16'h0123, 1'b1);

    write_word(9'd40, random_word());
    word = random_word();
    read_over_write(9'd41, 9'd42, word);
    write_word(9'd42, word);
    read_word(9'd40);
    read_over_write(9'd43, 9'd44, random_word());

    // Asserted before the falling edge, with a read in flight and a write waiting. The requesters are reset with it.
    @(posedge clock);
    #(PERIOD / 4);
    rst_n = 1'b0;
    read_request = 1'b0;
    write_request = 1'b0;
    #(CHECK_DELAY);
    check_slots(16'h0000, 1'b0);
    start_edges = sram_edges;
    repeat (RESET_CYCLES)
      @(posedge clock);
    #(CHECK_DELAY);
    check_slots(16'h0000, 1'b0);
    if (sram_edges != start_edges)
      fail("clk0 rose during the reset");

    // first cycle after the reset: a read over a waiting write
    @(posedge clock);
    rst_n <= 1'b1;
    read_request <= 1'b1;
    read_address <= 9'd44;
    write_request <= 1'b1;
    write_address <= 9'd45;
    write_data <= random_word();
    @(posedge clock);
    read_request <= 1'b0;
    wait_write_done();
    read_word(9'd45);
    read_word(9'd40);
    read_word(9'd42);
    read_word(9'd43);
    idle(2);

    for (int slot = 0; slot < 16; slot++) begin
      @(posedge clock);
      #(CHECK_DELAY);
      check_slots(slot, 1'b0);
      @(posedge clock);
      finish <= 1'b1;
      finish_slot <= slot;
      @(posedge clock);
      finish <= 1'b0;
    end
    @(posedge clock);
    #(CHECK_DELAY);
    check_slots(16'd16, 1'b0);
    end_case($sformatf("%0d cycles in mid-traffic, read over a write in the first cycle after, 16 slots walked", RESET_CYCLES));

    // GATED CLOCK COUNT
    begin_case("gated_clock_count");
    idle(2);
    #(CHECK_DELAY);
    if (functional_edges != selected_cycles)
      fail($sformatf("clk0 rose %0d times outside shift, %0d cycles selected", functional_edges, selected_cycles));
    if (scan_edges != scan_cycles)
      fail($sformatf("clk0 rose %0d times in %0d shift cycles", scan_edges, scan_cycles));
    if (sram_edges != functional_edges + scan_edges)
      fail($sformatf("%0d clk0 rising edges away from a line clock edge", sram_edges - functional_edges - scan_edges));
    end_case($sformatf("clk0 rose %0d times in %0d cycles outside shift, %0d selected, and %0d times in %0d shift cycles, %0d reads checked",
                      functional_edges, line_cycles - scan_cycles, selected_cycles, scan_edges, scan_cycles, checked_reads));

    if (case_failures == 0)
      $display("PASS rce_line_buffer_tb %0d cases", case_count);
    else
      $display("FAIL rce_line_buffer_tb %0d of %0d cases", case_failures, case_count);
    $finish;
  end

endmodule
