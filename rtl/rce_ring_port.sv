// Register ring node: a 24-cycle delay line that executes frames addressed to it.
module rce_ring_port (
  input  logic        clk,              // clk_ring
  input  logic        rst_n,            // ring reset, synchronized
  input  logic        line_rst_n,       // clk_line reset, synchronized in its own clock

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // REQUEST TO CLK_LINE
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  localparam int NODE_DELAY = 24;
  // An access stays open until its frame has left the node, 29 cycles after the decision at byte 1,
  // so a later read can never overwrite a reply that is still to be sent.
  localparam logic [4:0] FRAME_HOLD = 5'(NODE_DELAY + 5);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_COLLECT,     // address and data bytes arriving
    ACCESS_REQUEST,     // request high, waiting for the acknowledge
    ACCESS_RELEASE      // request low, waiting for the acknowledge to fall
  } access_state_t;

  logic             active;
  logic [NODE_DELAY-1:0] stage_frame;
  logic [NODE_DELAY-1:0] stage_reply;
  logic [NODE_DELAY-1:0] stage_head;  // byte 1 of the frame that this node executed, as it moves
  logic [7:0]       stage_data [NODE_DELAY];
  logic [3:0]       byte_index;       // index of the byte in stage 0
  logic [3:0]       incoming_index;
  logic             line_ready;
  logic             line_ready_rst_n;
  logic             acknowledge_seen;

  logic             decide;
  logic [7:0]       hop;
  logic [7:0]       command;
  logic             execute;
  logic             decrement;
  logic [7:0]       hop_out;
  logic [7:0]       command_out;

  access_state_t    access_state;
  logic [4:0]       hold;
  logic             open;
  logic             reply_frame;      // the frame arriving is an executed read
  logic [3:0][7:0]  reply_data;       // byte 3 goes out first
  logic [1:0]       reply_index;
  logic             withdraw;

  // CLEARS AND HANDSHAKE SYNCHRONIZERS
  // The clk_line reset resets this synchronizer, so line_ready falls with it and no frame is executed while the
  // clk_line side is in reset. line_ready rises two ring clock edges after both resets are released.
  assign line_ready_rst_n = rst_n && line_rst_n;

  rce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_line_ready_sync (
    .clk   (clk),
    .rst_n (line_ready_rst_n),
    .d     (1'b1),
    .q     (line_ready)
  );

  rce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // ACTIVATION
  // The node leaves its reset as a wire and turns active only between two frames.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!ring_in_frame) begin
      active <= 1'b1;
    end
  end

  // FRAME DECODE
  assign incoming_index = !stage_frame[0] ? 4'd0
                        : (byte_index == 4'd15) ? byte_index
                        : byte_index + 1'b1;
  assign decide = stage_frame[0] && byte_index == 4'd1;
  assign hop = stage_data[1];
  assign command = stage_data[0];
  assign open = access_state != ACCESS_IDLE || hold != 5'd0;
  assign execute = decide && !command[7] && hop == 8'd0 && line_ready && !open;
  assign decrement = decide && !command[7] && !execute;
  assign hop_out = decrement ? hop - 1'b1 : hop;
  assign command_out = execute ? (command | 8'h80) : command;

  // WITHDRAWAL
  // A read whose access line_ready ends before its value is back is withdrawn: its hop count and command bytes are
  // rewritten in the delay line as those of a frame that this node did not execute (hop count 0 decremented to 255,
  // acknowledge 0), and its reply is not sent, so bytes 4 to 7 leave as they arrived. A read completes within the
  // node's delay, so both bytes are still inside when its access is cut; the rewrite applies only while byte 0 is
  // not yet in the last stage, so a frame is never left half rewritten.
  assign withdraw = !line_ready && !request_write
                 && (access_state == ACCESS_COLLECT || access_state == ACCESS_REQUEST)
                 && |stage_head[NODE_DELAY-3:1];

  // DELAY LINE
  // The hop and command bytes are rewritten in place as they move from stages 1 and 0, and again where they stand
  // when a read is withdrawn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_frame <= '0;
      stage_reply <= '0;
      stage_head <= '0;
      byte_index <= '0;
      for (int i = 0; i < NODE_DELAY; i++) begin
        stage_data[i] <= '0;
      end
    end else begin
      stage_frame <= {stage_frame[NODE_DELAY-2:0], active && ring_in_frame};
      if (withdraw) begin
        stage_reply <= '0;
      end else begin
        stage_reply <= {stage_reply[NODE_DELAY-2:0], active && ring_in_frame && reply_frame && incoming_index[3:2] == 2'b01};
      end
      stage_head <= {stage_head[NODE_DELAY-2:1], execute, 1'b0};
      byte_index <= incoming_index;
      stage_data[0] <= ring_in_data;
      stage_data[1] <= command_out;
      stage_data[2] <= hop_out;
      for (int i = 3; i < NODE_DELAY; i++) begin
        stage_data[i] <= stage_data[i-1];
      end
      if (withdraw) begin
        for (int i = 2; i < NODE_DELAY - 1; i++) begin
          if (stage_head[i-1]) begin
            stage_data[i] <= {1'b0, stage_data[i-1][6:0]};
            stage_data[i+1] <= 8'hFF;
          end
        end
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      request <= 1'b0;
      hold <= '0;
      reply_frame <= 1'b0;
    end else begin
      if (execute) begin
        hold <= FRAME_HOLD;
      end else if (hold != 5'd0) begin
        hold <= hold - 1'b1;
      end

      if (execute) begin
        reply_frame <= !command[0];
      end else if (!ring_in_frame || withdraw) begin
        reply_frame <= 1'b0;
      end

      if (!line_ready) begin
        access_state <= ACCESS_IDLE;
        request <= 1'b0;
      end else begin
        case (access_state)
          ACCESS_IDLE: begin
            if (execute) begin
              access_state <= ACCESS_COLLECT;
            end
          end
          ACCESS_COLLECT: begin
            if (!stage_frame[0]) begin
              access_state <= ACCESS_IDLE;
            end else if ((byte_index == 4'd3 && !request_write) || byte_index == 4'd7) begin
              request <= 1'b1;
              access_state <= ACCESS_REQUEST;
            end
          end
          ACCESS_REQUEST: begin
            if (acknowledge_seen) begin
              request <= 1'b0;
              access_state <= ACCESS_RELEASE;
            end
          end
          ACCESS_RELEASE: begin
            if (!acknowledge_seen) begin
              access_state <= ACCESS_IDLE;
            end
          end
        endcase
      end
    end
  end

  // REQUEST FIELDS
  // Loaded only when an access opens and while it collects, so they hold still while the request crosses. They
  // have no reset: a ring reset that drops the request leaves them as the clk_line side may still capture them.
  always_ff @(posedge clk) begin
    if (execute) begin
      request_write <= command[0];
    end
    if (access_state == ACCESS_COLLECT && stage_frame[0]) begin
      case (byte_index)
        4'd2: request_address[15:8] <= stage_data[0];
        4'd3: request_address[7:0] <= stage_data[0];
        4'd4: request_wdata[31:24] <= stage_data[0];
        4'd5: request_wdata[23:16] <= stage_data[0];
        4'd6: request_wdata[15:8] <= stage_data[0];
        4'd7: request_wdata[7:0] <= stage_data[0];
        default: ;
      endcase
    end
  end

  // REPLY DATA
  // Cleared when a read is executed and loaded when its value is back. A read whose value is not back when its
  // access ends is withdrawn (see WITHDRAWAL), so these bytes are sent only for a read whose value they hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_data <= '0;
    end else if (execute) begin
      reply_data <= '0;
    end else if (access_state == ACCESS_REQUEST && acknowledge_seen && !request_write && line_ready) begin
      reply_data <= acknowledge_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_index <= '0;
    end else if (stage_reply[NODE_DELAY-1]) begin
      reply_index <= reply_index + 1'b1;
    end else begin
      reply_index <= '0;
    end
  end

  // OUTPUT
  // While the node is not active the ring passes straight through.
  always_comb begin
    if (!active) begin
      ring_out_frame = ring_in_frame;
      ring_out_data = ring_in_data;
    end else begin
      ring_out_frame = stage_frame[NODE_DELAY-1];
      if (stage_reply[NODE_DELAY-1]) begin
        ring_out_data = reply_data[2'd3 - reply_index];
      end else begin
        ring_out_data = stage_data[NODE_DELAY-1];
      end
    end
  end

endmodule
