module uacr_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  // both stages hold d xor RESET_VALUE and reset to 0, to avoid flops with an asynchronous set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= d ^ RESET_VALUE;
      second_q <= first_q;
    end
  end

  assign q = second_q ^ RESET_VALUE;

endmodule
