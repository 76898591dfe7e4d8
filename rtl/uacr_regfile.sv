module uacr_regfile (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mb_req,
  input  logic        mb_write,
  input  logic [7:0]  mb_addr,
  input  logic [31:0] mb_wdata,
  output logic        mb_ack,
  output logic [31:0] mb_rdata,
  output logic        core_busy,
  input  logic        fill_done,
  output logic [4:0]  cfg_scale,
  output logic [15:0] cfg_frame_len_next,
  output logic [63:0] cfg_channel_map,
  output logic        commit_armed,
  output logic [2:0]  commit_fields,
  output logic [4:0]  commit_path,
  output logic [31:0] commit_delay,
  output logic [31:0] commit_rate,
  output logic [31:0] commit_step,
  input  logic        commit_applied,
  input  logic        ev_tx_underrun,
  input  logic        ev_frame_short,
  input  logic        ev_frame_long,
  input  logic        ev_frame_late,
  input  logic [31:0] ev_delay_limit,
  input  logic [31:0] ev_rate_limit,
  input  logic        ev_set_start,
  input  logic        ev_frame_swap
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCALE = 8'h01;
  localparam logic [7:0] ADDR_FRAME_LEN = 8'h02;
  localparam logic [7:0] ADDR_CHANNEL_MAP_LO = 8'h03;
  localparam logic [7:0] ADDR_CHANNEL_MAP_HI = 8'h04;
  localparam logic [7:0] ADDR_PATH_SEL = 8'h08;
  localparam logic [7:0] ADDR_PATH_DELAY = 8'h09;
  localparam logic [7:0] ADDR_PATH_RATE = 8'h0a;
  localparam logic [7:0] ADDR_PATH_STEP = 8'h0b;
  localparam logic [7:0] ADDR_PATH_COMMIT = 8'h0c;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_UNDERRUN_COUNT = 8'h11;
  localparam logic [7:0] ADDR_DELAY_LIMIT = 8'h12;
  localparam logic [7:0] ADDR_RATE_LIMIT = 8'h13;
  localparam logic [7:0] ADDR_SET_COUNT = 8'h14;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h15;

  localparam logic [31:0] BLOCK_ID = 32'h5541_4352;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_ACCESS,
    SERVE_ACK,
    SERVE_RELEASE
  } serve_state_t;

  serve_state_t serve_state_q;
  logic         rst_n;
  logic         request_sync;
  logic         request_seen_low_q;
  logic         request_dropped_q;
  logic         command_write_q;
  logic [7:0]   command_addr_q;
  logic [31:0]  command_wdata_q;
  logic         commit_blocked;
  logic         access_done;
  logic         write_strobe;
  logic [31:0]  read_value;

  logic [4:0]   scale_q;
  logic [15:0]  frame_len_q;
  logic [31:0]  channel_map_lo_q;
  logic [31:0]  channel_map_hi_q;
  logic [4:0]   path_sel_q;
  logic [31:0]  path_delay_q;
  logic [31:0]  path_rate_q;
  logic [31:0]  path_step_q;
  logic [3:0]   status_q;
  logic [15:0]  underrun_count_q;
  logic [31:0]  delay_limit_q;
  logic [31:0]  rate_limit_q;
  logic [31:0]  set_count_q;
  logic [15:0]  frame_count_q;
  logic         accept;
  logic         commit_write;
  logic         event_any;
  logic         command_gclk;
  logic         response_gclk;
  logic         config_gclk;
  logic         commit_gclk;
  logic         status_gclk;
  logic         count_gclk;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // request synchronizer, starts high so that a request cut by a reset is never served
  uacr_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mb_req),
    .q     (request_sync)
  );

  // core status towards the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b1;
    end else if (fill_done) begin
      core_busy <= 1'b0;
    end
  end

  // mailbox sequence
  assign commit_blocked = command_write_q && (command_addr_q == ADDR_PATH_COMMIT) && commit_armed;
  assign access_done = (serve_state_q == SERVE_ACCESS) && !commit_blocked;
  assign write_strobe = access_done && command_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state_q <= SERVE_IDLE;
      request_seen_low_q <= 1'b0;
      request_dropped_q <= 1'b0;
      mb_ack <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_seen_low_q <= 1'b1;
      end
      case (serve_state_q)
        SERVE_IDLE: begin
          request_dropped_q <= 1'b0;
          if (request_sync && request_seen_low_q && !core_busy) begin
            serve_state_q <= SERVE_ACCESS;
          end
        end
        // a request withdrawn by a ring reset is still carried out, but never acknowledged
        SERVE_ACCESS: begin
          if (!request_sync) begin
            request_dropped_q <= 1'b1;
          end
          if (!commit_blocked) begin
            if (request_dropped_q || !request_sync) begin
              serve_state_q <= SERVE_IDLE;
            end else begin
              serve_state_q <= SERVE_ACK;
            end
          end
        end
        SERVE_ACK: begin
          if (request_sync) begin
            mb_ack <= 1'b1;
            serve_state_q <= SERVE_RELEASE;
          end else begin
            serve_state_q <= SERVE_IDLE;
          end
        end
        SERVE_RELEASE: begin
          if (!request_sync) begin
            mb_ack <= 1'b0;
            serve_state_q <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state_q <= SERVE_IDLE;
        end
      endcase
    end
  end

  // bundle copy and response word
  assign accept = (serve_state_q == SERVE_IDLE) && request_sync && request_seen_low_q && !core_busy;

  uacr_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    command_write_q <= mb_write;
    command_addr_q <= mb_addr;
    command_wdata_q <= mb_wdata;
  end

  uacr_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    mb_rdata <= command_write_q ? 32'd0 : read_value;
  end

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (command_addr_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_SCALE: read_value = {27'd0, scale_q};
      ADDR_FRAME_LEN: read_value = {16'd0, frame_len_q};
      ADDR_CHANNEL_MAP_LO: read_value = channel_map_lo_q;
      ADDR_CHANNEL_MAP_HI: read_value = channel_map_hi_q;
      ADDR_PATH_SEL: read_value = {27'd0, path_sel_q};
      ADDR_PATH_DELAY: read_value = path_delay_q;
      ADDR_PATH_RATE: read_value = path_rate_q;
      ADDR_PATH_STEP: read_value = path_step_q;
      ADDR_STATUS: read_value = {23'd0, commit_armed, 4'd0, status_q};
      ADDR_UNDERRUN_COUNT: read_value = {16'd0, underrun_count_q};
      ADDR_DELAY_LIMIT: read_value = delay_limit_q;
      ADDR_RATE_LIMIT: read_value = rate_limit_q;
      ADDR_SET_COUNT: read_value = set_count_q;
      ADDR_FRAME_COUNT: read_value = {16'd0, frame_count_q};
      default: read_value = 32'd0;
    endcase
  end

  // Configuration registers, clocked by writes only. The gates of registers with a reset value also pass the
  // clock in reset, because a simulator applies an asynchronous reset only on its edge or a clock edge, and a
  // reset that is low from time zero has no edge.
  uacr_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (write_strobe | ~rst_n),
    .test_enable (scan_en),
    .gclk        (config_gclk)
  );

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_q <= 5'd15;
      channel_map_lo_q <= 32'he4e4_e4e4;
      channel_map_hi_q <= 32'he4e4_e4e4;
      path_sel_q <= 5'd0;
      path_delay_q <= 32'h0040_0000;
      path_rate_q <= 32'h4000_0000;
      path_step_q <= 32'd0;
    end else begin
      case (command_addr_q)
        ADDR_SCALE: scale_q <= command_wdata_q[4:0];
        ADDR_CHANNEL_MAP_LO: channel_map_lo_q <= command_wdata_q;
        ADDR_CHANNEL_MAP_HI: channel_map_hi_q <= command_wdata_q;
        ADDR_PATH_SEL: path_sel_q <= command_wdata_q[4:0];
        ADDR_PATH_DELAY: path_delay_q <= command_wdata_q;
        ADDR_PATH_RATE: path_rate_q <= command_wdata_q;
        ADDR_PATH_STEP: path_step_q <= command_wdata_q;
        default: ;
      endcase
    end
  end

  // the sequencer decides the frame boundary on the length that the register will hold in the next cycle
  assign cfg_frame_len_next = (write_strobe && (command_addr_q == ADDR_FRAME_LEN)) ? command_wdata_q[15:0]
                                                                                    : frame_len_q;

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_q <= 16'd480;
    end else begin
      frame_len_q <= cfg_frame_len_next;
    end
  end

  assign cfg_scale = scale_q;
  assign cfg_channel_map = {channel_map_hi_q, channel_map_lo_q};

  // commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
    end else if (commit_write) begin
      commit_armed <= 1'b1;
    end else if (commit_applied) begin
      commit_armed <= 1'b0;
    end
  end

  assign commit_write = write_strobe && (command_addr_q == ADDR_PATH_COMMIT) && (command_wdata_q[2:0] != 3'd0);

  uacr_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_write),
    .test_enable (scan_en),
    .gclk        (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    commit_fields <= command_wdata_q[2:0];
    commit_path <= path_sel_q;
    commit_delay <= path_delay_q;
    commit_rate <= path_rate_q;
    commit_step <= path_step_q;
  end

  // status and limits, where an event in the cycle of a clearing write wins
  assign event_any = ev_tx_underrun | ev_frame_short | ev_frame_long | ev_frame_late | (|ev_delay_limit) |
                     (|ev_rate_limit);

  uacr_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (write_strobe | event_any | ~rst_n),
    .test_enable (scan_en),
    .gclk        (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 4'd0;
      delay_limit_q <= 32'd0;
      rate_limit_q <= 32'd0;
      underrun_count_q <= 16'd0;
    end else begin
      if (write_strobe && (command_addr_q == ADDR_STATUS)) begin
        status_q <= (status_q & ~command_wdata_q[3:0]) | {ev_frame_late, ev_frame_long, ev_frame_short, ev_tx_underrun};
      end else begin
        status_q <= status_q | {ev_frame_late, ev_frame_long, ev_frame_short, ev_tx_underrun};
      end

      if (write_strobe && (command_addr_q == ADDR_DELAY_LIMIT)) begin
        delay_limit_q <= (delay_limit_q & ~command_wdata_q) | ev_delay_limit;
      end else begin
        delay_limit_q <= delay_limit_q | ev_delay_limit;
      end

      if (write_strobe && (command_addr_q == ADDR_RATE_LIMIT)) begin
        rate_limit_q <= (rate_limit_q & ~command_wdata_q) | ev_rate_limit;
      end else begin
        rate_limit_q <= rate_limit_q | ev_rate_limit;
      end

      if (write_strobe && (command_addr_q == ADDR_UNDERRUN_COUNT)) begin
        underrun_count_q <= {15'd0, ev_tx_underrun};
      end else if (ev_tx_underrun && (underrun_count_q != 16'hffff)) begin
        underrun_count_q <= underrun_count_q + 16'd1;
      end
    end
  end

  // counters
  uacr_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (ev_set_start | ev_frame_swap | ~rst_n),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      set_count_q <= 32'd0;
      frame_count_q <= 16'd0;
    end else begin
      if (ev_set_start) begin
        set_count_q <= set_count_q + 32'd1;
      end

      if (ev_frame_swap) begin
        frame_count_q <= frame_count_q + 16'd1;
      end
    end
  end

endmodule
