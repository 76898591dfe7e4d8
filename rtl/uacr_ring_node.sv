module uacr_ring_node #(
  parameter logic [4:0] RING_NODE = 5'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        mb_req,
  output logic        mb_write,
  output logic [7:0]  mb_addr,
  output logic [31:0] mb_wdata,
  input  logic        mb_ack,
  input  logic [31:0] mb_rdata,
  input  logic        core_busy
);

  localparam int BUFFER_DEPTH = 6;
  localparam logic [2:0] SYNC_IDLE_BYTES = 3'd5;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h01;

  typedef enum logic [1:0] {
    MAILBOX_IDLE,
    MAILBOX_WAIT_LOW,
    MAILBOX_WAIT_ACK
  } mailbox_state_t;

  logic           ack_sync;
  logic           busy_sync;

  logic           synced_q;
  logic [2:0]     idle_run_q;
  logic [7:0]     in_q;
  logic [2:0]     position_q;
  logic           take_q;
  logic           accept_q;
  logic           pending_q;
  logic           is_header;
  logic           my_header;
  logic           take_off;
  logic           request_complete;
  logic [2:0]     position_next;

  mailbox_state_t mailbox_state_q;
  logic           response_ready_q;
  logic           response_active_q;
  logic [2:0]     response_index_q;
  logic [7:0]     response_status_q;
  logic [31:0]    response_data_q;
  logic [7:0]     response_header;
  logic [7:0]     response_byte;
  logic           response_start;
  logic           response_end;

  logic [7:0]     middle_q;
  logic           middle_packet_q;
  logic           middle_header_q;

  logic [7:0]     buffer_q [BUFFER_DEPTH];
  logic [2:0]     buffer_count_q;
  logic           buffer_push;
  logic           buffer_pop;
  logic [2:0]     buffer_slot;
  logic [7:0]     out_next;

  // core-domain handshake inputs, both start high
  uacr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (mb_ack),
    .q     (ack_sync)
  );

  uacr_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // After a ring reset the node may be inside a packet. It decodes nothing and forwards only idle bytes until
  // five zero bytes in a row have arrived, which always end between packets.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      synced_q <= 1'b0;
      idle_run_q <= 3'd0;
    end else if (!synced_q) begin
      if (ring_in == 8'd0) begin
        idle_run_q <= idle_run_q + 3'd1;
        synced_q <= (idle_run_q == SYNC_IDLE_BYTES - 3'd1);
      end else begin
        idle_run_q <= 3'd0;
      end
    end
  end

  // input register and packet position (0: header or idle, 1 to 5: packet byte)
  assign is_header = synced_q && (position_q == 3'd0) && in_q[7];
  assign my_header = is_header && !in_q[6] && (in_q[4:0] == RING_NODE);
  assign take_off = my_header || ((position_q != 3'd0) && take_q);
  assign request_complete = (position_q == 3'd5) && accept_q;

  always_comb begin
    if (is_header) begin
      position_next = 3'd1;
    end else if ((position_q != 3'd0) && (position_q != 3'd5)) begin
      position_next = position_q + 3'd1;
    end else begin
      position_next = 3'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_q <= 8'd0;
      position_q <= 3'd0;
      take_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      in_q <= ring_in;
      position_q <= position_next;
      if (position_q == 3'd0) begin
        take_q <= my_header;
        accept_q <= my_header && !pending_q;
      end
    end
  end

  // request bundle, loaded straight from the pins one byte ahead of the parser so that
  // it is complete one cycle before the request is raised
  always_ff @(posedge ring_clk) begin
    if (my_header && !pending_q) begin
      mb_write <= in_q[5];
      mb_addr <= ring_in;
    end
    if (accept_q && (position_q == 3'd1)) begin
      mb_wdata[7:0] <= ring_in;
    end
    if (accept_q && (position_q == 3'd2)) begin
      mb_wdata[15:8] <= ring_in;
    end
    if (accept_q && (position_q == 3'd3)) begin
      mb_wdata[23:16] <= ring_in;
    end
    if (accept_q && (position_q == 3'd4)) begin
      mb_wdata[31:24] <= ring_in;
    end
  end

  // mailbox and response status
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mailbox_state_q <= MAILBOX_IDLE;
      mb_req <= 1'b0;
      pending_q <= 1'b0;
      response_ready_q <= 1'b0;
      response_status_q <= STATUS_DONE;
      response_data_q <= 32'd0;
    end else begin
      if (my_header && !pending_q) begin
        pending_q <= 1'b1;
      end else if (response_end) begin
        pending_q <= 1'b0;
      end

      if (response_end) begin
        response_ready_q <= 1'b0;
      end

      case (mailbox_state_q)
        MAILBOX_IDLE: begin
          if (request_complete) begin
            if (busy_sync) begin
              response_status_q <= STATUS_CORE_RESET;
              response_data_q <= 32'd0;
              response_ready_q <= 1'b1;
            end else if (!ack_sync) begin
              mb_req <= 1'b1;
              mailbox_state_q <= MAILBOX_WAIT_ACK;
            end else begin
              mailbox_state_q <= MAILBOX_WAIT_LOW;
            end
          end
        end
        MAILBOX_WAIT_LOW: begin
          if (busy_sync) begin
            response_status_q <= STATUS_CORE_RESET;
            response_data_q <= 32'd0;
            response_ready_q <= 1'b1;
            mailbox_state_q <= MAILBOX_IDLE;
          end else if (!ack_sync) begin
            mb_req <= 1'b1;
            mailbox_state_q <= MAILBOX_WAIT_ACK;
          end
        end
        MAILBOX_WAIT_ACK: begin
          if (busy_sync) begin
            mb_req <= 1'b0;
            response_status_q <= STATUS_CORE_RESET;
            response_data_q <= 32'd0;
            response_ready_q <= 1'b1;
            mailbox_state_q <= MAILBOX_IDLE;
          end else if (ack_sync) begin
            mb_req <= 1'b0;
            response_status_q <= STATUS_DONE;
            response_data_q <= mb_rdata;
            response_ready_q <= 1'b1;
            mailbox_state_q <= MAILBOX_IDLE;
          end
        end
        default: begin
          mailbox_state_q <= MAILBOX_IDLE;
        end
      endcase
    end
  end

  // second stage: requests for this node leave as idle bytes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      middle_q <= 8'd0;
      middle_packet_q <= 1'b0;
      middle_header_q <= 1'b0;
    end else begin
      middle_q <= (take_off || !synced_q) ? 8'd0 : in_q;
      middle_packet_q <= synced_q && !take_off && ((position_q != 3'd0) || in_q[7]);
      middle_header_q <= is_header && !take_off;
    end
  end

  // response bytes
  assign response_header = {2'b11, mb_write, RING_NODE};

  always_comb begin
    case (response_index_q)
      3'd1: response_byte = response_status_q;
      3'd2: response_byte = response_data_q[7:0];
      3'd3: response_byte = response_data_q[15:8];
      3'd4: response_byte = response_data_q[23:16];
      3'd5: response_byte = response_data_q[31:24];
      default: response_byte = response_header;
    endcase
  end

  // output selection
  // a response starts only between packets and with the buffer empty, which bounds the buffer at six bytes
  assign response_start = !response_active_q && (buffer_count_q == 3'd0) && response_ready_q && (!middle_packet_q || middle_header_q);
  assign response_end = response_active_q && (response_index_q == 3'd5);

  always_comb begin
    out_next = middle_q;
    buffer_pop = 1'b0;
    buffer_push = 1'b0;
    if (response_active_q) begin
      out_next = response_byte;
      buffer_push = middle_packet_q;
    end else if (buffer_count_q != 3'd0) begin
      out_next = buffer_q[0];
      buffer_pop = 1'b1;
      buffer_push = middle_packet_q;
    end else if (response_start) begin
      out_next = response_header;
      buffer_push = middle_packet_q;
    end
  end

  assign buffer_slot = buffer_pop ? buffer_count_q - 3'd1 : buffer_count_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_active_q <= 1'b0;
      response_index_q <= 3'd0;
      buffer_count_q <= 3'd0;
      ring_out <= 8'd0;
    end else begin
      ring_out <= out_next;
      if (response_start) begin
        response_active_q <= 1'b1;
        response_index_q <= 3'd1;
      end else if (response_end) begin
        response_active_q <= 1'b0;
        response_index_q <= 3'd0;
      end else if (response_active_q) begin
        response_index_q <= response_index_q + 3'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count_q <= buffer_count_q + 3'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count_q <= buffer_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (buffer_pop) begin
      for (int slot = 0; slot < BUFFER_DEPTH - 1; slot++) begin
        buffer_q[slot] <= buffer_q[slot + 1];
      end
    end
    if (buffer_push) begin
      buffer_q[buffer_slot] <= middle_q;
    end
  end

endmodule
