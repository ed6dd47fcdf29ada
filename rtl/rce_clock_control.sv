// Enables of the estimator and bar clock gates, and the per-bar correction handshake.
module rce_clock_control (
  input  logic       clk,                // clk_line
  input  logic       rst_n,

  // ESTIMATOR
  input  logic       rec_valid,
  input  logic       est_busy,
  input  logic       est_reg_valid,
  input  logic [3:0] est_post,
  output logic       gate_enable_est,

  // BARS
  input  logic [3:0] corr_taken,
  input  logic [3:0] bar_busy,
  input  logic [3:0] bar_reg_valid,
  input  logic [3:0] wr_valid,
  output logic [3:0] corr_pending,
  output logic [3:0] gate_enable_bar
);

  logic [3:0] corr_pending_next;

  // A post in the cycle of a take is newer than the values taken, so it stays pending.
  assign corr_pending_next = est_post | (corr_pending & ~corr_taken);

  // Each enable is a flop, so a region gets one more edge after its last request falls
  // and every one-cycle pulse it sent returns to 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_est <= 1'b0;
      gate_enable_bar <= '0;
      corr_pending <= '0;
    end else begin
      gate_enable_est <= rec_valid || est_busy || est_reg_valid;
      gate_enable_bar <= bar_busy | bar_reg_valid | wr_valid | corr_pending_next;
      corr_pending <= corr_pending_next;
    end
  end

endmodule
