module uacr_loader
  import uacr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  run,
  input  logic                  run_ahead,
  input  logic [8:0]            phase,
  input  logic                  frame_swap,
  input  logic                  frame_valid,
  input  logic [63:0]           frame_data,
  input  logic                  frame_last,
  output logic                  frame_ready,
  output logic                  frame_complete_next,
  output logic                  write_valid,
  output logic [7:0]            write_addr,
  output logic [LANES-1:0][63:0] write_data,
  output logic                  ev_frame_short,
  output logic                  ev_frame_long
);

  // four groups of LANES words
  localparam int ENTRIES = 4;
  localparam logic [9:0] LAST_WORD = 10'(LANES * 256 - 1);
  localparam logic [1:0] LAST_POSITION = 2'(LANES - 1);

  logic [ENTRIES-1:0][LANES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0][7:0]             entry_addr;
  logic [ENTRIES-1:0]                  entry_last;

  logic       rst_n;
  logic [9:0] word;
  logic [1:0] position;
  logic [7:0] group;
  logic       discard;
  logic       pending;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] free_ptr;
  logic [2:0] stored_ptr;

  logic [63:0] input_data;
  logic        input_store;
  logic [1:0]  input_entry;
  logic [1:0]  input_position;
  logic [7:0]  input_group;
  logic        input_last;

  logic       take;
  logic       last_word;
  logic       drop_short;
  logic       drop_long;
  logic       keep;
  logic       commit;
  logic       dispatch;
  logic       window_end;
  logic       write_last;
  logic       written_last;
  logic       frame_complete;

  logic       input_gclk;
  logic       dispatch_gclk;

  logic       pending_next;
  logic [2:0] write_ptr_next;
  logic [2:0] free_ptr_next;
  logic [2:0] occupied_next;

  // local reset release
  uacr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // word w goes to lane w mod LANES at address w div LANES
  assign position = 2'(word % 10'(LANES));
  assign group = 8'(word / 10'(LANES));

  assign take = frame_valid & frame_ready;
  assign last_word = word == LAST_WORD;
  assign drop_short = ~discard & frame_last & ~last_word;
  assign drop_long = ~discard & last_word & ~frame_last;
  assign keep = take & ~discard & ~drop_short & ~drop_long;
  assign commit = keep & (position == LAST_POSITION);

  // input side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 10'd0;
      discard <= 1'b0;
      ev_frame_short <= 1'b0;
      ev_frame_long <= 1'b0;
    end else begin
      ev_frame_short <= take & drop_short;
      ev_frame_long <= take & drop_long;
      if (take) begin
        if (discard) begin
          if (frame_last) begin
            discard <= 1'b0;
          end
        end else if (drop_short) begin
          word <= 10'd0;
        end else if (drop_long) begin
          word <= 10'd0;
          discard <= 1'b1;
        end else if (last_word) begin
          word <= 10'd0;
        end else begin
          word <= word + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_store <= 1'b0;
      stored_ptr <= 3'd0;
    end else begin
      input_store <= take;
      stored_ptr <= write_ptr;
    end
  end

  // input register at the port, clocked only by a transfer
  uacr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    input_data <= frame_data;
    input_entry <= write_ptr[1:0];
    input_position <= position;
    input_group <= group;
    input_last <= last_word;
  end

  // then the word goes into its entry; a dropped word stays in an entry that is never committed
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic entry_gclk;

    uacr_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_store && (input_entry == 2'(e))),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_addr[e] <= input_group;
      entry_last[e] <= input_last;
    end

    for (genvar p = 0; p < LANES; p++) begin : gen_word
      logic word_gclk;

      uacr_clock_gate u_gate (
        .clk         (clk),
        .enable      (input_store && (input_entry == 2'(e)) && (input_position == 2'(p))),
        .test_enable (scan_en),
        .gclk        (word_gclk)
      );

      always_ff @(posedge word_gclk) begin
        entry_data[e][p] <= input_data;
      end
    end
  end

  // one group two cycles ahead of each frame-write slot that has one waiting
  assign dispatch = run & (phase >= PHASE_DISPATCH_FIRST) & (phase <= PHASE_DISPATCH_LAST) & (stored_ptr != read_ptr);
  assign window_end = run & (phase == PHASE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= dispatch;
    end
  end

  uacr_clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gclk        (dispatch_gclk)
  );

  always_ff @(posedge dispatch_gclk) begin
    write_addr <= entry_addr[read_ptr[1:0]];
    write_last <= entry_last[read_ptr[1:0]];
    write_data <= entry_data[read_ptr[1:0]];
  end

  // entries written in a window are freed at its end
  assign write_ptr_next = commit ? write_ptr + 3'd1 : write_ptr;
  assign free_ptr_next = window_end ? read_ptr : free_ptr;
  assign occupied_next = write_ptr_next - free_ptr_next;
  // a complete frame closes the port until it is swapped in
  assign pending_next = frame_swap ? 1'b0 : pending | (keep & last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      free_ptr <= 3'd0;
      pending <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      free_ptr <= free_ptr_next;
      if (dispatch) begin
        read_ptr <= read_ptr + 3'd1;
      end
      pending <= pending_next;
      frame_ready <= run_ahead & ~pending_next & (occupied_next < 3'(ENTRIES));
    end
  end

  // frame complete once its last group is in the gain memories
  assign frame_complete_next = frame_swap ? 1'b0 : frame_complete | written_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_last <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      written_last <= write_valid & write_last;
      frame_complete <= frame_complete_next;
    end
  end

endmodule
