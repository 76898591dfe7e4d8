module uacr_combiner
  import uacr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run_ahead,
  input  logic [8:0]                       phase_ahead,
  input  logic [4:0]                       cfg_scale,
  input  logic [LANES-1:0][3:0][1:0][40:0] lane_result,
  output logic [127:0]                     dac_data,
  output logic                             dac_strobe
);

  logic       run;
  logic [8:0] phase;
  logic       started;
  logic [4:0] scale_set;
  logic [4:0] scale_use;
  logic       dac_load;
  logic [LANES-1:0][7:0][40:0] arrival;
  logic [1:0]                  step;
  logic signed [43:0]          bias;
  logic [5:0][15:0]            staged;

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

  always_ff @(posedge clk) begin
    arrival <= lane_result;
  end

  // eight sums (channel c, part p as 2c + p) in three steps of three datapaths
  always_comb begin
    step = 2'd2;
    if (phase == PHASE_RESULT + 9'd2) begin
      step = 2'd0;
    end else if (phase == PHASE_RESULT + 9'd3) begin
      step = 2'd1;
    end
  end

  assign bias = (scale_use == 5'd0) ? 44'sd0 : 44'sd1 <<< (scale_use - 5'd1);

  for (genvar d = 0; d < 3; d++) begin : gen_path
    localparam int THIRD = (d < 2) ? d + 6 : d;

    logic signed [43:0] total;
    logic signed [43:0] rounded;
    logic [15:0]        value;

    // sum of the lanes and the rounding term
    always_comb begin
      total = bias;
      for (int lane = 0; lane < LANES; lane++) begin
        if (step == 2'd0) begin
          total = total + 44'($signed(arrival[lane][d]));
        end else if (step == 2'd1) begin
          total = total + 44'($signed(arrival[lane][d+3]));
        end else if (d < 2) begin
          total = total + 44'($signed(arrival[lane][THIRD]));
        end
      end
    end

    always_ff @(posedge clk) begin
      rounded <= total;
    end

    assign value = sat16(48'(rounded >>> scale_use));
  end

  // results of the first two steps wait for the third
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (phase == PHASE_RESULT + 9'd3) begin
      staged[2:0] <= {gen_path[2].value, gen_path[1].value, gen_path[0].value};
    end else if (phase == PHASE_RESULT + 9'd4) begin
      staged[5:3] <= {gen_path[2].value, gen_path[1].value, gen_path[0].value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= 128'd0;
    end else if (dac_load) begin
      dac_data <= {gen_path[1].value, gen_path[0].value, staged};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_strobe <= 1'b0;
    end else begin
      dac_strobe <= dac_load;
    end
  end

endmodule
