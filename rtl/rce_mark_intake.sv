// Mark record intake under a single credit, from the camera clock into clk_line.
module rce_mark_intake (
  input  logic        scan_en,

  // CAMERA SIDE
  input  logic        clk_cam,
  input  logic        rst_cam_n,      // synchronized
  input  logic [63:0] mark_data,
  input  logic        mark_valid,
  output logic        mark_ready,

  // LINE SIDE
  input  logic        clk_line,
  input  logic        rst_line_n,     // synchronized
  output logic        rec_valid,
  output logic [1:0]  rec_bar,
  output logic [17:0] rec_along,
  output logic [17:0] rec_lateral,
  output logic [25:0] rec_stamp,
  input  logic        rec_take,
  input  logic        est_busy,
  input  logic        est_done,
  output logic [15:0] mark_count
);

  typedef enum logic [1:0] {
    CREDIT_NONE,      // no credit out since the last clear
    CREDIT_OUT,       // credit on the camera side or its record on the way
    CREDIT_RUNNING    // the record's update runs
  } credit_state_t;

  logic          write_ready;
  logic          write_clear;
  logic          credit;
  logic          credit_toggle;
  logic          credit_toggle_seen;
  logic          credit_toggle_used;
  logic [63:0]   record;
  logic          read_clear;
  credit_state_t credit_state;
  logic          stale;
  logic          stale_set;
  logic          rec_valid_previous;

  // RECORD FIFO
  rce_async_fifo #(
    .WIDTH       (64),
    .DEPTH       (4),
    .SYNC_STAGES (3)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_cam),
    .write_rst_n (rst_cam_n),
    .write_valid (mark_valid && credit),
    .write_data  (mark_data),
    .write_ready (write_ready),
    .write_clear (write_clear),
    .read_clk    (clk_line),
    .read_rst_n  (rst_line_n),
    .read_valid  (rec_valid),
    .read_data   (record),
    .read_pop    (rec_take),
    .read_clear  (read_clear)
  );

  assign rec_bar = record[63:62];
  assign rec_along = record[61:44];
  assign rec_lateral = record[43:26];
  assign rec_stamp = record[25:0];

  // CAMERA SIDE CREDIT
  // The toggle takes one stage more than the clear, like the FIFO pointers.
  rce_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_credit_sync (
    .clk   (clk_cam),
    .rst_n (rst_cam_n),
    .d     (credit_toggle),
    .q     (credit_toggle_seen)
  );

  // During a clear the line side holds its toggle at 0, so a credit issued right after the clear
  // is found against 0 even when it arrives in the clear's last cycle.
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      credit <= 1'b0;
      credit_toggle_used <= 1'b0;
    end else if (write_clear) begin
      credit <= 1'b0;
      credit_toggle_used <= 1'b0;
    end else if (credit_toggle_seen != credit_toggle_used) begin
      credit <= 1'b1;
      credit_toggle_used <= credit_toggle_seen;
    end else if (mark_valid && mark_ready) begin
      credit <= 1'b0;
    end
  end

  assign mark_ready = credit && write_ready;

  // LINE SIDE CREDIT
  // A take outside CREDIT_OUT, or a clear during an update, marks the running update as stale:
  // its end returns no credit.
  assign stale_set = read_clear ? ((credit_state == CREDIT_RUNNING && !est_done) || rec_take)
                                : (rec_take && credit_state != CREDIT_OUT);

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      credit_state <= CREDIT_NONE;
      credit_toggle <= 1'b0;
    end else if (read_clear) begin
      credit_state <= CREDIT_NONE;
      credit_toggle <= 1'b0;
    end else begin
      case (credit_state)
        CREDIT_NONE: begin
          if (!stale && !stale_set && !est_busy) begin
            credit_toggle <= !credit_toggle;
            credit_state <= CREDIT_OUT;
          end
        end
        CREDIT_OUT: begin
          if (rec_take) begin
            credit_state <= CREDIT_RUNNING;
          end
        end
        CREDIT_RUNNING: begin
          if (est_done) begin
            credit_toggle <= !credit_toggle;
            credit_state <= CREDIT_OUT;
          end
        end
        default: begin
          credit_state <= CREDIT_NONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      stale <= 1'b0;
    end else if (stale_set) begin
      stale <= 1'b1;
    end else if (est_done && credit_state != CREDIT_RUNNING) begin
      stale <= 1'b0;
    end
  end

  // RECORD COUNT
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      rec_valid_previous <= 1'b0;
      mark_count <= '0;
    end else begin
      rec_valid_previous <= rec_valid;
      if (rec_valid && !rec_valid_previous) begin
        mark_count <= mark_count + 1'b1;
      end
    end
  end

endmodule
