module uacr_sequencer
  import uacr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        fill_end,
  input  logic [15:0] frame_len_next,
  input  logic        frame_complete_next,
  output logic        run,
  output logic [8:0]  phase,
  output logic        run_ahead,
  output logic [8:0]  phase_ahead,
  output logic [10:0] period,
  output logic        half_ahead,
  output logic [15:0] frame_index,
  output logic        frame_swap,
  output logic        ev_set_start,
  output logic        ev_frame_swap,
  output logic        ev_frame_late
);

  logic        rst_n;
  logic        decide;
  logic        period_end;
  logic [16:0] index_next;
  logic        frame_end;
  logic        boundary_end;
  logic        boundary_swap;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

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

  assign decide = run_ahead & (phase_ahead == PHASE_LAST);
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
  assign frame_end = index_next >= {1'b0, frame_len_next};

  // The boundary is decided in phase 262, on the frame length and completion that the registers will hold in phase
  // 263, so that the new half can reach the lanes through their own arrival register by phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_end <= 1'b0;
      boundary_swap <= 1'b0;
      half_ahead <= 1'b0;
    end else if (decide) begin
      boundary_end <= frame_end;
      boundary_swap <= frame_end & frame_complete_next;
      if (frame_end && frame_complete_next) begin
        half_ahead <= ~half_ahead;
      end
    end
  end

  assign frame_swap = period_end & boundary_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= 16'd0;
    end else if (period_end) begin
      if (!boundary_end) begin
        frame_index <= index_next[15:0];
      end else if (boundary_swap) begin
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
      ev_set_start <= decide;
      ev_frame_swap <= frame_swap;
      ev_frame_late <= period_end & boundary_end & ~boundary_swap;
    end
  end

endmodule
