module uacr_gain_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic        capture_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] dout;
  logic [31:0] unused_read_dout_low;
  logic [31:0] unused_read_dout_high;

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      enable_q <= req;
      write_q <= req & we;
      capture_q <= enable_q & ~write_q;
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

  // low and high halves side by side, read port unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~enable_q),
    .web0   (~write_q),
    .wmask0 (4'hf),
    .addr0  (addr_q),
    .din0   (wdata_q[31:0]),
    .dout0  (dout[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_read_dout_low)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~enable_q),
    .web0   (~write_q),
    .wmask0 (4'hf),
    .addr0  (addr_q),
    .din0   (wdata_q[63:32]),
    .dout0  (dout[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_read_dout_high)
  );

  // read data arrive after the falling edge and are captured at the next rising edge
  always_ff @(posedge clk) begin
    if (capture_q) begin
      rdata <= dout;
    end
  end

endmodule
