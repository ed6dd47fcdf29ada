// Quadrature encoder tracker giving the web position in 1/512 line.
module rce_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic [15:0] overdue_limit,
  input  logic        illegal_clear,    // write of ENC_ILLEGAL
  output logic [31:0] position,
  output logic [15:0] illegal_count
);

  localparam logic [31:0] COUNT_UNITS = 32'd128;

  logic [1:0]  pins;
  logic [1:0]  pins_previous;
  logic        forward;
  logic        backward;
  logic        illegal;
  logic        step;

  logic [31:0] base;
  logic        reverse;           // last step was backward
  logic [15:0] since;
  logic [15:0] length;
  logic [16:0] acc;
  logic [6:0]  interp;
  logic        advance;
  logic [16:0] acc_sum;
  logic [17:0] acc_remainder;

  // PIN SYNCHRONIZERS
  rce_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({enc_a, enc_b}),
    .q     (pins)
  );

  // DECODER
  always_comb begin
    forward = 1'b0;
    backward = 1'b0;
    illegal = 1'b0;
    case ({pins_previous, pins})
      4'b00_10, 4'b10_11, 4'b11_01, 4'b01_00: forward = 1'b1;
      4'b00_01, 4'b01_11, 4'b11_10, 4'b10_00: backward = 1'b1;
      4'b00_11, 4'b11_00, 4'b01_10, 4'b10_01: illegal = 1'b1;
      default: ;
    endcase
  end

  assign step = forward || backward;

  // INTERPOLATION
  assign advance = interp != 7'd127 && since <= overdue_limit;
  assign acc_sum = acc + 17'd128;
  assign acc_remainder = {1'b0, acc_sum} - {2'b00, length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_previous <= 2'b00;
      base <= '0;
      reverse <= 1'b0;
      since <= '0;
      length <= '1;
      acc <= '0;
      interp <= '0;
    end else begin
      pins_previous <= pins;
      if (step) begin
        base <= backward ? base - COUNT_UNITS : base + COUNT_UNITS;
        reverse <= backward;
        since <= 16'd1;
        length <= since;
        acc <= '0;
        interp <= '0;
      end else begin
        if (since != 16'hFFFF) begin
          since <= since + 1'b1;
        end
        if (advance) begin
          if (!acc_remainder[17]) begin
            acc <= acc_remainder[16:0];
            interp <= interp + 1'b1;
          end else begin
            acc <= acc_sum;
          end
        end
      end
    end
  end

  // POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (reverse) begin
      position <= base - {25'd0, interp};
    end else begin
      position <= base + {25'd0, interp};
    end
  end

  // ILLEGAL STEPS
  // A step seen in the cycle of the clearing write is counted after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      illegal_count <= '0;
    end else if (illegal_clear) begin
      illegal_count <= {15'd0, illegal};
    end else if (illegal && illegal_count != 16'hFFFF) begin
      illegal_count <= illegal_count + 1'b1;
    end
  end

endmodule
