// Line writer: numbers the image lines and hands each beat to its bar and row.
module rce_line_writer (
  input  logic        clk,            // clk_line
  input  logic        rst_n,

  // IMAGE FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,
  input  logic        img_clear,

  // REGISTERS
  input  logic        next_line_write,
  input  logic [15:0] next_line,
  input  logic        status_clear,
  output logic [15:0] line_number,    // k
  output logic        resync,
  output logic [15:0] dropped_beats,
  output logic [7:0]  framing_errors,

  // BEATS TO THE BARS
  output logic [3:0]  wr_valid,
  output logic        wr_row,
  output logic [3:0]  wr_beat,
  output logic [15:0] wr_line,
  output logic [63:0] wr_data,
  input  logic [3:0]  wr_grant
);

  logic [7:0] beat;               // 128 and up: past the end of the line
  logic       presenting;
  logic       take;
  logic       send;
  logic       drop;
  logic       framing_error;

  // TAKE AND ROUTE
  // No word is taken in the cycle of an IMG_NEXT_LINE write, so the next one taken is beat 0 of that line.
  assign presenting = |wr_valid;
  assign take = fifo_valid && !presenting && !img_clear && !next_line_write;
  assign send = take && !resync && !beat[7];
  assign drop = take && !send;
  assign framing_error = take && !resync && fifo_last && beat != 8'd127;
  assign fifo_pop = take;

  // An image clear withdraws a beat that still waits for its bar, so the writer drops the beats that follow
  // instead of stalling behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else if (img_clear || |(wr_valid & wr_grant)) begin
      wr_valid <= '0;
    end else if (send) begin
      wr_valid <= 4'b0001 << beat[6:5];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wr_row <= beat[4];
      wr_beat <= beat[3:0];
      wr_line <= line_number;
      wr_data <= fifo_data;
    end
  end

  // LINE NUMBER AND BEAT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      line_number <= '0;
      beat <= '0;
    end else begin
      if (img_clear) begin
        resync <= 1'b1;
      end else if (next_line_write) begin
        resync <= 1'b0;
      end

      if (next_line_write) begin
        line_number <= next_line;
        beat <= '0;
      end else if (take && !resync) begin
        if (fifo_last) begin
          line_number <= line_number + 16'd1;
          beat <= '0;
        end else if (!beat[7]) begin
          beat <= beat + 8'd1;
        end
      end
    end
  end

  // STATUS COUNTS
  // A clear and a new event in one cycle leave the new event counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_beats <= '0;
      framing_errors <= '0;
    end else if (status_clear) begin
      dropped_beats <= {15'd0, drop};
      framing_errors <= {7'd0, framing_error};
    end else begin
      if (drop && dropped_beats != 16'hFFFF) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
      if (framing_error && framing_errors != 8'hFF) begin
        framing_errors <= framing_errors + 8'd1;
      end
    end
  end

endmodule
