// Head port of one nozzle row: reads a line slot and sends it laterally shifted as 128 beats.
module rce_head_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        launch,         // start the transfer of line q after this edge
  input  logic        slot_complete,  // slot q mod 16 holds a complete line
  input  logic [3:0]  slot,           // q mod 16
  input  logic [9:0]  lateral,        // L
  input  logic [9:0]  lateral_trim,   // ROW<i>_LAT_TRIM
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,      // captured word, two cycles after its request
  output logic        active,         // transfer started and not ended
  output logic        queued,         // a launch waits for the running transfer
  output logic        finish,         // transfer ends at this edge
  output logic [3:0]  finish_slot,
  output logic        late,           // pulse: the line goes out non-firing
  output logic [7:0]  head_data,
  output logic        head_start
);

  // A transfer runs steps 0 to 135. Step 0 takes the slot and the shift, steps 2 to 5 fill the
  // window with the first two words, step 7 + i prepares beat i, and beat i leaves at step 8 + i.
  localparam logic [7:0] LAST_STEP = 8'd135;

  logic [7:0]  step;
  logic        begin_transfer;
  logic        send_data;
  logic [3:0]  transfer_slot;
  logic [10:0] shift_sum;
  logic [9:0]  shift;
  logic [9:0]  origin;            // stored nozzle shown as output nozzle 0
  logic [7:0]  fetch_word;
  logic [5:0]  fetch_count;
  logic        fetch;
  logic        fetch_zero;
  logic        fetch_delayed;
  logic        zero_delayed;
  logic        zero_captured;
  logic        window;
  logic        shift_in;
  logic [1:0]  quad;
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic [63:0] pair;
  logic [5:0]  bit_offset;
  logic        setup_clk;
  logic        fetch_clk;
  logic        window_clk;

  // TRANSFER SEQUENCE
  // A launch while a transfer runs (a fire at over speed, or soon after the job start) starts its
  // transfer when the running one ends.
  assign finish = active && step == LAST_STEP;
  assign begin_transfer = (launch && !active) || (finish && (queued || launch));
  assign finish_slot = transfer_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      queued <= 1'b0;
      step <= '0;
    end else begin
      if (begin_transfer) begin
        active <= 1'b1;
        step <= '0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (active) begin
        step <= step + 8'd1;
      end

      if (finish) begin
        queued <= queued && launch;
      end else if (active && launch) begin
        queued <= 1'b1;
      end
    end
  end

  // SLOT AND SHIFT AT THE START
  assign shift_sum = {lateral[9], lateral} + {lateral_trim[9], lateral_trim};

  always_comb begin
    if (!shift_sum[10] && shift_sum[9]) begin
      shift = 10'sd511;
    end else if (shift_sum[10] && (!shift_sum[9] || shift_sum[8:0] == 9'd0)) begin
      shift = -10'sd511;
    end else begin
      shift = shift_sum[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= active && step == 8'd0 && !slot_complete;
    end
  end

  rce_clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (active && step == 8'd0),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    send_data <= slot_complete;
    transfer_slot <= slot;
    origin <= -shift;
  end

  // WORD FETCH
  // A word fetched in one cycle lands at the end of the next, at the same edge as the window shift
  // that frees the capture register, so fetches go one cycle before each quad 3 cycle (step 6 when
  // beat 0 is one).
  // Words outside the line and every word of an incomplete line are fetched as zeros without a read.
  assign window = active && step >= 8'd7 && step <= 8'd134;
  assign fetch = (active && step >= 8'd2 && step <= 8'd4)
              || (active && step == 8'd6 && origin[3:2] == 2'd3)
              || (window && quad == 2'd2 && fetch_count < 6'd33);
  assign fetch_zero = !send_data || fetch_word[7:5] != 3'b000;
  assign read_request = fetch && !fetch_zero;
  assign read_address = {transfer_slot, fetch_word[4:0]};

  rce_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  ((active && step == 8'd1) || fetch),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (fetch) begin
      fetch_word <= fetch_word + 8'd1;
      fetch_count <= fetch_count + 6'd1;
    end else begin
      fetch_word <= {{2{origin[9]}}, origin[9:4]};
      fetch_count <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_delayed <= 1'b0;
    end else begin
      fetch_delayed <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    zero_delayed <= fetch_zero;
    if (fetch_delayed) begin
      zero_captured <= zero_delayed;
    end
  end

  // TWO-WORD WINDOW
  assign shift_in = (active && (step == 8'd4 || step == 8'd5)) || (window && quad == 2'd3);

  always_ff @(posedge clk) begin
    if (active && step == 8'd6) begin
      quad <= origin[3:2];
    end else if (window) begin
      quad <= quad + 2'd1;
    end
  end

  rce_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (shift_in),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    current_word <= next_word;
    next_word <= zero_captured ? '0 : read_data;
  end

  // BEAT OUTPUT
  assign pair = {next_word, current_word};
  assign bit_offset = {1'b0, quad, origin[1:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      head_start <= 1'b0;
    end else begin
      head_data <= window ? pair[bit_offset +: 8] : 8'd0;
      head_start <= active && step == 8'd7;
    end
  end

endmodule
