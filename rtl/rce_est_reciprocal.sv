// Reciprocal 2**20 / divisor by restoring division, one quotient bit per cycle.
module rce_est_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] divisor,
  output logic        busy,
  output logic        last,        // the final iteration runs in this cycle
  output logic [17:0] quotient
);

  // A divisor above 8 keeps the quotient below 2**17. The dividend's bits 20..17 then give no quotient bit
  // and leave a remainder of 8, and seventeen iterations remain.
  localparam int ITERATIONS = 17;

  logic [16:0] divisor_q;
  logic [16:0] remainder;
  logic [16:0] bits;
  logic        saturate;
  logic [4:0]  count;

  logic [17:0] doubled;
  logic [18:0] difference;
  logic        fits;

  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor_q};
  assign fits = !difference[18];

  // ITERATION CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'(ITERATIONS - 1);
    end else if (busy) begin
      busy <= (count != 0);
      count <= count - 1'b1;
    end
  end

  assign last = busy && (count == 0);

  // DIVISION
  // A divisor of 8 or less (zero, negative or tiny) shifts in ones only, which ends at 131071.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor[16:0];
      saturate <= ($signed(divisor) <= 18'sd8);
      remainder <= 17'd8;
    end else if (busy) begin
      bits <= {bits[15:0], fits || saturate};
      if (fits) begin
        remainder <= difference[16:0];
      end else begin
        remainder <= doubled[16:0];
      end
    end
  end

  assign quotient = {1'b0, bits};

endmodule
