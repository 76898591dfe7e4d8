module uacr_history_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_q;
  logic        read_q;
  logic        capture_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [7:0]  rd_addr_q;
  logic [31:0] dout;
  logic [31:0] unused_write_dout;

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      write_q <= wr_req;
      read_q <= rd_req;
      capture_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
    if (rd_req) begin
      rd_addr_q <= rd_addr;
    end
  end

  // port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_q),
    .A_WEN       (write_q),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_q),
    .B_WEN       (1'b0),
    .B_REN       (read_q),
    .B_ADDR      (rd_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data capture
  always_ff @(posedge clk) begin
    if (capture_q) begin
      rd_data <= dout;
    end
  end

endmodule
