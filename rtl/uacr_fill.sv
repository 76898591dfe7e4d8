module uacr_fill
  import uacr_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  output logic       fill_write,
  output logic [8:0] fill_addr,
  output logic       fill_end,
  output logic       fill_done
);

  localparam logic [9:0] COUNT_END = 10'(FILL_WORDS + FILL_TAIL);

  logic       rst_n;
  logic [9:0] count;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // word counter, then a short tail for the writes in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 10'd0;
    end else if (count != COUNT_END) begin
      count <= count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else if (count == COUNT_END) begin
      fill_done <= 1'b1;
    end
  end

  assign fill_write = ~count[9];
  assign fill_addr = count[8:0];

  // two cycles ahead of period 0, for the lookahead phase counter
  assign fill_end = count == COUNT_END - 10'd1;

endmodule
