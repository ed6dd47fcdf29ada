// Dual-clock FIFO with Gray pointers, cleared on both sides by either side's reset.
module rce_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int SYNC_STAGES = 3
) (
  input  logic             scan_en,       // opens the entry clock gates in scan shift

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,   // write domain reset, synchronized
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_clear,   // read side in reset, seen in the write clock

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,    // read domain reset, synchronized
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             read_clear     // write side in reset, seen in the read clock
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam logic [ADDRESS_BITS:0] FULL_MASK = (ADDRESS_BITS + 1)'(3) << (ADDRESS_BITS - 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [ADDRESS_BITS:0] write_count;
  logic [ADDRESS_BITS:0] write_count_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic                  write_clear_rst_n;
  logic                  read_side_ready;
  logic                  full;
  logic                  write_accept;

  logic [ADDRESS_BITS:0] read_count;
  logic [ADDRESS_BITS:0] read_count_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic                  write_side_ready;
  logic                  empty;
  logic                  held;
  logic                  load;

  // WRITE SIDE CLEAR AND READ POINTER
  // The read side's reset resets this synchronizer, so the clear and a low write_ready follow it at once and
  // the port takes no word while the read side is in reset. The clear ends two write clock edges after both
  // resets are released.
  assign write_clear_rst_n = write_rst_n && read_rst_n;

  rce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_clear_sync (
    .clk   (write_clk),
    .rst_n (write_clear_rst_n),
    .d     (1'b1),
    .q     (read_side_ready)
  );

  // The pointer takes one stage more than the clear, so the clear always arrives first.
  rce_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (SYNC_STAGES)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_clear = !read_side_ready;
  assign full = write_gray == (read_gray_seen ^ FULL_MASK);
  assign write_ready = !full && !write_clear;
  assign write_accept = write_valid && write_ready;
  assign write_count_next = write_count + 1'b1;

  // WRITE POINTER
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // STORAGE
  // Each entry has its own clock gate in place of a load mux on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rce_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (write_accept && write_count[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // READ SIDE CLEAR AND WRITE POINTER
  rce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_clear_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (write_side_ready)
  );

  rce_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (SYNC_STAGES)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_clear = !write_side_ready;
  assign empty = read_gray == write_gray_seen;
  assign load = !empty && !read_clear && (!held || read_pop);
  assign read_count_next = read_count + 1'b1;

  // OUTPUT REGISTER
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      held <= 1'b0;
    end else if (read_clear) begin
      read_count <= '0;
      read_gray <= '0;
      held <= 1'b0;
    end else if (load) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
      held <= 1'b1;
    end else if (read_pop) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= storage[read_count[ADDRESS_BITS-1:0]];
    end
  end

  // A clear hides the held word at once, before the pointers have settled.
  assign read_valid = held && !read_clear;

endmodule
