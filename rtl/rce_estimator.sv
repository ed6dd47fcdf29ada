// Per-bar register estimator: a microcoded Kalman update on shared multiply lanes.
module rce_estimator #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rec_valid,
  input  logic [1:0]       rec_bar,
  input  logic [17:0]      rec_along,
  input  logic [17:0]      rec_lateral,
  input  logic [25:0]      rec_stamp,
  output logic             rec_take,
  output logic             busy,
  output logic             done,
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [3:0][17:0] est_offset,
  output logic [3:0][17:0] est_walk,
  output logic [3:0]       est_post
);

  // VALUE CODES
  // The state codes X0..P33 follow the register order.
  localparam int ZERO = 0;
  localparam int ONE = 1;
  localparam int F = 2;
  localparam int INV = 3;
  localparam int Z_A = 4;
  localparam int Z_L = 5;
  localparam int Q0 = 6;
  localparam int Q1 = 7;
  localparam int Q2 = 8;
  localparam int Q3 = 9;
  localparam int RA = 10;
  localparam int RL = 11;
  localparam int K0 = 12;
  localparam int K1 = 13;
  localparam int K2 = 14;
  localparam int K3 = 15;
  localparam int Y = 16;
  localparam int X0 = 17;
  localparam int X1 = 18;
  localparam int X2 = 19;
  localparam int X3 = 20;
  localparam int P00 = 21;
  localparam int P01 = 22;
  localparam int P02 = 23;
  localparam int P03 = 24;
  localparam int P11 = 25;
  localparam int P12 = 26;
  localparam int P13 = 27;
  localparam int P22 = 28;
  localparam int P23 = 29;
  localparam int P33 = 30;
  localparam int S = 31;
  localparam int VALUES = 32;
  localparam int ENTRIES = 14;

  // The predict's A temporaries share registers with K, and A02, A03, A12, A13 are written in place,
  // which makes the copies of phase 2 empty. This holds because a phase issues in at most four cycles at
  // four or more lanes, so every operand of a phase is read before its first result is written back.
  localparam int NONE = ZERO;
  localparam int A00 = K0;
  localparam int A01 = K1;
  localparam int A11 = K2;
  localparam int A02 = P02;
  localparam int A03 = P03;
  localparam int A12 = P12;
  localparam int A13 = P13;

  // MICROCODE
  // An operation is {target, addend, multiplicand, multiplier, negate, accumulate}, a micro-instruction
  // {kind, boundary, step}. Tables are flat vectors, which every simulator takes as a constant.
  localparam int OPERATION_BITS = 22;
  localparam int TARGET_FIELD = 17;
  localparam int ADDEND_FIELD = 12;
  localparam int MULTIPLICAND_FIELD = 7;
  localparam int MULTIPLIER_FIELD = 2;
  localparam int NEGATE_FIELD = 1;
  localparam int ACCUMULATE_FIELD = 0;
  localparam int MICRO_BITS = 9;

  localparam logic [1:0] ISSUE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] DIVIDE = 2'd2;
  localparam logic [1:0] POST = 2'd3;

  // A result is written back three cycles after its issue: operand, partial product and accumulator
  // registers, then the write-back.
  localparam int DRAIN_CYCLES = 3;

  typedef struct packed {
    logic [1:0] kind;
    logic       boundary;
    logic [5:0] step;
  } micro_t;

  function automatic logic [OPERATION_BITS-1:0] plus(int target, int addend, int multiplicand,
                                                     int multiplier);
    return {5'(target), 5'(addend), 5'(multiplicand), 5'(multiplier), 1'b0, 1'b0};
  endfunction

  function automatic logic [OPERATION_BITS-1:0] minus(int target, int addend, int multiplicand,
                                                      int multiplier);
    return {5'(target), 5'(addend), 5'(multiplicand), 5'(multiplier), 1'b1, 1'b0};
  endfunction

  function automatic logic [OPERATION_BITS-1:0] and_plus(int target, int multiplicand, int multiplier);
    return {5'(target), 5'(ZERO), 5'(multiplicand), 5'(multiplier), 1'b0, 1'b1};
  endfunction

  // An operation with two products takes two consecutive entries, the second accumulating in the same lane.
  // Such pairs come first in their phase. H is read in place: H = P0k in phase 6, Pk3 in phase 10.
  function automatic logic [OPERATION_BITS-1:0] phase_operation(int phase, int index);
    case (phase)
      1: case (index)
        0: return plus(A00, P00, F, P01);
        1: return plus(A01, P01, F, P11);
        2: return plus(A02, P02, F, P12);
        3: return plus(A03, P03, F, P13);
        4: return plus(A11, P11, F, P12);
        5: return plus(A12, P12, F, P22);
        6: return plus(A13, P13, F, P23);
        default: return plus(X0, X0, F, X1);
      endcase
      2: case (index)
        0: return plus(NONE, A00, F, A01);
        1: return and_plus(P00, F, Q0);
        2: return plus(NONE, A11, F, A12);
        3: return and_plus(P11, F, Q1);
        4: return plus(P01, A01, F, A02);
        5: return plus(P22, P22, F, Q2);
        6: return plus(P33, P33, F, Q3);
        default: return plus(X1, X1, F, X2);
      endcase
      3: case (index)
        0: return minus(Y, Z_A, X0, ONE);
        default: return plus(S, P00, RA, ONE);
      endcase
      5: case (index)
        0: return plus(K0, ZERO, INV, P00);
        1: return plus(K1, ZERO, INV, P01);
        2: return plus(K2, ZERO, INV, P02);
        default: return plus(K3, ZERO, INV, P03);
      endcase
      6: case (index)
        0: return plus(X0, X0, K0, Y);
        1: return plus(X1, X1, K1, Y);
        2: return plus(X2, X2, K2, Y);
        3: return plus(X3, X3, K3, Y);
        4: return minus(P00, P00, K0, P00);
        5: return minus(P01, P01, K0, P01);
        6: return minus(P02, P02, K0, P02);
        7: return minus(P03, P03, K0, P03);
        8: return minus(P11, P11, K1, P01);
        9: return minus(P12, P12, K1, P02);
        10: return minus(P13, P13, K1, P03);
        11: return minus(P22, P22, K2, P02);
        12: return minus(P23, P23, K2, P03);
        default: return minus(P33, P33, K3, P03);
      endcase
      7: case (index)
        0: return minus(Y, Z_L, X3, ONE);
        default: return plus(S, P33, RL, ONE);
      endcase
      9: case (index)
        0: return plus(K0, ZERO, INV, P03);
        1: return plus(K1, ZERO, INV, P13);
        2: return plus(K2, ZERO, INV, P23);
        default: return plus(K3, ZERO, INV, P33);
      endcase
      default: case (index)
        0: return plus(X0, X0, K0, Y);
        1: return plus(X1, X1, K1, Y);
        2: return plus(X2, X2, K2, Y);
        3: return plus(X3, X3, K3, Y);
        4: return minus(P00, P00, K0, P03);
        5: return minus(P01, P01, K0, P13);
        6: return minus(P02, P02, K0, P23);
        7: return minus(P03, P03, K0, P33);
        8: return minus(P11, P11, K1, P13);
        9: return minus(P12, P12, K1, P23);
        10: return minus(P13, P13, K1, P33);
        11: return minus(P22, P22, K2, P23);
        12: return minus(P23, P23, K2, P33);
        default: return minus(P33, P33, K3, P33);
      endcase
    endcase
  endfunction

  function automatic int phase_length(int phase);
    case (phase)
      1, 2: return 8;
      3, 7: return 2;
      5, 9: return 4;
      6, 10: return 14;
      default: return 0;
    endcase
  endfunction

  function automatic int phase_pairs(int phase);
    return (phase == 2) ? 2 : 0;
  endfunction

  // Slot of an entry, step * LANES + lane: pairs in the first lanes over two steps, then the rest in order.
  function automatic int phase_slot(int phase, int index);
    int pairs;
    int remaining;
    pairs = phase_pairs(phase);
    if (index < 2 * pairs) begin
      return (index % 2) * LANES + index / 2;
    end
    remaining = index - 2 * pairs;
    for (int slot = 0; slot < 16 * LANES; slot++) begin
      if (slot / LANES >= 2 || slot % LANES >= pairs) begin
        if (remaining == 0) begin
          return slot;
        end
        remaining--;
      end
    end
    return 0;
  endfunction

  function automatic int phase_steps(int phase);
    int steps;
    steps = 0;
    for (int index = 0; index < phase_length(phase); index++) begin
      if (phase_slot(phase, index) / LANES + 1 > steps) begin
        steps = phase_slot(phase, index) / LANES + 1;
      end
    end
    return steps;
  endfunction

  function automatic int first_step(int phase);
    int steps;
    steps = 0;
    for (int earlier = 1; earlier < phase; earlier++) begin
      steps += phase_steps(earlier);
    end
    return steps;
  endfunction

  localparam int STEPS = first_step(11);
  localparam int MICROCODE_LENGTH = STEPS + 8 * DRAIN_CYCLES + 3;

  localparam int SCHEDULE_BITS = STEPS * LANES * OPERATION_BITS;
  localparam int MICROCODE_BITS = MICROCODE_LENGTH * MICRO_BITS;

  // Operation of lane l in step s at bits (s * LANES + l) * OPERATION_BITS.
  function automatic logic [SCHEDULE_BITS-1:0] build_schedule();
    logic [SCHEDULE_BITS-1:0] schedule;
    int slot;
    schedule = '0;
    for (int phase = 1; phase <= 10; phase++) begin
      for (int index = 0; index < phase_length(phase); index++) begin
        slot = first_step(phase) * LANES + phase_slot(phase, index);
        schedule[slot * OPERATION_BITS +: OPERATION_BITS] = phase_operation(phase, index);
      end
    end
    return schedule;
  endfunction

  function automatic logic [MICROCODE_BITS-1:0] build_microcode();
    logic [MICROCODE_BITS-1:0] microcode;
    int pc;
    microcode = '0;
    pc = 0;
    for (int phase = 1; phase <= 10; phase++) begin
      if (phase == 4 || phase == 8) begin
        microcode[pc * MICRO_BITS +: MICRO_BITS] = {DIVIDE, 1'b1, 6'd0};
        pc++;
      end else begin
        for (int step = 0; step < phase_steps(phase); step++) begin
          microcode[pc * MICRO_BITS +: MICRO_BITS] = {ISSUE, step == 0, 6'(first_step(phase) + step)};
          pc++;
        end
        for (int cycle = 0; cycle < DRAIN_CYCLES; cycle++) begin
          microcode[pc * MICRO_BITS +: MICRO_BITS] = {DRAIN, 1'b0, 6'd0};
          pc++;
        end
      end
    end
    microcode[pc * MICRO_BITS +: MICRO_BITS] = {POST, 1'b0, 6'd0};
    return microcode;
  endfunction

  localparam logic [SCHEDULE_BITS-1:0] SCHEDULE = build_schedule();
  localparam logic [MICROCODE_BITS-1:0] MICROCODE = build_microcode();

  function automatic logic [31:0] extend(logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // STORAGE
  wire  [17:0] state [4][ENTRIES];        // X0..X3, P00..P33 per bar
  wire  [26:0] stamp [4];                 // has a stamp, last stamp
  wire  [17:0] parameters [6];            // Q_OFFSET .. R_LATERAL
  wire  [17:0] temporary [4];             // K0..K3, also A00, A01, A11
  wire  [17:0] posted_offset [4];
  wire  [17:0] posted_walk [4];
  logic [17:0] innovation;                // y
  logic [1:0]  bar;
  logic [17:0] along;
  logic [17:0] lateral;
  logic [15:0] elapsed;                   // f
  logic [15:0] updates;

  logic [17:0] reciprocal;                // inv
  logic [17:0] current [ENTRIES];
  logic [17:0] values [VALUES];

  // SEQUENCER
  logic [5:0]       pc;
  micro_t           micro;
  logic             pending;
  logic             serve;
  logic             take;
  logic             issue;
  logic             posting;
  logic             advance;
  logic [STEPS-1:0] issue_select;
  logic             reciprocal_busy;
  logic             reciprocal_last;

  assign micro = MICROCODE[pc * MICRO_BITS +: MICRO_BITS];

  // Register accesses are taken while idle, at the start of a multiply phase, or while the reciprocal runs.
  assign pending = reg_valid && !reg_ack;
  assign serve = pending && (!busy || micro.boundary);
  assign take = !busy && rec_valid && !pending;
  assign issue = busy && micro.kind == ISSUE && !serve;
  assign posting = busy && micro.kind == POST;
  assign advance = busy && !serve && (micro.kind != DIVIDE || reciprocal_last || !reciprocal_busy);

  // step decode
  always_comb begin
    issue_select = '0;
    if (issue) begin
      issue_select = STEPS'(1) << micro.step;
    end
  end

  // control and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pc <= '0;
      rec_take <= 1'b0;
      done <= 1'b0;
      est_post <= '0;
      updates <= '0;
    end else begin
      rec_take <= take;
      done <= posting;
      est_post <= '0;

      if (take) begin
        busy <= 1'b1;
        pc <= '0;
      end else if (posting) begin
        busy <= 1'b0;
        est_post[bar] <= 1'b1;
        updates <= updates + 1'b1;
      end else if (advance) begin
        pc <= pc + 1'b1;
      end
    end
  end

  // RECORD
  logic        record_clock;
  logic [26:0] last_stamp;
  logic [25:0] stamp_difference;

  // elapsed interval
  always_comb begin
    last_stamp = stamp[0];
    for (int b = 1; b < 4; b++) begin
      if (rec_bar == 2'(b)) begin
        last_stamp = stamp[b];
      end
    end
  end

  assign stamp_difference = rec_stamp - last_stamp[25:0];

  // record registers
  rce_clock_gate u_gate_record (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      bar <= '0;
    end else begin
      bar <= rec_bar;
    end
  end

  always_ff @(posedge record_clock) begin
    along <= rec_along;
    lateral <= rec_lateral;
    if (last_stamp[26] && !stamp_difference[25]) begin
      elapsed <= stamp_difference[24:9];
    end else begin
      elapsed <= '0;
    end
  end

  // OPERAND VALUES
  // bar of the record
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      current[entry] = state[0][entry];
      for (int b = 1; b < 4; b++) begin
        if (bar == 2'(b)) begin
          current[entry] = state[b][entry];
        end
      end
    end
  end

  always_comb begin
    values[ZERO] = '0;
    values[ONE] = 18'd1024;
    values[F] = {2'b00, elapsed};
    values[INV] = reciprocal;
    values[Z_A] = along;
    values[Z_L] = lateral;
    for (int i = 0; i < 6; i++) begin
      values[Q0 + i] = parameters[i];
    end
    for (int i = 0; i < 4; i++) begin
      values[K0 + i] = temporary[i];
    end
    values[Y] = innovation;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      values[X0 + entry] = current[entry];
    end
    values[S] = '0;
  end

  // LANES
  logic [2:0]       stage_valid;
  logic [5:0]       stage_step [3];
  logic [STEPS-1:0] writeback_select;
  logic [17:0]      lane_result [LANES];
  logic             target_write [VALUES];
  logic [17:0]      target_data [VALUES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [17:0] multiplicand;
    logic [17:0] multiplier;
    logic [17:0] addend;
    logic        negate;
    logic        accumulate;

    // operand selection
    always_comb begin
      logic [OPERATION_BITS-1:0] operation;
      logic                      use_multiplicand;
      logic                      use_multiplier;
      logic                      use_addend;

      multiplicand = '0;
      multiplier = '0;
      addend = '0;
      for (int code = 0; code < VALUES; code++) begin
        use_multiplicand = 1'b0;
        use_multiplier = 1'b0;
        use_addend = 1'b0;
        for (int step = 0; step < STEPS; step++) begin
          operation = SCHEDULE[(step * LANES + lane) * OPERATION_BITS +: OPERATION_BITS];
          if (operation[MULTIPLICAND_FIELD +: 5] == 5'(code)) begin
            use_multiplicand = use_multiplicand | issue_select[step];
          end
          if (operation[MULTIPLIER_FIELD +: 5] == 5'(code)) begin
            use_multiplier = use_multiplier | issue_select[step];
          end
          if (operation[ADDEND_FIELD +: 5] == 5'(code)) begin
            use_addend = use_addend | issue_select[step];
          end
        end
        multiplicand = multiplicand | ({18{use_multiplicand}} & values[code]);
        multiplier = multiplier | ({18{use_multiplier}} & values[code]);
        addend = addend | ({18{use_addend}} & values[code]);
      end

      negate = 1'b0;
      accumulate = 1'b0;
      for (int step = 0; step < STEPS; step++) begin
        operation = SCHEDULE[(step * LANES + lane) * OPERATION_BITS +: OPERATION_BITS];
        negate = negate | (issue_select[step] & operation[NEGATE_FIELD]);
        accumulate = accumulate | (issue_select[step] & operation[ACCUMULATE_FIELD]);
      end
    end

    rce_est_lane u_lane (
      .clk          (clk),
      .multiplicand (multiplicand),
      .multiplier   (multiplier),
      .addend       (addend),
      .negate       (negate),
      .accumulate   (accumulate),
      .result       (lane_result[lane])
    );
  end

  // pipeline tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[0] <= micro.step;
    stage_step[1] <= stage_step[0];
    stage_step[2] <= stage_step[1];
  end

  // WRITE-BACK
  // target decode
  always_comb begin
    writeback_select = '0;
    if (stage_valid[2]) begin
      writeback_select = STEPS'(1) << stage_step[2];
    end
  end

  always_comb begin
    logic [OPERATION_BITS-1:0] operation;

    for (int code = 0; code < VALUES; code++) begin
      target_write[code] = 1'b0;
      target_data[code] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int step = 0; step < STEPS; step++) begin
          operation = SCHEDULE[(step * LANES + lane) * OPERATION_BITS +: OPERATION_BITS];
          if (code != NONE && operation[TARGET_FIELD +: 5] == 5'(code)) begin
            target_write[code] = target_write[code] | writeback_select[step];
            target_data[code] = target_data[code] | ({18{writeback_select[step]}} & lane_result[lane]);
          end
        end
      end
    end
  end

  // temporaries
  for (genvar i = 0; i < 4; i++) begin : g_temporary
    logic        temporary_clock;
    logic [17:0] stored;

    rce_clock_gate u_gate (
      .clk     (clk),
      .enable  (target_write[K0 + i]),
      .scan_en (scan_en),
      .gclk    (temporary_clock)
    );

    always_ff @(posedge temporary_clock) begin
      stored <= target_data[K0 + i];
    end

    assign temporary[i] = stored;
  end

  // innovation
  logic innovation_clock;

  rce_clock_gate u_gate_innovation (
    .clk     (clk),
    .enable  (target_write[Y]),
    .scan_en (scan_en),
    .gclk    (innovation_clock)
  );

  always_ff @(posedge innovation_clock) begin
    innovation <= target_data[Y];
  end

  // RECIPROCAL
  rce_est_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (target_write[S]),
    .divisor  (target_data[S]),
    .busy     (reciprocal_busy),
    .last     (reciprocal_last),
    .quotient (reciprocal)
  );

  // REGISTER DECODE
  logic        aligned;
  logic        global_access;
  logic        bank_access;
  logic [1:0]  access_bar;
  logic [3:0]  access_entry;
  logic        parameter_write;
  logic        bank_write;
  logic [31:0] status;
  logic [31:0] read_value;

  assign aligned = reg_addr[1:0] == 2'b00;
  assign global_access = aligned && reg_addr[11:5] == '0;
  assign bank_access = aligned && reg_addr[11:8] == 4'h1;
  assign access_bar = reg_addr[7:6];
  assign access_entry = reg_addr[5:2];
  assign parameter_write = serve && reg_write && global_access && reg_addr[4:2] < 3'd6;
  assign bank_write = serve && reg_write && bank_access && access_entry < 4'(ENTRIES);

  // The bar field shows the record in the estimator, so it reads 0 while idle.
  assign status = {updates, 13'd0, busy ? bar : 2'b00, busy};

  // Every register has its own address match, so the read is one AND-OR and not a priority chain.
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 6; i++) begin
      read_value = read_value | ({32{global_access && reg_addr[4:2] == 3'(i)}} & extend(parameters[i]));
    end
    read_value = read_value | ({32{global_access && reg_addr[4:2] == 3'd6}} & status);
    for (int b = 0; b < 4; b++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        read_value = read_value | ({32{bank_access && access_bar == 2'(b) && access_entry == 4'(entry)}} &
                                   extend(state[b][entry]));
      end
      read_value = read_value | ({32{bank_access && access_bar == 2'(b) && access_entry == 4'(ENTRIES)}} &
                                 {stamp[b][26], 5'd0, stamp[b][25:0]});
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= serve;
      if (serve) begin
        reg_rdata <= read_value;
      end
    end
  end

  // PARAMETERS
  logic [5:0] parameter_enable;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      parameter_enable[i] = parameter_write && reg_addr[4:2] == 3'(i);
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_parameter
    logic        parameter_clock;
    logic [17:0] stored;

    rce_clock_gate u_gate (
      .clk     (clk),
      .enable  (parameter_enable[i]),
      .scan_en (scan_en),
      .gclk    (parameter_clock)
    );

    always_ff @(posedge parameter_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= reg_wdata[17:0];
      end
    end

    assign parameters[i] = stored;
  end

  // STATE BANKS
  // One gate per entry and bar: an update writes only its own bar, and a register write one entry.
  logic [17:0]        entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_enable [4];
  logic [3:0]         stamp_enable;
  logic [3:0]         post_enable;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_data[entry] = bank_write ? reg_wdata[17:0] : target_data[X0 + entry];
    end

    for (int b = 0; b < 4; b++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_enable[b][entry] = (target_write[X0 + entry] && bar == 2'(b)) ||
                                 (bank_write && access_bar == 2'(b) && access_entry == 4'(entry));
      end
      stamp_enable[b] = (take && rec_bar == 2'(b)) || (bank_write && access_bar == 2'(b));
      post_enable[b] = posting && bar == 2'(b);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bar
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic        entry_clock;
      logic [17:0] stored;

      rce_clock_gate u_gate (
        .clk     (clk),
        .enable  (entry_enable[b][entry]),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= entry_data[entry];
        end
      end

      assign state[b][entry] = stored;
    end

    // A record sets the stamp. A write of X or P clears the whole STAMP register, as a reset does.
    logic        stamp_clock;
    logic [26:0] stamp_stored;

    rce_clock_gate u_gate_stamp (
      .clk     (clk),
      .enable  (stamp_enable[b]),
      .scan_en (scan_en),
      .gclk    (stamp_clock)
    );

    always_ff @(posedge stamp_clock or negedge rst_n) begin
      if (!rst_n) begin
        stamp_stored <= '0;
      end else if (take) begin
        stamp_stored <= {1'b1, rec_stamp};
      end else begin
        stamp_stored <= '0;
      end
    end

    assign stamp[b] = stamp_stored;

    // POSTED VALUES
    logic        post_clock;
    logic [17:0] offset_posted;
    logic [17:0] walk_posted;

    rce_clock_gate u_gate_post (
      .clk     (clk),
      .enable  (post_enable[b]),
      .scan_en (scan_en),
      .gclk    (post_clock)
    );

    always_ff @(posedge post_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset_posted <= '0;
        walk_posted <= '0;
      end else begin
        offset_posted <= current[0];
        walk_posted <= current[3];
      end
    end

    assign posted_offset[b] = offset_posted;
    assign posted_walk[b] = walk_posted;
  end

  assign est_offset = {posted_offset[3], posted_offset[2], posted_offset[1], posted_offset[0]};
  assign est_walk = {posted_walk[3], posted_walk[2], posted_walk[1], posted_walk[0]};

endmodule
