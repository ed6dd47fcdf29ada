// Reset synchronizer: asynchronous assert, synchronous release, bypassed in scan mode.
module rce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan mode hands the raw port to the flops so that reset is controllable from the tester.
  assign rst_n_out = scan_mode ? rst_n_in : second;

endmodule
