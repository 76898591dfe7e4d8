module uacr_tracker_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        capture_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] dout;

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      enable_q <= req;
      write_q <= req & we;
      read_q <= req & ~we;
      capture_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
    end
    if (req && we) begin
      wdata_q <= wdata;
    end
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data capture
  always_ff @(posedge clk) begin
    if (capture_q) begin
      rdata <= dout;
    end
  end

endmodule
