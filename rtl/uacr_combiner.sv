module uacr_combiner
  import uacr_pkg::*;
#(
  parameter int CHANNEL_BASE = 0,
  parameter bit STROBE = 1'b0
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       run_ahead,
  input  logic [8:0]                 phase_ahead,
  input  logic [4:0]                 cfg_scale,
  input  logic [1:0][3:0][1:0][40:0] lane_result,
  input  logic [1:0][1:0][41:0]      pair_in,
  output logic [1:0][1:0][41:0]      pair_out,
  output logic [63:0]                dac_data,
  output logic                       dac_strobe
);

  // the other arm's two channels
  localparam int OTHER_BASE = 2 - CHANNEL_BASE;

  logic                  rst_n;
  logic                  run;
  logic [8:0]            phase;
  logic                  started;
  logic [4:0]            scale_set;
  logic [4:0]            scale_use;
  logic                  pipe_load;
  logic                  gclk;
  logic                  dac_load;
  logic signed [43:0]    bias;
  logic [28:0]           above;
  logic [1:0][1:0][15:0] saturated;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      phase <= 9'd0;
    end else begin
      run <= run_ahead;
      phase <= phase_ahead;
    end
  end

  // scale of set m sampled at phase 0 of period m, used in period m + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      scale_set <= 5'd0;
      scale_use <= 5'd0;
    end else if (run) begin
      if (phase == PHASE_LAST) begin
        started <= 1'b1;
      end
      if (phase == 9'd0) begin
        scale_set <= cfg_scale;
        scale_use <= scale_set;
      end
    end
  end

  assign dac_load = run & started & (phase == PHASE_DAC_LOAD);

  // The lane results hold from phase 2 to phase 1 of the next period, so the stages between them and the DAC
  // registers are clocked only in phases 2 to 5 and need no reset. Nothing reaches the DAC registers before started.
  assign pipe_load = run & (phase > PHASE_RESULT) & (phase < PHASE_DAC_LOAD);

  uacr_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // sum bits that must all equal the sign for the scaled value to fit in 16 bits
  for (genvar b = 0; b < 29; b++) begin : gen_above
    assign above[b] = 5'(b) >= scale_use;
  end

  assign bias = (scale_use == 5'd0) ? 44'sd0 : 44'sd1 <<< (scale_use - 5'd1);

  // pair sums of the other arm's channels, leaving at phase 2
  for (genvar k = 0; k < 2; k++) begin : gen_pair
    for (genvar p = 0; p < 2; p++) begin : gen_part
      logic signed [41:0] departure;

      always_ff @(posedge gclk) begin
        departure <= 42'($signed(lane_result[0][OTHER_BASE+k][p])) + 42'($signed(lane_result[1][OTHER_BASE+k][p]));
      end

      assign pair_out[k][p] = departure;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_channel
    for (genvar p = 0; p < 2; p++) begin : gen_part
      logic signed [41:0] arrival;
      logic signed [43:0] total;
      logic [46:0]        shifted;
      logic [15:0]        scaled;
      logic               outside;
      logic               negative;

      // other arm's pair sum, arriving at phase 3
      always_ff @(posedge gclk) begin
        arrival <= $signed(pair_in[k][p]);
      end

      // The arm's own lanes go straight into the channel sum, because their results hold through the period, so
      // only the pair sums that cross the corner have a register of their own. Sum and rounding term at phase 4,
      // scaled at phase 5.
      assign shifted = {{3{total[43]}}, total};

      always_ff @(posedge gclk) begin
        total <= 44'($signed(lane_result[0][CHANNEL_BASE+k][p])) + 44'($signed(lane_result[1][CHANNEL_BASE+k][p]))
                 + 44'(arrival) + bias;
        scaled <= shifted[6'(scale_use)+:16];
        outside <= |((total[43:15] ^ {29{total[43]}}) & above);
        negative <= total[43];
      end

      assign saturated[k][p] = outside ? {negative, {15{~negative}}} : scaled;
    end
  end

  // DAC registers at phase 6, channel k in [32k+31:32k] with I low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= 64'd0;
    end else if (dac_load) begin
      dac_data <= saturated;
    end
  end

  if (STROBE) begin : gen_strobe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dac_strobe <= 1'b0;
      end else begin
        dac_strobe <= dac_load;
      end
    end
  end else begin : gen_no_strobe
    assign dac_strobe = 1'b0;
  end

endmodule
