module uacr #(
  parameter int         LANES = 4,
  parameter logic [4:0] RING_NODE = 5'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [31:0]  tx_data,
  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [63:0]  frame_data,
  input  logic         frame_last,
  output logic [127:0] dac_data,
  output logic         dac_strobe,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  // fill and schedule
  logic        fill_write;
  logic [8:0]  fill_addr;
  logic        fill_end;
  logic        fill_done;
  logic        run;
  logic [8:0]  phase;
  logic        run_ahead;
  logic [8:0]  phase_ahead;
  logic [10:0] period;
  logic        half_ahead;
  logic [15:0] frame_index;
  logic        frame_swap;
  logic        frame_complete_next;

  // writer and delay line
  logic             write_slot;
  logic [31:0]      write_data;
  logic             pointer_valid;
  logic [10:0]      pointer_sample;
  logic [15:0]      pointer_mu;
  logic [4:0]       pointer_slot;
  logic [3:0][31:0] sample_data;
  logic             sample_valid;
  logic [1:0]       sample_rotation;
  logic [15:0]      sample_mu;
  logic [4:0]       sample_slot;

  // Farrow results
  logic        farrow_valid;
  logic [4:0]  farrow_slot;
  logic [31:0] farrow_data;

  // frame writes
  logic                   frame_write;
  logic [7:0]             frame_addr;
  logic [LANES-1:0][63:0] frame_write_data;

  // lane results and the pair sums that cross the inner corner, channels 2 and 3 going north and 0 and 1 going south
  logic [LANES-1:0][3:0][1:0][40:0] lane_result;
  logic [1:0][1:0][41:0]            pair_north;
  logic [1:0][1:0][41:0]            pair_south;
  logic                             unused_strobe;

  // mailbox
  logic        mb_req;
  logic        mb_write;
  logic [7:0]  mb_addr;
  logic [31:0] mb_wdata;
  logic        mb_ack;
  logic [31:0] mb_rdata;
  logic        core_busy;

  // configuration and commit
  logic [4:0]  cfg_scale;
  logic [15:0] cfg_frame_len_next;
  logic [63:0] cfg_channel_map;
  logic        commit_armed;
  logic [2:0]  commit_fields;
  logic [4:0]  commit_path;
  logic [31:0] commit_delay;
  logic [31:0] commit_rate;
  logic [31:0] commit_step;
  logic        commit_applied;

  // status events
  logic        ev_tx_underrun;
  logic        ev_frame_short;
  logic        ev_frame_long;
  logic        ev_frame_late;
  logic [31:0] ev_delay_limit;
  logic [31:0] ev_rate_limit;
  logic        ev_set_start;
  logic        ev_frame_swap;

  // scan chains are stitched after synthesis
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 9'd0;

  uacr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  uacr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_sync_rst_n)
  );

  uacr_fill u_fill (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .fill_write (fill_write),
    .fill_addr  (fill_addr),
    .fill_end   (fill_end),
    .fill_done  (fill_done)
  );

  uacr_sequencer u_sequencer (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .fill_end            (fill_end),
    .frame_len_next      (cfg_frame_len_next),
    .frame_complete_next (frame_complete_next),
    .run                 (run),
    .phase               (phase),
    .run_ahead           (run_ahead),
    .phase_ahead         (phase_ahead),
    .period              (period),
    .half_ahead          (half_ahead),
    .frame_index         (frame_index),
    .frame_swap          (frame_swap),
    .ev_set_start        (ev_set_start),
    .ev_frame_swap       (ev_frame_swap),
    .ev_frame_late       (ev_frame_late)
  );

  uacr_writer u_writer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .run            (run),
    .run_ahead      (run_ahead),
    .phase          (phase),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_ready       (tx_ready),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .ev_tx_underrun (ev_tx_underrun)
  );

  uacr_tracker u_tracker (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .run            (run),
    .phase          (phase),
    .period         (period),
    .fill_write     (fill_write),
    .fill_addr      (fill_addr),
    .commit_armed   (commit_armed),
    .commit_fields  (commit_fields),
    .commit_path    (commit_path),
    .commit_delay   (commit_delay),
    .commit_rate    (commit_rate),
    .commit_step    (commit_step),
    .commit_applied (commit_applied),
    .ev_delay_limit (ev_delay_limit),
    .ev_rate_limit  (ev_rate_limit),
    .pointer_valid  (pointer_valid),
    .pointer_sample (pointer_sample),
    .pointer_mu     (pointer_mu),
    .pointer_slot   (pointer_slot)
  );

  uacr_delay_line u_delay_line (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .period          (period),
    .fill_write      (fill_write),
    .fill_addr       (fill_addr),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .pointer_valid   (pointer_valid),
    .pointer_sample  (pointer_sample),
    .pointer_mu      (pointer_mu),
    .pointer_slot    (pointer_slot),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .sample_rotation (sample_rotation),
    .sample_mu       (sample_mu),
    .sample_slot     (sample_slot)
  );

  uacr_farrow u_farrow (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .sample_rotation (sample_rotation),
    .sample_mu       (sample_mu),
    .sample_slot     (sample_slot),
    .result_valid    (farrow_valid),
    .result_slot     (farrow_slot),
    .result_data     (farrow_data)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    uacr_lane #(
      .LANE (2'(i))
    ) u_lane (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .run_ahead    (run_ahead),
      .phase_ahead  (phase_ahead),
      .half_ahead   (half_ahead),
      .frame_index  (frame_index),
      .channel_map  (cfg_channel_map[16*i+15:16*i]),
      .fill_write   (fill_write),
      .fill_addr    (fill_addr),
      .farrow_valid (farrow_valid),
      .farrow_slot  (farrow_slot),
      .farrow_data  (farrow_data),
      .frame_write  (frame_write),
      .frame_addr   (frame_addr),
      .frame_data   (frame_write_data[i]),
      .result       (lane_result[i])
    );
  end

  uacr_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .run                 (run),
    .run_ahead           (run_ahead),
    .phase               (phase),
    .frame_swap          (frame_swap),
    .frame_valid         (frame_valid),
    .frame_data          (frame_data),
    .frame_last          (frame_last),
    .frame_ready         (frame_ready),
    .frame_complete_next (frame_complete_next),
    .write_valid         (frame_write),
    .write_addr          (frame_addr),
    .write_data          (frame_write_data),
    .ev_frame_short      (ev_frame_short),
    .ev_frame_long       (ev_frame_long)
  );

  // combiner parts beside the DAC pins of their arm: channels 0 and 1 and the strobe in the southeast arm with lanes
  // 0 and 1, channels 2 and 3 in the northwest arm with lanes 2 and 3
  uacr_combiner #(
    .CHANNEL_BASE (0),
    .STROBE       (1'b1)
  ) u_combiner_se (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .run_ahead   (run_ahead),
    .phase_ahead (phase_ahead),
    .cfg_scale   (cfg_scale),
    .lane_result (lane_result[1:0]),
    .pair_in     (pair_south),
    .pair_out    (pair_north),
    .dac_data    (dac_data[63:0]),
    .dac_strobe  (dac_strobe)
  );

  uacr_combiner #(
    .CHANNEL_BASE (2),
    .STROBE       (1'b0)
  ) u_combiner_nw (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .run_ahead   (run_ahead),
    .phase_ahead (phase_ahead),
    .cfg_scale   (cfg_scale),
    .lane_result (lane_result[3:2]),
    .pair_in     (pair_north),
    .pair_out    (pair_south),
    .dac_data    (dac_data[127:64]),
    .dac_strobe  (unused_strobe)
  );

  uacr_regfile u_regfile (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mb_req             (mb_req),
    .mb_write           (mb_write),
    .mb_addr            (mb_addr),
    .mb_wdata           (mb_wdata),
    .mb_ack             (mb_ack),
    .mb_rdata           (mb_rdata),
    .core_busy          (core_busy),
    .fill_done          (fill_done),
    .cfg_scale          (cfg_scale),
    .cfg_frame_len_next (cfg_frame_len_next),
    .cfg_channel_map    (cfg_channel_map),
    .commit_armed       (commit_armed),
    .commit_fields      (commit_fields),
    .commit_path        (commit_path),
    .commit_delay       (commit_delay),
    .commit_rate        (commit_rate),
    .commit_step        (commit_step),
    .commit_applied     (commit_applied),
    .ev_tx_underrun     (ev_tx_underrun),
    .ev_frame_short     (ev_frame_short),
    .ev_frame_long      (ev_frame_long),
    .ev_frame_late      (ev_frame_late),
    .ev_delay_limit     (ev_delay_limit),
    .ev_rate_limit      (ev_rate_limit),
    .ev_set_start       (ev_set_start),
    .ev_frame_swap      (ev_frame_swap)
  );

  uacr_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .mb_req     (mb_req),
    .mb_write   (mb_write),
    .mb_addr    (mb_addr),
    .mb_wdata   (mb_wdata),
    .mb_ack     (mb_ack),
    .mb_rdata   (mb_rdata),
    .core_busy  (core_busy)
  );

endmodule
