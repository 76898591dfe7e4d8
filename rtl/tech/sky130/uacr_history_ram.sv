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

  // port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_q),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (unused_write_dout),
    .clk1   (clk),
    .csb1   (~read_q),
    .addr1  (rd_addr_q),
    .dout1  (dout)
  );

  // read data arrive after the falling edge and are captured at the next rising edge
  always_ff @(posedge clk) begin
    if (capture_q) begin
      rd_data <= dout;
    end
  end

endmodule
