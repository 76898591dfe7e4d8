`timescale 1ns/1ps

module uacr_xcheck_tb;

  localparam int PERIOD = 264;
  localparam int FILL_LIMIT = 600;
  localparam int FRAME_WORDS = 1024;
  localparam int FRAME_LEN = 80;
  localparam int RING_HOLDOFF = 6;
  localparam real CLK_HIGH = 3.945;
  localparam real CLK_LOW = 3.946;
  localparam real RING_NS = 50.0;
  localparam logic [31:0] BLOCK_ID = 32'h5541_4352;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic tx_valid = 0;
  logic [31:0] tx_data = '0;
  logic frame_valid = 0;
  logic [63:0] frame_data = '0;
  logic frame_last = 0;
  logic [7:0] ring_in = '0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  wire tx_ready;
  wire frame_ready;
  wire [127:0] dac_data;
  wire dac_strobe;
  wire [7:0] ring_out;
  wire [8:0] scan_out;

  uacr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_last(frame_last),
    .dac_data(dac_data),
    .dac_strobe(dac_strobe),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int periods = 100;
  int errors = 0;
  longint cycles_checked = 0;
  longint ring_cycles_checked = 0;
  int strobes = 0;
  int strobes_known = 0;
  int strobes_nonzero = 0;
  int unknown_at_start = 0;
  int samples_taken = 0;
  int words_taken = 0;
  int responses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  initial begin
    #3.217;
    forever begin
      clk = 1;
      #(CLK_HIGH);
      clk = 0;
      #(CLK_LOW);
    end
  end

  initial begin
    #11.73;
    forever begin
      ring_clk = 1;
      #(RING_NS / 2.0);
      ring_clk = 0;
      #(RING_NS / 2.0);
    end
  end

  // windows: the outputs of a domain are judged from the time step after its reset is asserted
  real core_reset_time = -1.0;
  real ring_reset_time = -1.0;
  bit core_judged = 0;
  bit ring_judged = 0;
  longint cycle = 0;
  longint release_cycle = 0;
  longint start_cycle = -1;

  always @(negedge clk) begin
    cycle++;
    core_judged = core_reset_time >= 0.0 && $realtime > core_reset_time;
    if (!core_judged) begin
      if ($isunknown({tx_ready, frame_ready, dac_strobe, dac_data})) unknown_at_start++;
    end else begin
      cycles_checked++;
      if ($isunknown({tx_ready, frame_ready, dac_strobe}))
        fail($sformatf("cycle %0d: tx_ready %b frame_ready %b dac_strobe %b", cycle, tx_ready, frame_ready,
                       dac_strobe));
      if ($isunknown(dac_data)) fail($sformatf("cycle %0d: dac_data %h", cycle, dac_data));
      if ($isunknown(scan_out) || scan_out !== '0) fail($sformatf("cycle %0d: scan_out %b", cycle, scan_out));
      if (!rst_n && {tx_ready, frame_ready, dac_strobe, dac_data} !== '0)
        fail($sformatf("cycle %0d: outputs not low in reset", cycle));
      if (dac_strobe === 1'b1) begin
        strobes++;
        if (!$isunknown(dac_data)) strobes_known++;
        if (!$isunknown(dac_data) && dac_data != '0) strobes_nonzero++;
      end
      if (start_cycle < 0 && rst_n && tx_ready === 1'b1) begin
        start_cycle = cycle;
        if (cycle - release_cycle > FILL_LIMIT + 2)
          fail($sformatf("fill took %0d cycles", cycle - release_cycle - 1));
      end
    end
    drive_tx();
    drive_frame();
  end

  always @(negedge ring_clk) begin
    ring_judged = ring_reset_time >= 0.0 && $realtime > ring_reset_time;
    if (ring_judged) begin
      ring_cycles_checked++;
      if ($isunknown(ring_out)) fail($sformatf("ring_out %b", ring_out));
      else if (!ring_rst_n && ring_out !== 8'h00) fail($sformatf("ring_out %h in ring reset", ring_out));
      else ring_receive();
    end
    ring_send();
  end

  // transmit and frame sources, with known data
  task automatic drive_tx();
    if (start_cycle < 0) return;
    tx_valid <= 1'b1;
    tx_data <= $urandom;
    if (tx_ready === 1'b1) samples_taken++;
  endtask

  task automatic drive_frame();
    if (start_cycle < 0 || words_taken >= FRAME_WORDS) begin
      frame_valid <= 1'b0;
      frame_last <= 1'b0;
      return;
    end
    frame_valid <= 1'b1;
    frame_last <= words_taken == FRAME_WORDS - 1;
    // small gains keep the sums inside the DAC range
    frame_data <= {16'($urandom_range(0, 15)), 16'($urandom_range(0, 15)), 16'($urandom_range(0, 2047)),
                   16'($urandom_range(0, 2047))};
    if (frame_ready === 1'b1) words_taken++;
  endtask

  // ring host: a write of FRAME_LEN, then a read of ID
  byte unsigned send_queue [$];
  int ring_edges = 0;
  logic [7:0] packet [6];
  int packet_count = 0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_edges = 0;
    else if (ring_edges < 8) ring_edges++;
  end

  task automatic queue_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    send_queue.push_back(header);
    send_queue.push_back(address);
    for (int index = 0; index < 4; index++) send_queue.push_back(data[8 * index +: 8]);
  endtask

  task automatic ring_send();
    if (!ring_rst_n || ring_edges < RING_HOLDOFF || send_queue.size() == 0) begin
      ring_in <= 8'h00;
      return;
    end
    ring_in <= send_queue.pop_front();
  endtask

  task automatic ring_receive();
    logic [31:0] data;
    if (packet_count == 0 && ring_out === 8'h00) return;
    packet[packet_count] = ring_out;
    packet_count++;
    if (packet_count < 6) return;
    packet_count = 0;
    responses++;
    data = {packet[5], packet[4], packet[3], packet[2]};
    if (packet[1] != 8'h00) fail($sformatf("ring response %h with status %h", packet[0], packet[1]));
    else if (packet[0] == 8'hC1 && data != BLOCK_ID) fail($sformatf("ID read as %h", data));
    else if (packet[0] != 8'hC1 && packet[0] != 8'hE1) fail($sformatf("unexpected ring packet %h", packet[0]));
  endtask

  initial begin
    void'($value$plusargs("periods=%d", periods));

    // unknown state with clocks running, then both resets
    repeat (8) @(posedge clk);
    #1.3;
    ring_reset_time = $realtime;
    ring_rst_n = 0;
    core_reset_time = $realtime;
    rst_n = 0;
    #97.3;
    ring_rst_n = 1;
    #13.1;
    rst_n = 1;
    release_cycle = cycle;

    while (start_cycle < 0 && cycle - release_cycle <= FILL_LIMIT + 8) @(negedge clk);
    if (start_cycle < 0) fail("period 0 did not start after the fill");
    // the block drops a request that arrives while one is pending
    queue_packet(8'hA1, 8'h02, FRAME_LEN);
    while (responses < 1 && cycle < start_cycle + 2 * PERIOD) @(negedge clk);
    queue_packet(8'h81, 8'h00, 32'h0);
    while (start_cycle >= 0 && cycle < start_cycle + longint'(periods) * PERIOD) @(negedge clk);

    if (unknown_at_start == 0) fail("no output was unknown before the reset, so the start was not unknown");
    if (strobes != periods - 1) fail($sformatf("%0d strobes in %0d periods", strobes, periods));
    if (strobes_nonzero == 0) fail("every output set was zero, so the frame never reached the DAC");
    if (responses != 2) fail($sformatf("%0d ring responses, expected 2", responses));
    if (words_taken != FRAME_WORDS) fail($sformatf("%0d of %0d frame words taken", words_taken, FRAME_WORDS));
    $display("checked: %0d clk cycles, %0d ring cycles, %0d strobes, %0d with dac_data known and %0d of them not zero",
             cycles_checked, ring_cycles_checked, strobes, strobes_known, strobes_nonzero);
    $display("%0d samples, %0d frame words and %0d ring responses taken", samples_taken, words_taken, responses);
    $display("unknown outputs in %0d cycles before the reset", unknown_at_start);
    if (start_cycle >= 0) $display("period 0 started %0d cycles after the release", start_cycle - release_cycle);
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown or wrong outputs");
    end
    $finish;
  end

endmodule
