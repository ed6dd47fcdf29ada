// Estimator multiply-accumulate lane with exact sum, rounding and saturation.
module rce_est_lane (
  input  logic        clk,
  input  logic [17:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic [17:0] addend,
  input  logic        negate,
  input  logic        accumulate,
  output logic [17:0] result
);

  // Two products and the shifted addend stay below 2**36 in magnitude.
  localparam int WIDTH = 37;

  // Sign handling of the Booth rows: each row's sign bit is inverted and this constant takes away the
  // 2**18 that the inversion adds per row.
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = -(37'd87381 << 18);

  logic [17:0] multiplicand_q;
  logic [17:0] multiplier_q;
  logic [17:0] addend_q;
  logic        negate_q;
  logic        accumulate_q;

  logic [WIDTH-1:0] rows [11];
  logic [8:0]       row_negative;
  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  logic [WIDTH-1:0] tree_sum_q;
  logic [WIDTH-1:0] tree_carry_q;
  logic             accumulate_2q;

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] accumulator;

  function automatic logic [WIDTH-1:0] carry_save_sum(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y,
                                                      logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] carry_save_carry(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y,
                                                        logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // OPERANDS
  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    multiplier_q <= multiplier;
    addend_q <= addend;
    negate_q <= negate;
    accumulate_q <= accumulate;
  end

  // BOOTH RADIX-4 ROWS
  // A negated row's +1 sits in the free low bits of the next row; the last one goes with the correction.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  digit;
      logic        select_one;
      logic        select_two;
      logic [18:0] partial;

      digit = {multiplier_q[2*i+1], multiplier_q[2*i], (i == 0) ? 1'b0 : multiplier_q[2*i-1]};
      select_one = digit[1] ^ digit[0];
      select_two = (digit == 3'b011) || (digit == 3'b100);
      row_negative[i] = digit[2] ^ negate_q;

      partial = '0;
      if (select_one) begin
        partial = {multiplicand_q[17], multiplicand_q};
      end
      if (select_two) begin
        partial = {multiplicand_q, 1'b0};
      end
      partial = partial ^ {19{row_negative[i]}};

      rows[i] = WIDTH'({~partial[18], partial[17:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = row_negative[i-1];
      end
    end

    rows[9] = SIGN_CORRECTION;
    rows[9][16] = row_negative[8];

    // The addend enters as addend * 1024 + 512, so the final shift rounds half up. An accumulating
    // pass adds the previous sum instead, in the second stage.
    rows[10] = '0;
    if (!accumulate_q) begin
      rows[10] = {{(WIDTH - 28){addend_q[17]}}, addend_q, 10'd512};
    end
  end

  // FIRST STAGE, ELEVEN ROWS TO TWO
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i] = carry_save_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = carry_save_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[6] = rows[9];
    level1[7] = rows[10];

    for (int i = 0; i < 2; i++) begin
      level2[2*i] = carry_save_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = carry_save_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int i = 0; i < 2; i++) begin
      level3[2*i] = carry_save_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = carry_save_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
    level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
    level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    tree_sum_q <= level5[0];
    tree_carry_q <= level5[1];
    accumulate_2q <= accumulate_q;
  end

  // SECOND STAGE, ACCUMULATE AND CARRY PROPAGATE
  always_comb begin
    previous = accumulate_2q ? accumulator : '0;
    merged_sum = carry_save_sum(tree_sum_q, tree_carry_q, previous);
    merged_carry = carry_save_carry(tree_sum_q, tree_carry_q, previous);
  end

  always_ff @(posedge clk) begin
    accumulator <= merged_sum + merged_carry;
  end

  // ROUNDING AND SATURATION
  // Applied on the way to the write-back, which keeps the second stage to one carry chain.
  always_comb begin
    if (accumulator[WIDTH-1:27] == {(WIDTH - 27){accumulator[27]}}) begin
      result = accumulator[27:10];
    end else if (accumulator[WIDTH-1]) begin
      result = 18'h20000;
    end else begin
      result = 18'h1FFFF;
    end
  end

endmodule
