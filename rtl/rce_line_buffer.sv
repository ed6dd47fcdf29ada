// Line buffer of one nozzle row: 16 line slots in one SRAM, the slot flags and the next line q.
module rce_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READ PORT
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  // WRITE PORT
  input  logic        write_request,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_done,

  // SLOTS
  input  logic        restart,        // IMG_EN set: q from START_LINE, every slot empty
  input  logic [15:0] start_line,
  input  logic        finish,         // transfer ended: slot emptied, q advanced
  input  logic [3:0]  finish_slot,
  input  logic        refill,         // a line starts to be written: slot no longer complete
  input  logic [3:0]  refill_slot,
  input  logic        mark,           // line written completely and not late
  input  logic [3:0]  mark_slot,
  output logic [15:0] next_line,      // q
  output logic        slot_complete   // slot q mod 16 is complete
);

  logic [15:0] complete;
  logic        read_delayed;
  logic        capture_clk;
  logic        sram_select;
  logic        sram_clk;
  logic [31:0] sram_data;

  // PORT ARBITRATION
  // Reads win the port, and a write waits for the next free cycle.
  assign write_done = write_request && !read_request;

  assign sram_select = read_request || write_request;

  // SRAM CLOCK
  // The macro draws its clock power on every edge, selected or not, so its clock runs only in the cycles
  // that select it. scan_en holds the gate open in shift.
  rce_clock_gate u_sram_gate (
    .clk     (clk),
    .enable  (sram_select),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  rce_sram_512x32 u_sram (
    .clk    (sram_clk),
    .enable (sram_select),
    .write  (!read_request),
    .addr   (read_request ? read_address : write_address),
    .wdata  (write_data),
    .rdata  (sram_data)
  );

  // READ CAPTURE
  // The macro's output is valid only after the falling edge, so it goes straight into flops
  // that are clocked only in the cycle after a read. The macro holds it while its own clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
    end else begin
      read_delayed <= read_request;
    end
  end

  rce_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_delayed),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_data;
  end

  // SLOT FLAGS AND NEXT LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
      next_line <= '0;
    end else if (restart) begin
      complete <= '0;
      next_line <= start_line;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if ((finish && finish_slot == i[3:0]) || (refill && refill_slot == i[3:0])) begin
          complete[i] <= 1'b0;
        end else if (mark && mark_slot == i[3:0]) begin
          complete[i] <= 1'b1;
        end
      end
      if (finish) begin
        next_line <= next_line + 16'd1;
      end
    end
  end

  assign slot_complete = complete[next_line[3:0]];

endmodule
