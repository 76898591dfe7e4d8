module uacr_lane
  import uacr_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  run_ahead,
  input  logic [8:0]            phase_ahead,
  input  logic                  half_ahead,
  input  logic [15:0]           frame_index,
  input  logic [15:0]           channel_map,
  input  logic                  fill_write,
  input  logic [8:0]            fill_addr,
  input  logic                  farrow_valid,
  input  logic [4:0]            farrow_slot,
  input  logic [31:0]           farrow_data,
  input  logic                  frame_write,
  input  logic [7:0]            frame_addr,
  input  logic [63:0]           frame_data,
  output logic [3:0][1:0][40:0] result
);

  logic        rst_n;

  // arrival registers
  logic        run;
  logic [8:0]  phase;
  logic        half;
  logic [15:0] index;
  logic        fill_l;
  logic [8:0]  fill_addr_l;
  logic        farrow_valid_l;
  logic [2:0]  farrow_path_l;
  logic [31:0] farrow_data_l;
  logic        frame_write_l;
  logic [7:0]  frame_addr_l;
  logic [63:0] frame_data_l;
  logic        farrow_mine;
  logic        frame_gclk;
  logic        farrow_gclk;

  logic [15:0] map_set;
  logic [4:0]  set;
  logic        tap_read;
  logic [7:0]  tap;

  // memory ports
  logic        gain_req;
  logic        gain_we;
  logic [8:0]  gain_addr;
  logic [63:0] gain_wdata;
  logic [63:0] gain_rdata;
  logic        history_wr_req;
  logic [7:0]  history_wr_addr;
  logic [31:0] history_wr_data;
  logic [7:0]  history_rd_addr;
  logic [31:0] history_rdata;

  // tap pipeline control
  logic [6:0]      valid;
  logic [6:0][2:0] path;
  logic [6:0]      first;
  logic [1:0]      channel;

  // products of the tap and the accumulators
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic [3:0][40:0]   accumulator_i;
  logic [3:0][40:0]   accumulator_q;
  logic signed [40:0] selected_i;
  logic signed [40:0] selected_q;
  logic signed [40:0] total_i;
  logic signed [40:0] total_q;
  logic               result_load;
  logic               result_gclk;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  assign farrow_mine = farrow_valid & (farrow_slot[1:0] == LANE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      phase <= 9'd0;
      half <= 1'b0;
      fill_l <= 1'b0;
      farrow_valid_l <= 1'b0;
      frame_write_l <= 1'b0;
    end else begin
      run <= run_ahead;
      phase <= phase_ahead;
      half <= half_ahead;
      fill_l <= fill_write;
      farrow_valid_l <= farrow_mine;
      frame_write_l <= frame_write;
    end
  end

  always_ff @(posedge clk) begin
    index <= frame_index;
  end

  // addresses and data, used only behind the strobes above, so each group is clocked only with its strobe
  uacr_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (fill_write | frame_write),
    .test_enable (scan_en),
    .gclk        (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    fill_addr_l <= fill_addr;
    frame_addr_l <= frame_addr;
    frame_data_l <= frame_data;
  end

  uacr_clock_gate u_gate_farrow (
    .clk         (clk),
    .enable      (farrow_mine),
    .test_enable (scan_en),
    .gclk        (farrow_gclk)
  );

  always_ff @(posedge farrow_gclk) begin
    farrow_path_l <= farrow_slot[4:2];
    farrow_data_l <= farrow_data;
  end

  // channel map of the set and history slot m mod 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_set <= 16'd0;
      set <= 5'd0;
    end else if (run) begin
      if (phase == 9'd0) begin
        map_set <= channel_map;
      end
      if (phase == PHASE_LAST) begin
        set <= set + 5'd1;
      end
    end
  end

  // tap slot k' = 32q + 31 - k at phase k'
  assign tap_read = run & ~phase[8];
  assign tap = phase[7:0];

  always_comb begin
    gain_req = 1'b1;
    gain_we = 1'b1;
    gain_addr = {half, tap[7:5], ~tap[4:0]};
    gain_wdata = 64'd0;
    if (fill_l) begin
      gain_addr = fill_addr_l;
    end else if (frame_write_l) begin
      gain_addr = {~half, frame_addr_l};
      gain_wdata = frame_data_l;
    end else begin
      gain_req = tap_read;
      gain_we = 1'b0;
    end
  end

  uacr_gain_ram u_gain (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (gain_req),
    .we    (gain_we),
    .addr  (gain_addr),
    .wdata (gain_wdata),
    .rdata (gain_rdata)
  );

  always_comb begin
    history_wr_req = farrow_valid_l;
    history_wr_addr = {farrow_path_l, set};
    history_wr_data = farrow_data_l;
    if (fill_l) begin
      history_wr_req = ~fill_addr_l[8];
      history_wr_addr = fill_addr_l[7:0];
      history_wr_data = 32'd0;
    end
  end

  // tap k of set m reads slot (m - k) mod 32
  assign history_rd_addr = {tap[7:5], set + 5'd1 + tap[4:0]};

  uacr_history_ram u_history (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_req  (history_wr_req),
    .wr_addr (history_wr_addr),
    .wr_data (history_wr_data),
    .rd_req  (tap_read),
    .rd_addr (history_rd_addr),
    .rd_data (history_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], tap_read};
    end
  end

  always_ff @(posedge clk) begin
    path <= {path[5:0], tap[7:5]};
    first <= {first[5:0], tap == 8'd0};
  end

  // gain interpolation, then the complex product, for I and Q
  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [15:0] gain_base;
    logic signed [15:0] slope;
    logic signed [24:0] slope_low;
    logic signed [24:0] slope_high;
    logic signed [15:0] base_3;
    logic signed [15:0] sample_3;
    logic [15:0]        gain;
    logic signed [15:0] sample_4;

    assign gain_base = gain_rdata[16*part+15:16*part];
    assign slope = gain_rdata[16*part+47:16*part+32];

    // (s x f) >>> 8 is the high partial product plus the low one shifted down
    always_ff @(posedge clk) begin
      slope_low <= 25'(slope) * 25'($signed({1'b0, index[7:0]}));
      slope_high <= 25'(slope) * 25'($signed({1'b0, index[15:8]}));
      base_3 <= gain_base;
      sample_3 <= history_rdata[16*part+15:16*part];
      gain <= sat16(48'(base_3) + 48'(slope_high) + 48'(slope_low >>> 8));
      sample_4 <= sample_3;
    end
  end

  // products gI hI, gI hQ, gQ hQ, gQ hI, partial products on the history bytes
  for (genvar n = 0; n < 4; n++) begin : gen_product
    logic signed [15:0] g;
    logic signed [15:0] h;
    logic signed [24:0] low;
    logic signed [24:0] high;
    logic signed [32:0] product;

    assign g = gen_part[n / 2].gain;
    assign h = gen_part[(n % 2) ^ (n / 2)].sample_4;

    always_ff @(posedge clk) begin
      low <= 25'(g) * 25'($signed({1'b0, h[7:0]}));
      high <= 25'(g) * 25'($signed(h[15:8]));
    end

    assign product = (33'(high) <<< 8) + 33'(low);
  end

  // pI = gI hI - gQ hQ, pQ = gI hQ + gQ hI
  always_ff @(posedge clk) begin
    sum_i <= gen_product[0].product - gen_product[2].product;
    sum_q <= gen_product[1].product + gen_product[3].product;
  end

  assign channel = map_set[2*path[6]+:2];

  // one adder for the channel of the tap; the first tap of the set clears the others
  assign selected_i = first[6] ? 41'sd0 : $signed(accumulator_i[channel]);
  assign selected_q = first[6] ? 41'sd0 : $signed(accumulator_q[channel]);
  assign total_i = selected_i + 41'(sum_i);
  assign total_q = selected_q + 41'(sum_q);

  // result registers, loaded once a set
  assign result_load = run & (phase == PHASE_RESULT);

  uacr_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic        load;
    logic        mine;
    logic        gclk;
    logic [40:0] acc_i;
    logic [40:0] acc_q;
    logic [40:0] result_i;
    logic [40:0] result_q;

    assign mine = channel == 2'(c);
    assign load = valid[6] & (first[6] | mine);

    uacr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // The first tap of every set loads all four accumulators, so they need no reset. The result that they give in
    // period 0 is never taken into an output set.
    always_ff @(posedge gclk) begin
      if (load) begin
        acc_i <= mine ? total_i : 41'd0;
        acc_q <= mine ? total_q : 41'd0;
      end
    end

    assign accumulator_i[c] = acc_i;
    assign accumulator_q[c] = acc_q;

    // result register, leaves the lane at phase 1
    always_ff @(posedge result_gclk) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end

    assign result[c] = {result_q, result_i};
  end

endmodule
