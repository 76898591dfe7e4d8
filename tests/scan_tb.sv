`timescale 1ns/1ps

module uacr_scan_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int ALTERNATING = 64;
  localparam int MARKER_FIELD = 64;
  localparam int IDLE_CYCLES = 32;

  // Each clock stops in turn for a few cycles once every flop holds pattern bits. A flop on the other clock then
  // stands still or runs on inside the chain and spoils bits that are still to be checked at its output.
  localparam int PAUSE = 16;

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
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire tx_ready;
  wire frame_ready;
  wire [127:0] dac_data;
  wire dac_strobe;
  wire [7:0] ring_out;
  wire [CHAIN_COUNT-1:0] scan_out;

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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // pattern: alternating bits, one marker at its own place in each chain, then pseudo-random bits
  function automatic logic stream_bit(input int chain, input int index);
    logic [31:0] mixed;
    if (index < ALTERNATING) return index[0] ^ chain[0];
    if (index < ALTERNATING + MARKER_FIELD) return index == ALTERNATING + 8 + 5 * chain;
    mixed = index * 32'h9E37_79B1 + chain * 32'h7F4A_7C15;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 13);
    return mixed[7];
  endfunction

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // shift edges that each chain has seen, and the bits checked at its output
  int shifts [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int early [CHAIN_COUNT];

  function automatic bit finished(input int stream_length);
    foreach (checked[chain]) if (checked[chain] < stream_length) return 0;
    return 1;
  endfunction

  // one low phase, then the rising edge of each running clock
  task automatic shift_cycle(input bit clk_runs, input bit ring_runs);
    foreach (scan_in[chain]) scan_in[chain] = stream_bit(chain, shifts[chain]);
    #(HALF_PERIOD);
    foreach (scan_out[chain]) begin
      // The flops start unknown, so a known output before the chain is full means a shorter path.
      if (shifts[chain] < CHAIN_LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
      end else begin
        if (scan_out[chain] !== stream_bit(chain, shifts[chain] - CHAIN_LENGTH[chain])) begin
          wrong[chain]++;
          if (wrong[chain] <= 3)
            fail($sformatf("chain %0d after %0d shifts: scan_out %b, expected bit %0d of the pattern (%b)", chain,
                           shifts[chain], scan_out[chain], shifts[chain] - CHAIN_LENGTH[chain],
                           stream_bit(chain, shifts[chain] - CHAIN_LENGTH[chain])));
        end
        checked[chain]++;
      end
    end
    if (clk_runs) clk = 1;
    if (ring_runs) ring_clk = 1;
    foreach (shifts[chain]) if (CHAIN_CLOCK[chain] == 0 ? clk_runs : ring_runs) shifts[chain]++;
    #(HALF_PERIOD);
    clk = 0;
    ring_clk = 0;
  endtask

  int held_low = 0;

  // scan_out is judged after scan_in changes and after each edge
  task automatic idle_cycle();
    scan_in = CHAIN_COUNT'($urandom);
    #1;
    if (scan_out !== '0) fail($sformatf("scan_out %b with scan_en low, test_mode %b", scan_out, test_mode));
    #(HALF_PERIOD - 1);
    clk = 1;
    ring_clk = 1;
    #1;
    if (scan_out !== '0) fail($sformatf("scan_out %b with scan_en low, test_mode %b", scan_out, test_mode));
    held_low++;
    #(HALF_PERIOD - 1);
    clk = 0;
    ring_clk = 0;
  endtask

  initial begin
    int stream_length;
    int ring_pause;
    int clk_pause;
    int cycles;

    // every flop holds pattern bits when the pauses start, and the bits they can spoil are still to be checked
    ring_pause = longest() + ALTERNATING + MARKER_FIELD;
    clk_pause = ring_pause + 2 * PAUSE;
    stream_length = clk_pause + 2 * PAUSE + 128;

    // shift mode, resets inactive
    cycles = 0;
    while (!finished(stream_length)) begin
      shift_cycle(cycles < clk_pause || cycles >= clk_pause + PAUSE,
                  cycles < ring_pause || cycles >= ring_pause + PAUSE);
      cycles++;
    end

    // capture and functional mode: the outputs are gated
    scan_en = 0;
    repeat (IDLE_CYCLES) idle_cycle();
    test_mode = 0;
    repeat (IDLE_CYCLES) idle_cycle();

    foreach (CHAIN_LENGTH[chain]) begin
      $display("checked: chain %0d (%0d flops on %s): %0d shifts, %0d bits at scan_out, %0d wrong", chain,
               CHAIN_LENGTH[chain], CHAIN_CLOCK[chain] == 0 ? "clk" : "ring_clk", shifts[chain], checked[chain],
               wrong[chain]);
      if (early[chain] > 0)
        fail($sformatf("chain %0d: scan_out known in %0d cycles before %0d shifts", chain, early[chain],
                       CHAIN_LENGTH[chain]));
    end
    $display("checked: %0d shift cycles, ring_clk held from cycle %0d and clk from cycle %0d for %0d each",
             cycles, ring_pause, clk_pause, PAUSE);
    $display("checked: %0d edges with scan_en low", held_low);
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan chains do not shift as listed");
    end
    $finish;
  end

endmodule
