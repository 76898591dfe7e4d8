module uacr_farrow
  import uacr_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0][31:0] sample_data,
  input  logic             sample_valid,
  input  logic [1:0]       sample_rotation,
  input  logic [15:0]      sample_mu,
  input  logic [4:0]       sample_slot,
  output logic             result_valid,
  output logic [4:0]       result_slot,
  output logic [31:0]      result_data
);

  localparam int STAGES = 10;
  localparam int W_A3 = 19;
  localparam int W_A2 = 20;
  localparam int W_A1 = 20;
  localparam int W_A0 = 19;
  localparam int W_B2 = 21;
  localparam int W_B1 = 22;
  localparam int W_B0 = 22;

  logic              rst_n;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] gclk;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  assign stage_load = {valid[STAGES-2:0], sample_valid};

  // only the valid bits are reset, because every stage is loaded before its valid bit rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_load;
    end
  end

  // slot and fraction travel with the data
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    logic [4:0] slot_in;
    logic [4:0] slot;

    if (s == 0) begin : gen_first
      assign slot_in = sample_slot;
    end else begin : gen_next
      assign slot_in = gen_stage[s-1].slot;
    end

    uacr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gclk        (gclk[s])
    );

    always_ff @(posedge gclk[s]) begin
      if (stage_load[s]) begin
        slot <= slot_in;
      end
    end
  end

  for (genvar s = 0; s < 6; s++) begin : gen_mu
    logic [15:0] mu_in;
    logic [15:0] mu;

    if (s == 0) begin : gen_first
      assign mu_in = sample_mu;
    end else begin : gen_next
      assign mu_in = gen_mu[s-1].mu;
    end

    always_ff @(posedge gclk[s]) begin
      if (stage_load[s]) begin
        mu <= mu_in;
      end
    end
  end

  // I in bits 15:0, Q in bits 31:16
  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [15:0] sample [4];
    logic signed [15:0] x_m1;
    logic signed [15:0] x_0;
    logic signed [15:0] x_1;
    logic signed [15:0] x_2;
    logic signed [21:0] x_m1_wide;
    logic signed [21:0] x_0_wide;
    logic signed [21:0] x_1_wide;
    logic signed [21:0] x_2_wide;

    // widths hold the coefficients of full-scale samples
    logic signed [W_A3-1:0]  a3;
    logic signed [W_A2-1:0]  a2_1;
    logic signed [W_A1-1:0]  a1_1;
    logic signed [W_A0-1:0]  a0_1;
    logic signed [W_A3+8:0]  h1_low;
    logic signed [W_A3+8:0]  h1_high;
    logic signed [W_A2-1:0]  a2_2;
    logic signed [W_A1-1:0]  a1_2;
    logic signed [W_A0-1:0]  a0_2;
    logic signed [W_A3+16:0] h1_product;

    // and the Horner results at any fraction
    logic signed [W_B2-1:0]  b2;
    logic signed [W_A1-1:0]  a1_3;
    logic signed [W_A0-1:0]  a0_3;
    logic signed [W_B2+8:0]  h2_low;
    logic signed [W_B2+8:0]  h2_high;
    logic signed [W_A1-1:0]  a1_4;
    logic signed [W_A0-1:0]  a0_4;
    logic signed [W_B2+16:0] h2_product;
    logic signed [W_B1-1:0]  b1;
    logic signed [W_A0-1:0]  a0_5;
    logic signed [W_B1+8:0]  h3_low;
    logic signed [W_B1+8:0]  h3_high;
    logic signed [W_A0-1:0]  a0_6;
    logic signed [W_B1+16:0] h3_product;
    logic signed [W_B0-1:0]  b0;
    logic signed [W_B0+6:0]  b0_85;
    logic signed [W_B0-1:0]  b0_8;
    logic signed [W_B0+24:0] scaled;
    logic [15:0]             y;
    logic [15:0]             y_q;

    for (genvar b = 0; b < 4; b++) begin : gen_sample
      assign sample[b] = sample_data[b][16*part+15:16*part];
    end

    // rotation
    always_ff @(posedge gclk[0]) begin
      if (stage_load[0]) begin
        x_m1 <= sample[sample_rotation];
        x_0 <= sample[sample_rotation + 2'd1];
        x_1 <= sample[sample_rotation + 2'd2];
        x_2 <= sample[sample_rotation + 2'd3];
      end
    end

    // coefficients
    assign x_m1_wide = 22'(x_m1);
    assign x_0_wide = 22'(x_0);
    assign x_1_wide = 22'(x_1);
    assign x_2_wide = 22'(x_2);

    always_ff @(posedge gclk[1]) begin
      if (stage_load[1]) begin
        a3 <= W_A3'(x_2_wide - x_m1_wide + 22'sd3 * (x_0_wide - x_1_wide));
        a2_1 <= W_A2'(22'sd3 * (x_m1_wide + x_1_wide) - 22'sd6 * x_0_wide);
        a1_1 <= W_A1'(22'sd6 * x_1_wide - 22'sd2 * x_m1_wide - 22'sd3 * x_0_wide - x_2_wide);
        a0_1 <= W_A0'(22'sd6 * x_0_wide);
      end
    end

    // first Horner step, partial products on the two bytes of mu
    always_ff @(posedge gclk[2]) begin
      if (stage_load[2]) begin
        h1_low <= (W_A3+9)'(a3) * (W_A3+9)'($signed({1'b0, gen_mu[1].mu[7:0]}));
        h1_high <= (W_A3+9)'(a3) * (W_A3+9)'($signed({1'b0, gen_mu[1].mu[15:8]}));
        a2_2 <= a2_1;
        a1_2 <= a1_1;
        a0_2 <= a0_1;
      end
    end

    assign h1_product = ((W_A3+17)'(h1_high) <<< 8) + (W_A3+17)'(h1_low);

    always_ff @(posedge gclk[3]) begin
      if (stage_load[3]) begin
        b2 <= W_B2'(a2_2) + W_B2'(h1_product >>> 16);
        a1_3 <= a1_2;
        a0_3 <= a0_2;
      end
    end

    // second Horner step
    always_ff @(posedge gclk[4]) begin
      if (stage_load[4]) begin
        h2_low <= (W_B2+9)'(b2) * (W_B2+9)'($signed({1'b0, gen_mu[3].mu[7:0]}));
        h2_high <= (W_B2+9)'(b2) * (W_B2+9)'($signed({1'b0, gen_mu[3].mu[15:8]}));
        a1_4 <= a1_3;
        a0_4 <= a0_3;
      end
    end

    assign h2_product = ((W_B2+17)'(h2_high) <<< 8) + (W_B2+17)'(h2_low);

    always_ff @(posedge gclk[5]) begin
      if (stage_load[5]) begin
        b1 <= W_B1'(a1_4) + W_B1'(h2_product >>> 16);
        a0_5 <= a0_4;
      end
    end

    // third Horner step
    always_ff @(posedge gclk[6]) begin
      if (stage_load[6]) begin
        h3_low <= (W_B1+9)'(b1) * (W_B1+9)'($signed({1'b0, gen_mu[5].mu[7:0]}));
        h3_high <= (W_B1+9)'(b1) * (W_B1+9)'($signed({1'b0, gen_mu[5].mu[15:8]}));
        a0_6 <= a0_5;
      end
    end

    assign h3_product = ((W_B1+17)'(h3_high) <<< 8) + (W_B1+17)'(h3_low);

    always_ff @(posedge gclk[7]) begin
      if (stage_load[7]) begin
        b0 <= W_B0'(a0_6) + W_B0'(h3_product >>> 16);
      end
    end

    // 1/6 as 43,691 / 2^18 = (85 x 514 + 1) / 2^18, with 85 x b0 in this stage and the rest in the next
    always_ff @(posedge gclk[8]) begin
      if (stage_load[8]) begin
        b0_85 <= (W_B0+7)'(b0) + ((W_B0+7)'(b0) <<< 2) + ((W_B0+7)'(b0) <<< 4) + ((W_B0+7)'(b0) <<< 6);
        b0_8 <= b0;
      end
    end

    assign scaled = ((W_B0+25)'(b0_85) <<< 9) + ((W_B0+25)'(b0_85) <<< 1) + (W_B0+25)'(b0_8) + (W_B0+25)'(131072);
    assign y = sat16(48'(scaled >>> 18));

    always_ff @(posedge gclk[9]) begin
      if (stage_load[9]) begin
        y_q <= y;
      end
    end
  end

  assign result_valid = valid[STAGES-1];
  assign result_slot = gen_stage[STAGES-1].slot;
  assign result_data = {gen_part[1].y_q, gen_part[0].y_q};

endmodule
