module uacr_fill
  import uacr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       fill_write,
  output logic [8:0] fill_addr,
  output logic       fill_end,
  output logic       fill_done
);

  localparam logic [9:0] COUNT_END = 10'(FILL_WORDS + FILL_TAIL);

  logic [9:0] count;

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
