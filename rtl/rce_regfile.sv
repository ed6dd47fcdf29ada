// Global registers, the clk_line side of the ring crossing and the register bus decoder.
module rce_regfile (
  input  logic            clk,              // clk_line
  input  logic            rst_n,
  input  logic            ring_rst_n,       // ring reset, synchronized in its own clock

  // RING CROSSING
  input  logic            request,
  input  logic            request_write,
  input  logic [15:0]     request_address,
  input  logic [31:0]     request_wdata,
  output logic            acknowledge,
  output logic [31:0]     acknowledge_rdata,

  // REGISTER BUS
  output logic            reg_write,
  output logic [15:0]     reg_addr,
  output logic [31:0]     reg_wdata,
  output logic            est_reg_valid,
  input  logic            est_reg_ack,
  input  logic [31:0]     est_reg_rdata,
  output logic [3:0]      bar_reg_valid,
  input  logic [3:0]      bar_reg_ack,
  input  logic [3:0][31:0] bar_reg_rdata,

  // GLOBAL REGISTERS
  input  logic [31:0]     position,
  input  logic [15:0]     illegal_count,
  output logic            illegal_clear,
  output logic [15:0]     overdue_limit,
  input  logic [15:0]     mark_count,
  output logic            next_line_write,
  output logic [15:0]     next_line,
  input  logic [15:0]     line_number,
  input  logic            resync,
  input  logic [15:0]     dropped_beats,
  input  logic [7:0]      framing_errors,
  output logic            status_clear,
  input  logic            gate_enable_est,
  input  logic [3:0]      gate_enable_bar
);

  localparam logic [31:0] BLOCK_ID = 32'h5243_4531;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_POSITION      = 12'h004;
  localparam logic [11:0] ADDRESS_ENC_ILLEGAL   = 12'h008;
  localparam logic [11:0] ADDRESS_OVERDUE_LIMIT = 12'h00C;
  localparam logic [11:0] ADDRESS_MARK_COUNT    = 12'h010;
  localparam logic [11:0] ADDRESS_IMG_NEXT_LINE = 12'h014;
  localparam logic [11:0] ADDRESS_IMG_STATUS    = 12'h018;
  localparam logic [11:0] ADDRESS_GATE_STATUS   = 12'h01C;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_WAIT,       // a unit holds the access
    BUS_DONE        // acknowledge high until the request falls
  } bus_state_t;

  logic        request_seen;
  logic        ring_ready;
  bus_state_t  bus_state;
  logic        drop;
  logic        global_select;
  logic        est_select;
  logic        bar_select;
  logic [1:0]  bar_index;
  logic [31:0] global_rdata;
  logic        unit_ack;
  logic [31:0] unit_rdata;
  logic        finish;

  // CROSSING SYNCHRONIZERS
  rce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  rce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_ready)
  );

  // ADDRESS DECODE
  assign global_select = reg_addr[15:12] == 4'h0;
  assign bar_select = reg_addr[15:10] == 6'b0001_00;
  assign est_select = reg_addr[15:12] == 4'h2;
  assign bar_index = reg_addr[9:8];

  always_comb begin
    global_rdata = '0;
    case (reg_addr[11:0])
      ADDRESS_ID:            global_rdata = BLOCK_ID;
      ADDRESS_POSITION:      global_rdata = position;
      ADDRESS_ENC_ILLEGAL:   global_rdata = {16'd0, illegal_count};
      ADDRESS_OVERDUE_LIMIT: global_rdata = {16'd0, overdue_limit};
      ADDRESS_MARK_COUNT:    global_rdata = {16'd0, mark_count};
      ADDRESS_IMG_NEXT_LINE: global_rdata = {16'd0, line_number};
      ADDRESS_IMG_STATUS:    global_rdata = {framing_errors, dropped_beats, 7'd0, resync};
      ADDRESS_GATE_STATUS:   global_rdata = {27'd0, gate_enable_bar, gate_enable_est};
      default:               global_rdata = '0;
    endcase
  end

  assign unit_ack = (est_reg_valid && est_reg_ack) || (bar_reg_valid & bar_reg_ack) != 4'd0;
  assign unit_rdata = est_reg_valid ? est_reg_rdata : bar_reg_rdata[bar_index];

  assign finish = (bus_state == BUS_DECODE && !est_select && !bar_select) || (bus_state == BUS_WAIT && unit_ack);

  // ACCESS SEQUENCE
  // A ring reset met during an access lets the access complete and drops its reply.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      drop <= 1'b0;
      acknowledge <= 1'b0;
      est_reg_valid <= 1'b0;
      bar_reg_valid <= '0;
    end else begin
      if (bus_state == BUS_IDLE) begin
        drop <= 1'b0;
      end else if (!ring_ready) begin
        drop <= 1'b1;
      end

      case (bus_state)
        BUS_IDLE: begin
          if (request_seen && ring_ready) begin
            bus_state <= BUS_DECODE;
          end
        end
        BUS_DECODE: begin
          if (est_select) begin
            est_reg_valid <= 1'b1;
            bus_state <= BUS_WAIT;
          end else if (bar_select) begin
            bar_reg_valid[bar_index] <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (unit_ack) begin
            est_reg_valid <= 1'b0;
            bar_reg_valid <= '0;
          end
        end
        BUS_DONE: begin
          if (!request_seen || !ring_ready) begin
            acknowledge <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
      endcase

      if (finish) begin
        if (drop || !ring_ready) begin
          bus_state <= BUS_IDLE;
        end else begin
          acknowledge <= 1'b1;
          bus_state <= BUS_DONE;
        end
      end
    end
  end

  // REQUEST CAPTURE
  // The ring side holds these fields while its request is high.
  always_ff @(posedge clk) begin
    if (bus_state == BUS_IDLE && request_seen && ring_ready) begin
      reg_write <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_wdata;
    end
  end

  // REPLY
  always_ff @(posedge clk) begin
    if (bus_state == BUS_DECODE && global_select) begin
      acknowledge_rdata <= global_rdata;
    end else if (bus_state == BUS_DECODE && !est_select && !bar_select) begin
      acknowledge_rdata <= '0;
    end else if (bus_state == BUS_WAIT && unit_ack) begin
      acknowledge_rdata <= unit_rdata;
    end
  end

  // GLOBAL REGISTER WRITES
  assign next_line = reg_wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overdue_limit <= 16'h0800;
      illegal_clear <= 1'b0;
      next_line_write <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      illegal_clear <= 1'b0;
      next_line_write <= 1'b0;
      status_clear <= 1'b0;
      if (bus_state == BUS_DECODE && global_select && reg_write) begin
        case (reg_addr[11:0])
          ADDRESS_ENC_ILLEGAL:   illegal_clear <= 1'b1;
          ADDRESS_OVERDUE_LIMIT: overdue_limit <= reg_wdata[15:0];
          ADDRESS_IMG_NEXT_LINE: next_line_write <= 1'b1;
          ADDRESS_IMG_STATUS:    status_clear <= 1'b1;
          default: ;
        endcase
      end
    end
  end

endmodule
