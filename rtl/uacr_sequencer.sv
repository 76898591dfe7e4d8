module uacr_sequencer
  import uacr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_end,
  input  logic [15:0] cfg_frame_len,
  input  logic        frame_complete,
  output logic        run,
  output logic [8:0]  phase,
  output logic        run_ahead,
  output logic [8:0]  phase_ahead,
  output logic [10:0] period,
  output logic        half,
  output logic [15:0] frame_index,
  output logic        frame_swap,
  output logic        ev_set_start,
  output logic        ev_frame_swap,
  output logic        ev_frame_late
);

  logic        period_end;
  logic [16:0] index_next;
  logic        frame_end;

  // lookahead counter, one cycle ahead of the phase that every unit sees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ahead <= 1'b0;
      phase_ahead <= 9'd0;
    end else begin
      if (fill_end) begin
        run_ahead <= 1'b1;
      end
      if (run_ahead) begin
        if (phase_ahead == PHASE_LAST) begin
          phase_ahead <= 9'd0;
        end else begin
          phase_ahead <= phase_ahead + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      phase <= 9'd0;
    end else begin
      run <= run_ahead;
      phase <= phase_ahead;
    end
  end

  assign period_end = run & (phase == PHASE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= 11'd0;
    end else if (period_end) begin
      period <= period + 11'd1;
    end
  end

  // frame boundary, a length of 0 acts as 1
  assign index_next = {1'b0, frame_index} + 17'd1;
  assign frame_end = index_next >= {1'b0, cfg_frame_len};
  assign frame_swap = period_end & frame_end & frame_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      frame_index <= 16'd0;
    end else if (period_end) begin
      if (!frame_end) begin
        frame_index <= index_next[15:0];
      end else if (frame_complete) begin
        half <= ~half;
        frame_index <= 16'd0;
      end
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_set_start <= 1'b0;
      ev_frame_swap <= 1'b0;
      ev_frame_late <= 1'b0;
    end else begin
      ev_set_start <= run_ahead & (phase_ahead == PHASE_LAST);
      ev_frame_swap <= frame_swap;
      ev_frame_late <= period_end & frame_end & ~frame_complete;
    end
  end

endmodule
