// Strobe timer of one nozzle row: line target, clamp floor, position compare and fire strobe.
module rce_strobe_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] position,       // position_bar
  input  logic        running,        // job running
  input  logic        start,          // job starts at this edge
  input  logic [31:0] start_base,     // ORIGIN + ROW<i>_OFFSET
  input  logic [31:0] correction,     // C
  output logic        fire_now,       // fire condition in this cycle
  output logic        fire            // head<r>_fire
);

  // The target max(B + C, T_fired + 384) is held as its two terms. A position at or past the
  // maximum is at or past both terms, so the compare needs no adder in series. The cycle after a
  // fire, where the terms still lag the new B and T_fired, is blocked anyway.
  logic [31:0] base;              // B
  logic [31:0] line_target;       // B + C, one cycle behind B and C
  logic [31:0] floor_target;      // T_fired + 384
  logic        fired;             // T_fired is known
  logic [31:0] to_line;
  logic [31:0] to_floor;
  logic [31:0] line_over_floor;
  logic [31:0] target;            // T
  logic        base_clk;
  logic        floor_clk;

  // COMPARE
  // Kept in one cycle: the strobe resolution is one clock.
  assign to_line = position - line_target;
  assign to_floor = position - floor_target;
  assign fire_now = running && !fire && !to_line[31] && (!fired || !to_floor[31]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= 1'b0;
      fired <= 1'b0;
    end else begin
      fire <= fire_now;
      if (start) begin
        fired <= 1'b0;
      end else if (fire_now) begin
        fired <= 1'b1;
      end
    end
  end

  // LINE TARGET
  always_ff @(posedge clk) begin
    line_target <= (start ? start_base : base) + correction;
  end

  rce_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (start || fire_now),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (start) begin
      base <= start_base;
    end else begin
      base[31:9] <= base[31:9] + 23'd1;
    end
  end

  // CLAMP FLOOR
  assign line_over_floor = line_target - floor_target;
  assign target = fired && line_over_floor[31] ? floor_target : line_target;

  rce_clock_gate u_floor_gate (
    .clk     (clk),
    .enable  (fire_now),
    .scan_en (scan_en),
    .gclk    (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor_target <= target + 32'd384;
  end

endmodule
