module uacr_delay_line (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic [10:0]      period,
  input  logic             fill_write,
  input  logic [8:0]       fill_addr,
  input  logic             write_slot,
  input  logic [31:0]      write_data,
  input  logic             pointer_valid,
  input  logic [10:0]      pointer_sample,
  input  logic [15:0]      pointer_mu,
  input  logic [4:0]       pointer_slot,
  output logic [3:0][31:0] sample_data,
  output logic             sample_valid,
  output logic [1:0]       sample_rotation,
  output logic [15:0]      sample_mu,
  output logic [4:0]       sample_slot
);

  logic        rst_n;
  logic [10:0] first_sample;
  logic [1:0]  rotation;
  logic [8:0]  row;
  logic [8:0]  row_next;
  logic [3:0]  advance;

  logic [2:0]       valid_pipe;
  logic [2:0][1:0]  rotation_pipe;
  logic [2:0][15:0] mu_pipe;
  logic [2:0][4:0]  slot_pipe;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // samples i-1 to i+2, one in each bank
  assign first_sample = pointer_sample - 11'd1;
  assign rotation = first_sample[1:0];
  assign row = first_sample[10:2];
  assign row_next = row + 9'd1;

  // banks below the first one hold samples of the next row
  assign advance = {1'b0, rotation == 2'd3, rotation[1], rotation != 2'd0};

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        req;
    logic        we;
    logic [8:0]  addr;
    logic [31:0] wdata;

    always_comb begin
      req = 1'b0;
      we = 1'b0;
      addr = row;
      wdata = 32'd0;
      if (fill_write) begin
        req = 1'b1;
        we = 1'b1;
        addr = fill_addr;
      end else if (write_slot && period[1:0] == 2'(b)) begin
        req = 1'b1;
        we = 1'b1;
        addr = period[10:2];
        wdata = write_data;
      end else if (pointer_valid) begin
        req = 1'b1;
        if (advance[b]) begin
          addr = row_next;
        end
      end
    end

    uacr_bank_ram u_bank (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (req),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (sample_data[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], pointer_valid};
    end
  end

  // fraction and rotation travel with the read
  always_ff @(posedge clk) begin
    rotation_pipe <= {rotation_pipe[1:0], rotation};
    mu_pipe <= {mu_pipe[1:0], pointer_mu};
    slot_pipe <= {slot_pipe[1:0], pointer_slot};
  end

  assign sample_valid = valid_pipe[2];
  assign sample_rotation = rotation_pipe[2];
  assign sample_mu = mu_pipe[2];
  assign sample_slot = slot_pipe[2];

endmodule
