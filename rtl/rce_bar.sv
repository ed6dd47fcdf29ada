// One color bar: its registers, corrections, image writes and two nozzle rows.
module rce_bar #(
  parameter int BAR = 0
) (
  input  logic        clk,            // clk_bar<BAR>
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] position,

  // REGISTER BUS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORRECTIONS
  input  logic        corr_pending,
  input  logic [17:0] est_offset,
  input  logic [17:0] est_walk,
  output logic        corr_taken,

  // IMAGE BEATS
  input  logic        wr_valid,
  input  logic        wr_row,
  input  logic [3:0]  wr_beat,
  input  logic [15:0] wr_line,
  input  logic [63:0] wr_data,
  output logic        wr_grant,
  output logic        busy,

  // HEAD PORTS
  output logic [7:0]  head0_data,
  output logic        head0_fire,
  output logic        head0_start,
  output logic [7:0]  head1_data,
  output logic        head1_fire,
  output logic        head1_start
);

  localparam logic [7:0] BAR_CTRL = 8'h00;
  localparam logic [7:0] ORIGIN = 8'h04;
  localparam logic [7:0] START_LINE = 8'h08;
  localparam logic [7:0] TRIM = 8'h0C;
  localparam logic [7:0] ROW0_OFFSET = 8'h10;
  localparam logic [7:0] ROW1_OFFSET = 8'h14;
  localparam logic [7:0] ROW0_LAT_TRIM = 8'h18;
  localparam logic [7:0] ROW1_LAT_TRIM = 8'h1C;
  localparam logic [7:0] BAR_STATUS = 8'h20;
  localparam logic [7:0] ROW0_LATE = 8'h24;
  localparam logic [7:0] ROW1_LATE = 8'h28;
  localparam logic [7:0] ROW0_NEXT_LINE = 8'h2C;
  localparam logic [7:0] ROW1_NEXT_LINE = 8'h30;
  localparam logic [7:0] CORRECTION = 8'h34;
  localparam logic [7:0] LATERAL = 8'h38;
  localparam logic [7:0] FIRES = 8'h3C;

  logic        access;
  logic        write_enable;
  logic [31:0] read_value;

  logic        job;
  logic        job_next;
  logic        job_running;
  logic        job_start;
  logic        job_begin;
  logic        image_enable;
  logic        image_restart;
  logic        control_write;

  logic        origin_clk;
  logic        start_line_clk;
  logic        trim_clk;
  logic [31:0] origin;
  logic [15:0] start_line;
  logic [15:0] trim;

  logic        take;
  logic        estimate_clk;
  logic [17:0] offset_estimate;  // x0
  logic [17:0] walk_estimate;    // x3
  logic [18:0] offset_rounded;
  logic [18:0] walk_rounded;
  logic [18:0] correction_short;
  logic [31:0] correction;       // C
  logic [9:0]  lateral;          // L

  logic [31:0] position_bar;

  logic [1:0]        fire_now;
  logic [1:0]        fire;
  logic [1:0]        launch;
  logic [1:0]        active;
  logic [1:0]        stale;           // transfer of the stopped job still running
  logic [1:0]        current;         // transfer of line q running
  logic [1:0]        queued;
  logic [1:0]        finish;
  logic [1:0]        late;
  logic [1:0]        slot_complete;
  logic [1:0]        read_request;
  logic [1:0]        write_request;
  logic [1:0]        write_done;
  logic [1:0]        mark;
  logic [1:0]        head_start;
  logic [1:0][3:0]   finish_slot;
  logic [1:0][8:0]   read_address;
  logic [1:0][31:0]  read_data;
  logic [1:0][15:0]  next_line;
  logic [1:0][7:0]   head_data;

  logic        first_beat;
  logic [1:0]  line_late;
  logic [1:0]  line_ahead;
  logic [1:0]  slot_busy;
  logic        write_beat;
  logic        stall;
  logic        accept;
  logic        store;
  logic [1:0]  section_write;

  logic        buffer_clk;
  logic        buffer_low;
  logic        buffer_high;
  logic        buffer_row;
  logic [3:0]  buffer_beat;
  logic        buffer_last;
  logic [15:0] buffer_line;
  logic [63:0] buffer_data;
  logic        buffer_done;
  logic        buffer_free;
  logic [15:0] buffer_distance;
  logic        buffer_late;
  logic        buffer_ahead;
  logic        idle;

  // REGISTER ACCESS
  assign access = reg_valid && !reg_ack;
  assign write_enable = access && reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read_value;
  end

  // CONTROL
  // A job starts in the cycle after JOB is set, or once the transfer of the last job has ended.
  // The start comes from registers alone; a write that clears JOB at the same edge still stops it.
  assign control_write = write_enable && reg_addr == BAR_CTRL;
  assign job_next = control_write ? reg_wdata[0] : job;
  assign job_start = job && !job_running && !(|active) && !(|queued);
  assign job_begin = job_start && job_next;
  assign image_restart = control_write && reg_wdata[1] && !image_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= 1'b0;
      job_running <= 1'b0;
      image_enable <= 1'b0;
    end else begin
      job <= job_next;
      job_running <= job_running ? job_next : job_begin;
      if (control_write) begin
        image_enable <= reg_wdata[1];
      end
    end
  end

  // SETTINGS
  rce_clock_gate u_origin_gate (
    .clk     (clk),
    .enable  (write_enable && reg_addr == ORIGIN),
    .scan_en (scan_en),
    .gclk    (origin_clk)
  );

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
    end else begin
      origin <= reg_wdata;
    end
  end

  rce_clock_gate u_start_line_gate (
    .clk     (clk),
    .enable  (write_enable && reg_addr == START_LINE),
    .scan_en (scan_en),
    .gclk    (start_line_clk)
  );

  always_ff @(posedge start_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
    end else begin
      start_line <= reg_wdata[15:0];
    end
  end

  rce_clock_gate u_trim_gate (
    .clk     (clk),
    .enable  (write_enable && reg_addr == TRIM),
    .scan_en (scan_en),
    .gclk    (trim_clk)
  );

  always_ff @(posedge trim_clk or negedge rst_n) begin
    if (!rst_n) begin
      trim <= '0;
    end else begin
      trim <= reg_wdata[15:0];
    end
  end

  // CORRECTIONS
  assign take = corr_pending && !corr_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_taken <= 1'b0;
    end else begin
      corr_taken <= take;
    end
  end

  rce_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_estimate <= '0;
      walk_estimate <= '0;
    end else begin
      offset_estimate <= est_offset;
      walk_estimate <= est_walk;
    end
  end

  assign offset_rounded = {offset_estimate[17], offset_estimate} + 19'd1;
  assign walk_rounded = {walk_estimate[17], walk_estimate} + 19'd512;

  // C fits in 19 bits: a 16-bit trim less an 18-bit rounded offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_short <= '0;
      lateral <= '0;
    end else begin
      correction_short <= {{3{trim[15]}}, trim} - {offset_rounded[18], offset_rounded[18:1]};
      lateral <= {walk_rounded[18], walk_rounded[18:10]};
    end
  end

  assign correction = {{13{correction_short[18]}}, correction_short};

  // WEB POSITION
  always_ff @(posedge clk) begin
    position_bar <= position;
  end

  // ROWS
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic        offset_clk;
    logic        lateral_trim_clk;
    logic [15:0] offset;        // ROW<i>_OFFSET
    logic [9:0]  lateral_trim;  // ROW<i>_LAT_TRIM
    logic [31:0] start_base;
    logic [15:0] late_count;
    logic [15:0] fire_count;

    rce_clock_gate u_offset_gate (
      .clk     (clk),
      .enable  (write_enable && reg_addr == ROW0_OFFSET + 8'(4 * row)),
      .scan_en (scan_en),
      .gclk    (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= reg_wdata[15:0];
      end
    end

    rce_clock_gate u_lateral_trim_gate (
      .clk     (clk),
      .enable  (write_enable && reg_addr == ROW0_LAT_TRIM + 8'(4 * row)),
      .scan_en (scan_en),
      .gclk    (lateral_trim_clk)
    );

    always_ff @(posedge lateral_trim_clk or negedge rst_n) begin
      if (!rst_n) begin
        lateral_trim <= '0;
      end else begin
        lateral_trim <= reg_wdata[9:0];
      end
    end

    always_ff @(posedge clk) begin
      start_base <= origin + {16'd0, offset};
    end

    rce_strobe_timer u_timer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .position   (position_bar),
      .running    (job_running),
      .start      (job_start),
      .start_base (start_base),
      .correction (correction),
      .fire_now   (fire_now[row]),
      .fire       (fire[row])
    );

    assign launch[row] = job_begin || fire_now[row];

    rce_head_port u_head (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .launch        (launch[row]),
      .slot_complete (slot_complete[row]),
      .slot          (next_line[row][3:0]),
      .lateral       (lateral),
      .lateral_trim  (lateral_trim),
      .read_request  (read_request[row]),
      .read_address  (read_address[row]),
      .read_data     (read_data[row]),
      .active        (active[row]),
      .queued        (queued[row]),
      .finish        (finish[row]),
      .finish_slot   (finish_slot[row]),
      .late          (late[row]),
      .head_data     (head_data[row]),
      .head_start    (head_start[row])
    );

    // A transfer that runs when IMG_EN is set belongs to the stopped job, so its end moves neither q nor a slot.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[row] <= 1'b0;
      end else if (image_restart) begin
        stale[row] <= active[row] && !finish[row];
      end else if (finish[row]) begin
        stale[row] <= 1'b0;
      end
    end

    assign current[row] = active[row] && !stale[row];

    rce_line_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_request  (read_request[row]),
      .read_address  (read_address[row]),
      .read_data     (read_data[row]),
      .write_request (write_request[row]),
      .write_address ({buffer_line[3:0], buffer_beat, buffer_high}),
      .write_data    (buffer_high ? buffer_data[63:32] : buffer_data[31:0]),
      .write_done    (write_done[row]),
      .restart       (image_restart),
      .start_line    (start_line),
      .finish        (finish[row] && !stale[row]),
      .finish_slot   (finish_slot[row]),
      .refill        (store && first_beat && wr_row == row[0]),
      .refill_slot   (wr_line[3:0]),
      .mark          (mark[row]),
      .mark_slot     (buffer_line[3:0]),
      .next_line     (next_line[row]),
      .slot_complete (slot_complete[row])
    );

    assign write_request[row] = (buffer_low || buffer_high) && buffer_row == row[0];
    assign mark[row] = buffer_high && buffer_done && buffer_last && !buffer_late && !buffer_ahead && buffer_row == row[0];

    // COUNTERS
    // A clear and a new late line in one cycle leave the new line counted.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_count <= '0;
        fire_count <= '0;
      end else begin
        if (write_enable && reg_addr == ROW0_LATE + 8'(4 * row)) begin
          late_count <= {15'd0, late[row]};
        end else if (late[row] && late_count != 16'hFFFF) begin
          late_count <= late_count + 16'd1;
        end
        fire_count <= fire_count + {15'd0, fire[row]};
      end
    end
  end

  // BEAT DECISION
  // Beat 0 of a row's 16 decides the whole section: written, dropped (IMG_EN off or late) or
  // stalled while the line is 16 or more ahead of q. A written section empties its slot first.
  // After a restart the stopped job's transfer still reads its slot, which the restart emptied, so a section
  // for that slot also stalls until the transfer has ended.
  for (genvar row = 0; row < 2; row++) begin : g_decision
    logic [15:0] distance;

    assign distance = wr_line - next_line[row];
    assign line_late[row] = distance[15] || (distance == 16'd0 && current[row]);
    assign line_ahead[row] = !distance[15] && distance[14:4] != 11'd0;
    assign slot_busy[row] = stale[row] && wr_line[3:0] == finish_slot[row];
  end

  assign first_beat = wr_beat == 4'd0;
  assign write_beat = first_beat ? image_enable && !line_late[wr_row] && !line_ahead[wr_row] && !slot_busy[wr_row] : section_write[wr_row];
  assign stall = first_beat && image_enable && !line_late[wr_row] && (line_ahead[wr_row] || slot_busy[wr_row]);
  assign buffer_free = !buffer_low && (!buffer_high || buffer_done);
  assign accept = wr_valid && !wr_grant && !stall && (!write_beat || buffer_free);
  assign store = accept && write_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_grant <= 1'b0;
      section_write <= '0;
    end else begin
      wr_grant <= accept;
      if (accept && first_beat) begin
        section_write[wr_row] <= write_beat;
      end
    end
  end

  // BEAT BUFFER
  // A beat is written as two words, low half first; the slot is marked complete with the last word
  // of beat 15 unless the line became late meanwhile, or lies 16 or more ahead of q after a restart
  // moved q back.
  assign buffer_done = write_done[buffer_row];
  assign buffer_distance = buffer_line - next_line[buffer_row];
  assign buffer_late = buffer_distance[15] || (buffer_distance == 16'd0 && current[buffer_row]);
  assign buffer_ahead = !buffer_distance[15] && buffer_distance[14:4] != 11'd0;

  rce_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (store),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_row <= wr_row;
    buffer_beat <= wr_beat;
    buffer_last <= wr_beat == 4'd15;
    buffer_line <= wr_line;
    buffer_data <= wr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_low <= 1'b0;
      buffer_high <= 1'b0;
    end else if (store) begin
      buffer_low <= 1'b1;
      buffer_high <= 1'b0;
    end else if (buffer_low && buffer_done) begin
      buffer_low <= 1'b0;
      buffer_high <= 1'b1;
    end else if (buffer_high && buffer_done) begin
      buffer_high <= 1'b0;
    end
  end

  // STATUS
  assign idle = !job && !(|active) && !(|queued) && !buffer_low && !buffer_high && !(|fire);
  assign busy = !idle;

  // READ DATA
  always_comb begin
    case (reg_addr)
      BAR_CTRL:       read_value = {30'd0, image_enable, job};
      ORIGIN:         read_value = origin;
      START_LINE:     read_value = {16'd0, start_line};
      TRIM:           read_value = {{16{trim[15]}}, trim};
      ROW0_OFFSET:    read_value = {16'd0, g_row[0].offset};
      ROW1_OFFSET:    read_value = {16'd0, g_row[1].offset};
      ROW0_LAT_TRIM:  read_value = {{22{g_row[0].lateral_trim[9]}}, g_row[0].lateral_trim};
      ROW1_LAT_TRIM:  read_value = {{22{g_row[1].lateral_trim[9]}}, g_row[1].lateral_trim};
      BAR_STATUS:     read_value = {26'd0, queued, active, idle, job_running};
      ROW0_LATE:      read_value = {16'd0, g_row[0].late_count};
      ROW1_LATE:      read_value = {16'd0, g_row[1].late_count};
      ROW0_NEXT_LINE: read_value = {16'd0, next_line[0]};
      ROW1_NEXT_LINE: read_value = {16'd0, next_line[1]};
      CORRECTION:     read_value = correction;
      LATERAL:        read_value = {{22{lateral[9]}}, lateral};
      FIRES:          read_value = {g_row[1].fire_count, g_row[0].fire_count};
      default:        read_value = '0;
    endcase
  end

  // HEAD OUTPUTS
  assign head0_data = head_data[0];
  assign head0_fire = fire[0];
  assign head0_start = head_start[0];
  assign head1_data = head_data[1];
  assign head1_fire = fire[1];
  assign head1_start = head_start[1];

endmodule
