module uacr_tracker
  import uacr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        run,
  input  logic [8:0]  phase,
  input  logic [10:0] period,
  input  logic        fill_write,
  input  logic [8:0]  fill_addr,
  input  logic        commit_armed,
  input  logic [2:0]  commit_fields,
  input  logic [4:0]  commit_path,
  input  logic [31:0] commit_delay,
  input  logic [31:0] commit_rate,
  input  logic [31:0] commit_step,
  output logic        commit_applied,
  output logic [31:0] ev_delay_limit,
  output logic [31:0] ev_rate_limit,
  output logic        pointer_valid,
  output logic [10:0] pointer_sample,
  output logic [15:0] pointer_mu,
  output logic [4:0]  pointer_slot
);

  logic        rst_n;

  // memory port
  logic        mem_req;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  // request decode
  logic [8:0]  pointer_offset;
  logic        pointer_read;
  logic [4:0]  pointer_path;
  logic [8:0]  update_offset;
  logic        in_update;
  logic [5:0]  update_slot;
  logic [4:0]  update_path;
  logic        read_state;
  logic        read_step;

  // request pipelines
  logic [2:0]      pointer_pipe;
  logic [2:0][4:0] pointer_slot_pipe;
  logic [2:0]      update_pipe;
  logic [2:0][4:0] update_path_pipe;
  logic            load_a;
  logic            load_b;
  logic            load_c;
  logic            write_state;
  logic            write_step;

  // commit
  logic        commit_taken;
  logic [10:0] sample_next;
  logic        commit_load;
  logic [31:0] delay_clamped;
  logic        delay_clamp_hit;
  logic [31:0] rate_clamped;
  logic        rate_clamp_hit;
  logic [31:0] commit_pointer_q;
  logic        commit_delay_hit_q;
  logic [31:0] commit_rate_q;
  logic        commit_rate_hit_q;

  // update stages
  logic        gclk_a;
  logic        gclk_b;
  logic        gclk_c;
  logic        gclk_commit;
  logic [31:0] a_pointer_sum;
  logic [31:0] a_pointer_step;
  logic [31:0] a_rate;
  logic [4:0]  a_path;
  logic [10:0] distance;
  logic        distance_hit;
  logic [31:0] b_pointer;
  logic        b_delay_hit;
  logic [33:0] b_rate_sum;
  logic [31:0] b_step;
  logic [4:0]  b_path;
  logic        rate_above;
  logic        rate_below;
  logic        commit_here;
  logic [31:0] c_pointer;
  logic [31:0] c_rate;
  logic [31:0] c_step;
  logic        c_delay_hit;
  logic        c_rate_hit;
  logic        c_commit;
  logic [4:0]  c_path;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Farrow pass, slot j at phase 8 + j reads path 8 (j mod 4) + j div 4
  assign pointer_offset = phase - PHASE_POINTER_READ;
  assign pointer_read = run & (pointer_offset < 9'd32);
  assign pointer_path = {pointer_offset[1:0], pointer_offset[4:2]};

  // update pass, four cycles per slot from phase 128
  assign update_offset = phase - PHASE_UPDATE;
  assign in_update = run & (update_offset < 9'd132);
  assign update_slot = update_offset[7:2];
  assign update_path = {update_slot[1:0], update_slot[4:2]};
  assign read_state = in_update & ~update_slot[5] & (update_offset[1:0] == 2'd0);
  assign read_step = in_update & ~update_slot[5] & (update_offset[1:0] == 2'd1);

  always_comb begin
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_addr = 6'd0;
    mem_wdata = 64'd0;
    if (fill_write) begin
      mem_req = fill_addr[8:6] == 3'd0;
      mem_we = 1'b1;
      mem_addr = fill_addr[5:0];
      if (!fill_addr[5]) begin
        mem_wdata = {POINTER_RESET, RATE_RESET};
      end
    end else if (pointer_read) begin
      mem_req = 1'b1;
      mem_addr = {1'b0, pointer_path};
    end else if (read_state) begin
      mem_req = 1'b1;
      mem_addr = {1'b0, update_path};
    end else if (read_step) begin
      mem_req = 1'b1;
      mem_addr = {1'b1, update_path};
    end else if (write_state) begin
      mem_req = 1'b1;
      mem_we = 1'b1;
      mem_addr = {1'b0, c_path};
      mem_wdata = {c_pointer, c_rate};
    end else if (write_step) begin
      mem_req = 1'b1;
      mem_we = 1'b1;
      mem_addr = {1'b1, c_path};
      mem_wdata = {c_step, 32'd0};
    end
  end

  uacr_tracker_ram u_memory (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (mem_req),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // read data arrive three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_pipe <= '0;
      update_pipe <= '0;
      load_b <= 1'b0;
      load_c <= 1'b0;
      write_state <= 1'b0;
      write_step <= 1'b0;
    end else begin
      pointer_pipe <= {pointer_pipe[1:0], pointer_read};
      update_pipe <= {update_pipe[1:0], read_state};
      load_b <= load_a;
      load_c <= load_b;
      write_state <= load_c;
      write_step <= write_state;
    end
  end

  always_ff @(posedge clk) begin
    pointer_slot_pipe <= {pointer_slot_pipe[1:0], pointer_offset[4:0]};
    update_path_pipe <= {update_path_pipe[1:0], update_path};
  end

  assign pointer_valid = pointer_pipe[2];
  assign pointer_slot = pointer_slot_pipe[2];
  assign pointer_sample = mem_rdata[63:53];
  assign pointer_mu = mem_rdata[52:37];
  assign load_a = update_pipe[2];

  // commit taken at the start of the update pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_taken <= 1'b0;
      commit_applied <= 1'b0;
    end else begin
      if (run && phase == PHASE_UPDATE) begin
        if (commit_armed) begin
          commit_taken <= 1'b1;
        end
      end else if (write_step && c_commit) begin
        commit_taken <= 1'b0;
      end
      commit_applied <= write_step & c_commit;
    end
  end

  // sample number of the next period, loaded before the pass first reads it
  always_ff @(posedge clk) begin
    if (run && phase == PHASE_UPDATE) begin
      sample_next <= period + 11'd1;
    end
  end

  always_comb begin
    delay_clamped = commit_delay;
    delay_clamp_hit = 1'b0;
    if (commit_delay < DELAY_MIN) begin
      delay_clamped = DELAY_MIN;
      delay_clamp_hit = 1'b1;
    end else if (commit_delay > DELAY_MAX) begin
      delay_clamped = DELAY_MAX;
      delay_clamp_hit = 1'b1;
    end
  end

  always_comb begin
    rate_clamped = commit_rate;
    rate_clamp_hit = 1'b0;
    if (commit_rate < RATE_MIN) begin
      rate_clamped = RATE_MIN;
      rate_clamp_hit = 1'b1;
    end else if (commit_rate > RATE_MAX) begin
      rate_clamped = RATE_MAX;
      rate_clamp_hit = 1'b1;
    end
  end

  assign commit_load = run & (phase == PHASE_UPDATE + 9'd1) & commit_taken;

  uacr_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_load),
    .test_enable (scan_en),
    .gclk        (gclk_commit)
  );

  // the commit copies and the update stages have no reset, because each is loaded before anything reads it
  always_ff @(posedge gclk_commit) begin
    if (commit_load) begin
      commit_pointer_q <= {sample_next, 21'd0} - delay_clamped;
      commit_delay_hit_q <= delay_clamp_hit;
      commit_rate_q <= rate_clamped;
      commit_rate_hit_q <= rate_clamp_hit;
    end
  end

  // stage a: pointer and rate
  uacr_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gclk        (gclk_a)
  );

  always_ff @(posedge gclk_a) begin
    if (load_a) begin
      a_pointer_sum <= mem_rdata[63:32] + {9'd0, mem_rdata[31:9]};
      a_pointer_step <= {mem_rdata[63:53] + 11'd1, mem_rdata[52:32]};
      a_rate <= mem_rdata[31:0];
      a_path <= update_path_pipe[2];
    end
  end

  // stage b: delay limit and rate step
  // R + S is formed in 34 bits, so a large step is limited instead of wrapping
  assign distance = sample_next - a_pointer_sum[31:21];
  assign distance_hit = (distance == 11'd0) | (distance == 11'd1) | (distance == 11'h7FF);

  uacr_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gclk        (gclk_b)
  );

  always_ff @(posedge gclk_b) begin
    if (load_b) begin
      b_pointer <= distance_hit ? a_pointer_step : a_pointer_sum;
      b_delay_hit <= distance_hit;
      b_rate_sum <= {2'b00, a_rate} + {{2{mem_rdata[63]}}, mem_rdata[63:32]};
      b_step <= mem_rdata[63:32];
      b_path <= a_path;
    end
  end

  // stage c: rate limit and commit
  assign rate_above = $signed(b_rate_sum) > $signed({2'b00, RATE_MAX});
  assign rate_below = $signed(b_rate_sum) < $signed({2'b00, RATE_MIN});
  assign commit_here = commit_taken & (b_path == commit_path);

  uacr_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (load_c),
    .test_enable (scan_en),
    .gclk        (gclk_c)
  );

  always_ff @(posedge gclk_c) begin
    if (load_c) begin
      // a limit met by the update is reported even where the load replaces the field
      if (commit_here && commit_fields[0]) begin
        c_pointer <= commit_pointer_q;
        c_delay_hit <= b_delay_hit | commit_delay_hit_q;
      end else begin
        c_pointer <= b_pointer;
        c_delay_hit <= b_delay_hit;
      end
      if (commit_here && commit_fields[1]) begin
        c_rate <= commit_rate_q;
        c_rate_hit <= rate_above | rate_below | commit_rate_hit_q;
      end else if (rate_above) begin
        c_rate <= RATE_MAX;
        c_rate_hit <= 1'b1;
      end else if (rate_below) begin
        c_rate <= RATE_MIN;
        c_rate_hit <= 1'b1;
      end else begin
        c_rate <= b_rate_sum[31:0];
        c_rate_hit <= 1'b0;
      end
      if (commit_here && commit_fields[2]) begin
        c_step <= commit_step;
      end else begin
        c_step <= b_step;
      end
      c_commit <= commit_here;
      c_path <= b_path;
    end
  end

  // limit events, one cycle with the pointer write
  for (genvar p = 0; p < 32; p++) begin : gen_event
    assign ev_delay_limit[p] = write_state & c_delay_hit & (c_path == 5'(p));
    assign ev_rate_limit[p] = write_state & c_rate_hit & (c_path == 5'(p));
  end

endmodule
