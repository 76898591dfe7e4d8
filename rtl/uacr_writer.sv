module uacr_writer
  import uacr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic        run_ahead,
  input  logic [8:0]  phase,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  output logic        tx_ready,
  output logic        write_slot,
  output logic [31:0] write_data,
  output logic        ev_tx_underrun
);

  logic        rst_n;
  logic        held;
  logic [31:0] hold_data;
  logic        take;
  logic        held_next;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  assign take = tx_valid & tx_ready;
  assign write_slot = run & (phase == PHASE_WRITE_SLOT);

  // the slot empties the holding register
  always_comb begin
    if (write_slot) begin
      held_next = take;
    end else begin
      held_next = held | take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      tx_ready <= 1'b0;
      ev_tx_underrun <= 1'b0;
    end else begin
      held <= held_next;
      tx_ready <= run_ahead & ~held_next;
      ev_tx_underrun <= write_slot & ~held;
    end
  end

  // read only while held, which the same take sets
  always_ff @(posedge clk) begin
    if (take) begin
      hold_data <= tx_data;
    end
  end

  assign write_data = held ? hold_data : 32'd0;

endmodule
