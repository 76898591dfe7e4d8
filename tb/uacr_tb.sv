`timescale 1ns/1ps

module uacr_tb;

  localparam int PERIOD = 264;
  localparam int STROBE_PHASE = 7;
  localparam int WRITE_SLOT = 10;
  localparam int FILL_LIMIT = 600;
  // After ring_rst_n rises the node samples nothing for two edges (its reset synchronizer) and then needs
  // five idle bytes to synchronize, so the host sends seven idle bytes and a header is the eighth byte.
  localparam int RESET_SYNC_EDGES = 2;
  localparam int RESYNC_IDLES = 5;
  localparam int RING_HOLDOFF = RESET_SYNC_EDGES + RESYNC_IDLES;
  localparam real RING_NS = 50.0;
  localparam real RING_START_NS = 11.73;

  localparam int MAX_SEGMENTS = 512;
  localparam int MAX_TX = 4096;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_GATES = 1024;
  localparam int MAX_SETS = 4096;
  localparam int MAX_SCRIPT = 4096;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam logic [31:0] OPEN = 32'h7FFF_FFFF;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_WAIT_AT = 1;
  localparam int OP_WAIT_SYNC = 2;
  localparam int OP_WAIT_NS = 3;
  localparam int OP_WAIT_RING = 4;
  localparam int OP_REQUEST = 5;
  localparam int OP_FOREIGN = 6;
  localparam int OP_CORE_RESET = 7;
  localparam int OP_RING_RESET = 8;
  localparam int OP_LIMIT = 9;
  localparam int OP_DRAIN = 10;
  localparam int OP_WAIT_RESPONSE = 11;
  localparam int OP_CORE_RESET_START = 12;
  localparam int OP_BURST = 13;
  localparam int OP_STREAM = 14;

  // request flags
  localparam int TIMED = 1 << 0;
  localparam int NO_RESPONSE = 1 << 1;
  localparam int EITHER_STATUS = 1 << 2;
  localparam int ALTERNATIVE = 1 << 3;
  localparam int CORE_PULSE = 1 << 4;
  localparam int RING_PULSE = 1 << 5;
  localparam int STATUS_RESET = 1 << 6;
  localparam int NOT_BEFORE = 1 << 7;
  localparam int NO_WAIT = 1 << 8;
  localparam int PULSE_AT_PHASE = 1 << 9;

  // stream flags
  localparam int STREAM_ANCHOR = 1 << 0;

  // segment and run flags
  localparam int ZERO_OUTPUTS = 1 << 0;
  localparam int EXACT_COUNT = 1 << 1;
  localparam int FIGURE_CPO = 1 << 0;
  localparam int FIGURE_LATENCY = 1 << 1;

  // ports
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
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

  // vectors
  logic [511:0] seg_mem [MAX_SEGMENTS];
  logic [127:0] tx_mem [MAX_TX];
  logic [67:0] word_mem [MAX_WORDS];
  logic [255:0] gate_mem [MAX_GATES];
  logic [159:0] set_mem [MAX_SETS];
  logic [511:0] script_mem [MAX_SCRIPT];

  string test = "";
  bit verbose = 0;
  bit dac_log = 0;
  real period_ns = 7.891;
  real clk_high = 3.945;
  real clk_low = 3.946;

  // errors
  int errors = 0;
  bit finished = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    report_figures();
    $display("checked: %0d output sets (%0d not zero), %0d samples, %0d frame words, %0d responses, %0d forwarded packets, %0d segments",
             sets_checked, sets_nonzero, samples_taken, words_taken, responses_checked, packets_forwarded, seg + 1);
    $display("%0d forwarded packets with the exact latency checked, %0d cycles with frame_ready checked low, %0d frame words taken at a fixed edge",
             packets_exact, ready_low_checks, words_timed);
    $display("ring: %0d responses with status 01, %0d lost in a ring reset, %0d with the alternative value",
             responses_reset, responses_lost, values_alternative);
    $display("ring: %0d streams through a ring reset of the block alone, %0d ring_out bytes compared in them",
             streams_run, stream_bytes);
    if (responses_checked != 0)
      $display("ring: request to response %0.1f clk cycles on average, %0.1f at most",
               round_trip_sum / period_ns / responses_checked, round_trip_max / period_ns);
    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks, with ring_clk at an unrelated phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.891;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    #3.217;
    forever begin
      clk = 1;
      #(clk_high);
      clk = 0;
      #(clk_low);
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1;
      #(RING_NS / 2.0);
      ring_clk = 0;
      #(RING_NS / 2.0);
    end
  end

  // segment state, counted in clk cycles from phase 0 of period 0 (F)
  longint cycle_count = 0;
  longint cycle_limit = 64'd3_000_000;
  real posedge_time = 0.0;
  int run_flags = 0;
  int seg = 0;
  int seg_total = 0;
  bit synced = 0;
  bit reset_applied = 0;
  bit fill_reported = 0;
  longint f_cycle = 0;
  real f_time = 0.0;
  longint release_cycle = 0;
  // outputs are judged in reset only from the time step after its assertion
  real core_reset_time = -1.0;
  real ring_reset_time = -1.0;

  int tx_base = 0, tx_count = 0, tx_next = 0;
  int word_base = 0, word_count = 0, word_next = 0;
  int gate_base = 0, gate_count = 0, release_gate = 0, deadline_gate = 0;
  longint word_release = 0;
  int set_base = 0, set_count = 0, sets_seen = 0;
  int seg_flags = 0;
  int latency_low = 0, latency_high = 0;
  bit tx_held = 0;
  logic [127:0] dac_expected = '0;
  longint accept_edge [MAX_TX];
  bit low_reported [MAX_GATES];

  // totals
  int sets_checked = 0;
  int sets_nonzero = 0;
  int samples_taken = 0;
  int words_taken = 0;
  int words_timed = 0;
  int responses_checked = 0;
  int packets_forwarded = 0;
  int packets_exact = 0;
  int ready_low_checks = 0;
  int responses_reset = 0;
  int responses_lost = 0;
  int values_alternative = 0;
  real round_trip_sum = 0.0;
  real round_trip_max = 0.0;
  real request_start = 0.0;

  // figures
  longint strobe_spacing_sum = 0;
  longint strobe_spacings = 0;
  longint last_strobe = -1;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int latencies = 0;

  event tick;
  event ring_tick;

  function automatic logic [31:0] field(input logic [511:0] line, input int index);
    return line[32 * index +: 32];
  endfunction

  function automatic longint signed_field(input logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint relative();
    return cycle_count - f_cycle;
  endfunction

  function automatic longint phase_cycle(input longint period, input longint phase);
    return period * PERIOD + phase;
  endfunction

  function automatic longint cycle_at(input real time_ns);
    return longint'($floor((time_ns - f_time) / period_ns));
  endfunction

  task automatic load_segment(input int index);
    logic [511:0] line;
    line = seg_mem[index];
    tx_base = field(line, 0);
    tx_count = field(line, 1);
    word_base = field(line, 2);
    word_count = field(line, 3);
    gate_base = field(line, 4);
    gate_count = field(line, 5);
    set_base = field(line, 6);
    set_count = field(line, 7);
    seg_flags = field(line, 8);
    latency_low = field(line, 9);
    latency_high = field(line, 10);
    tx_next = 0;
    word_next = 0;
    release_gate = 0;
    deadline_gate = 0;
    word_release = 0;
    sets_seen = 0;
    tx_held = 0;
    dac_expected = '0;
    last_strobe = -1;
    synced = 0;
    fill_reported = 0;
    for (int index = 0; index < MAX_GATES; index++) low_reported[index] = 0;
  endtask

  task automatic end_segment();
    if ((seg_flags & EXACT_COUNT) != 0) begin
      if (sets_seen != set_count)
        fail($sformatf("segment %0d: %0d output sets before the reset, expected %0d", seg, sets_seen, set_count));
      if (tx_next != tx_count)
        fail($sformatf("segment %0d: %0d of %0d samples taken before the reset", seg, tx_next, tx_count));
    end
    check_latency_range();
    if (seg + 1 >= seg_total) begin
      fail("core reset beyond the last segment");
      return;
    end
    seg++;
    load_segment(seg);
  endtask

  task automatic check_latency_range();
    if (latency_high != 0 && latencies != 0) begin
      if (latency_min != latency_low || latency_max != latency_high)
        fail($sformatf("latency from %0d to %0d cycles, expected %0d to %0d",
                       latency_min, latency_max, latency_low, latency_high));
    end
  endtask

  // clk domain: all inputs change and all outputs are read at the falling edge

  always @(posedge clk) posedge_time = $realtime;

  always @(negedge clk) begin
    cycle_count++;
    if (cycle_count > cycle_limit) begin
      fail("watchdog: the run did not finish in time");
      finish_run();
    end
    if (errors >= 200) finish_run();
    if (!rst_n) reset_applied = 1;
    if (reset_applied) begin
      if (scan_out !== '0) fail($sformatf("scan_out %h while scan_en is low", scan_out));
      if (!rst_n || !synced) check_idle();
      if (synced) begin
        check_dac();
        check_ready();
      end
    end
    drive_tx();
    drive_frame();
    -> tick;
  end

  task automatic check_idle();
    if (!rst_n && $realtime == core_reset_time) return;
    if (dac_strobe !== 1'b0 || dac_data !== '0)
      fail($sformatf("dac_strobe %b dac_data %h before the first output set", dac_strobe, dac_data));
    if (!rst_n) begin
      if (tx_ready !== 1'b0 || frame_ready !== 1'b0)
        fail($sformatf("tx_ready %b frame_ready %b in reset", tx_ready, frame_ready));
      return;
    end
    if (tx_ready === 1'b1) begin
      synced = 1;
      f_cycle = cycle_count;
      f_time = posedge_time;
      if (frame_ready !== 1'b1) fail("frame_ready is not high with tx_ready in period 0");
      if (cycle_count - release_cycle > FILL_LIMIT + 2)
        fail($sformatf("fill took %0d cycles after the reset", cycle_count - release_cycle - 1));
    end else begin
      if (frame_ready !== 1'b0) fail("frame_ready high before tx_ready after a reset");
      if (tx_ready !== 1'b0) fail($sformatf("tx_ready is %b during the fill", tx_ready));
      if (!fill_reported && cycle_count - release_cycle > FILL_LIMIT + 8) begin
        fail("period 0 did not start after the fill");
        fill_reported = 1;
      end
    end
  endtask

  task automatic check_dac();
    longint rel;
    longint number;
    bit strobe_due;
    logic [159:0] entry;
    logic [31:0] measured;
    int latency;
    rel = relative();
    strobe_due = rel >= PERIOD + STROBE_PHASE && (rel - STROBE_PHASE) % PERIOD == 0;
    if (dac_strobe !== strobe_due) begin
      fail($sformatf("dac_strobe %b at phase %0d of period %0d", dac_strobe,
                     rel % PERIOD, rel / PERIOD));
    end
    if (strobe_due) begin
      number = (rel - STROBE_PHASE) / PERIOD - 1;
      if (dac_log) $display("DAC %0d %0d %h", seg, number, dac_data);
      if (last_strobe >= 0) begin
        strobe_spacing_sum += rel - last_strobe;
        strobe_spacings++;
      end
      last_strobe = rel;
      sets_seen = int'(number) + 1;
      if (number < set_count) begin
        entry = set_mem[set_base + int'(number)];
        dac_expected = entry[127:0];
        sets_checked++;
        if (dac_expected != '0) sets_nonzero++;
        measured = entry[159:128];
        if (measured != NONE) begin
          if (accept_edge[tx_base + int'(measured)] < 0) begin
            fail($sformatf("set %0d holds sample entry %0d, which was not taken", number, measured));
          end else begin
            latency = int'(rel - accept_edge[tx_base + int'(measured)]);
            if (latency != int'(tx_mem[tx_base + int'(measured)][127:96]))
              fail($sformatf("latency %0d cycles for entry %0d, expected %0d", latency, measured,
                             tx_mem[tx_base + int'(measured)][127:96]));
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            latencies++;
          end
        end
      end else if ((seg_flags & ZERO_OUTPUTS) != 0) begin
        dac_expected = '0;
      end else begin
        fail($sformatf("output set %0d is beyond the %0d expected", number, set_count));
      end
    end
    if (dac_data !== dac_expected) begin
      fail($sformatf("set %0d at phase %0d: dac_data %h, expected %h", sets_seen - 1, rel % PERIOD,
                     dac_data, dac_expected));
      dac_expected = dac_data;
    end
  endtask

  // tx_ready is high exactly when the writer holds nothing
  task automatic check_ready();
    if (tx_ready !== !tx_held)
      fail($sformatf("tx_ready %b at phase %0d of period %0d, the writer %s a sample", tx_ready,
                     relative() % PERIOD, relative() / PERIOD, tx_held ? "holds" : "does not hold"));
  endtask

  task automatic drive_tx();
    logic [127:0] entry;
    longint at;
    longint rel;
    bit offered;
    bit taken;
    rel = relative();
    offered = 0;
    taken = 0;
    if (tx_next < tx_count) begin
      entry = tx_mem[tx_base + tx_next];
      at = signed_field(entry[31:0]);
      offered = synced ? rel >= at : (at < 0 && rst_n);
      if (offered) begin
        tx_valid <= 1'b1;
        tx_data <= entry[63:32];
        if (synced && tx_ready === 1'b1) begin
          taken = 1;
          accept_edge[tx_base + tx_next] = rel + 1;
          if (entry[95:64] != rel + 1)
            fail($sformatf("sample entry %0d taken at edge %0d, expected %0d", tx_next, rel + 1,
                           signed_field(entry[95:64])));
          tx_next++;
          samples_taken++;
        end
      end
    end
    if (!offered) begin
      tx_valid <= 1'b0;
      tx_data <= 32'hDEAD_BEEF;
    end
    if (synced) begin
      if (taken) tx_held = 1;
      else if (rel % PERIOD == WRITE_SLOT) tx_held = 0;
    end
  endtask

  // words whose accepting edge the schedule fixes
  task automatic check_word_edge(input longint taken_edge);
    logic [255:0] gate;
    for (int index = 0; index < gate_count; index++) begin
      gate = gate_mem[gate_base + index];
      if (field(gate, 0) == word_next && field(gate, 5) != NONE) begin
        words_timed++;
        if (taken_edge != signed_field(field(gate, 5)))
          fail($sformatf("frame word %0d taken at edge %0d (phase %0d), expected edge %0d", word_next, taken_edge,
                         taken_edge % PERIOD, signed_field(field(gate, 5))));
      end
    end
  endtask

  task automatic drive_frame();
    logic [255:0] gate;
    logic [67:0] word;
    longint rel;
    bit offered;
    rel = relative();
    offered = 0;

    while (release_gate < gate_count && field(gate_mem[gate_base + release_gate], 0) <= word_next) begin
      gate = gate_mem[gate_base + release_gate];
      if (field(gate, 1) != OPEN) word_release = signed_field(field(gate, 1));
      release_gate++;
    end

    if (word_next < word_count) begin
      offered = synced ? rel >= word_release : (word_release < 0 && rst_n);
      if (offered) begin
        word = word_mem[word_base + word_next];
        frame_valid <= 1'b1;
        frame_data <= word[63:0];
        frame_last <= word[64];
        if (synced && frame_ready === 1'b1) begin
          check_word_edge(rel + 1);
          word_next++;
          words_taken++;
        end
      end
    end
    if (!offered) begin
      frame_valid <= 1'b0;
      frame_data <= 64'h0BAD_F00D_0BAD_F00D;
      frame_last <= 1'b0;
    end

    if (synced) begin
      // deadlines and low windows
      while (deadline_gate < gate_count) begin
        gate = gate_mem[gate_base + deadline_gate];
        if (field(gate, 2) == OPEN) begin
          deadline_gate++;
        end else if (word_next > field(gate, 0)) begin
          deadline_gate++;
        end else begin
          if (rel + 1 >= signed_field(field(gate, 2))) begin
            fail($sformatf("frame word %0d not taken by edge %0d (period %0d)", field(gate, 0),
                           signed_field(field(gate, 2)), signed_field(field(gate, 2)) / PERIOD));
            deadline_gate++;
          end
          break;
        end
      end
      for (int index = 0; index < gate_count; index++) begin
        gate = gate_mem[gate_base + index];
        if (field(gate, 3) != NONE && rel >= field(gate, 3) && rel <= field(gate, 4)) begin
          ready_low_checks++;
          if (frame_ready !== 1'b0 && !low_reported[index]) begin
            fail($sformatf("frame_ready high at phase %0d of period %0d, after a complete frame",
                           rel % PERIOD, rel / PERIOD));
            low_reported[index] = 1;
          end
        end
      end
    end
  endtask

  // ring host: upstream and downstream node of the block

  byte unsigned send_queue [$];
  int send_tag [$];
  longint ring_cycle = 0;
  int ring_edges = 0;
  bit ring_reset_applied = 0;

  // tags of queued bytes
  localparam int TAG_PLAIN = 0;
  localparam int TAG_REQUEST_FIRST = 1;
  localparam int TAG_REQUEST_LAST = 2;
  localparam int TAG_FOREIGN = 3;
  localparam int TAG_BURST = 4;
  // a foreign packet whose latency is exactly the tag minus TAG_EXACT
  localparam int TAG_EXACT = 16;

  logic [47:0] forward_bytes [$];
  longint forward_cycle [$];
  int forward_idles [$];
  int forward_rule [$];
  bit burst_active = 0;
  bit burst_inserted = 0;
  int idles_since_response = 1000;
  logic [47:0] foreign_packet = '0;

  bit request_first_sent = 0;
  bit request_last_sent = 0;
  real request_first_time = 0.0;
  real request_last_time = 0.0;

  bit response_wanted = 0;
  bit response_done = 0;
  bit response_lost = 0;
  logic [7:0] response_header = '0;
  logic [47:0] response_bytes = '0;
  real response_time = 0.0;

  logic [7:0] packet [6];
  int packet_count = 0;
  longint packet_cycle = 0;
  real packet_time = 0.0;

  // stream: the upstream node sends given bytes through a ring reset of the block alone, and every byte of
  // ring_out is compared
  localparam int ANCHOR_LIMIT = 400;
  bit stream_on = 0;
  bit stream_anchor = 0;
  bit stream_waiting = 0;
  int stream_position = 0;
  int stream_prefix = 0;
  int stream_total = 0;
  int stream_main = -1;
  int stream_waited = 0;
  int stream_release = 0;
  logic [7:0] stream_in [$];
  logic [7:0] stream_out [$];
  int streams_run = 0;
  int stream_bytes = 0;

  // the node's synchronization, followed from the bytes that it is sent
  bit node_synced = 0;
  int node_idle_run = 0;
  longint node_free_cycle = 0;

  // rising edges of ring_clk since ring_rst_n was last released
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_edges = 0;
      node_synced = 0;
      node_idle_run = 0;
    end else if (ring_edges < 8) begin
      ring_edges++;
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (verbose && (ring_in !== 8'h00 || ring_out !== 8'h00 || !ring_rst_n))
      $display("%0.1f ns ring cycle %0d: in %h out %h reset_n %b", $realtime, ring_cycle, ring_in, ring_out, ring_rst_n);
    if (stream_on) begin
      stream_step();
    end else begin
      ring_receive();
      ring_send();
    end
    -> ring_tick;
  end

  // the byte driven now is sampled at rising edge ring_edges + 1 after the release
  task automatic node_takes(input logic [7:0] value);
    if (!ring_rst_n) begin
      node_synced = 0;
      node_idle_run = 0;
      return;
    end
    if (node_synced || ring_edges + 1 <= (test_mode ? 0 : RESET_SYNC_EDGES)) return;
    node_idle_run = value == 8'h00 ? node_idle_run + 1 : 0;
    if (node_idle_run == RESYNC_IDLES) begin
      node_synced = 1;
      node_free_cycle = ring_cycle + 4;
    end
  endtask

  task automatic check_unsynced_out();
    if (ring_rst_n && (!node_synced || ring_cycle < node_free_cycle) && ring_out !== 8'h00)
      fail($sformatf("ring_out %h before the node has taken five idle bytes after its ring reset", ring_out));
  endtask

  function automatic bit on_ring_edge(input real at);
    real offset;
    offset = at - RING_START_NS - RING_NS * $floor((at - RING_START_NS) / RING_NS);
    return offset < 0.0005 || offset > RING_NS - 0.0005;
  endfunction

  task automatic ring_send();
    int tag;
    if (!ring_rst_n) begin
      send_queue.delete();
      send_tag.delete();
      ring_in <= 8'h00;
      node_takes(8'h00);
      return;
    end
    if (ring_edges < RING_HOLDOFF || send_queue.size() == 0) begin
      ring_in <= 8'h00;
      node_takes(8'h00);
      if (idles_since_response < 1000) idles_since_response++;
      return;
    end
    if (send_queue[0] != 8'h00 && !node_synced)
      fail($sformatf("the host sends %h before the node has taken five idle bytes after its ring reset", send_queue[0]));
    ring_in <= send_queue[0];
    node_takes(send_queue[0]);
    tag = send_tag[0];
    if (tag == TAG_REQUEST_FIRST) begin
      request_first_sent = 1;
      request_first_time = $realtime;
    end else if (tag == TAG_REQUEST_LAST) begin
      request_last_sent = 1;
      request_last_time = $realtime;
    end else if (tag >= TAG_FOREIGN) begin
      for (int index = 0; index < 6; index++) foreign_packet[8 * index +: 8] = send_queue[index];
      forward_bytes.push_back(foreign_packet);
      forward_cycle.push_back(ring_cycle);
      forward_idles.push_back(idles_since_response);
      forward_rule.push_back(tag);
    end
    void'(send_queue.pop_front());
    void'(send_tag.pop_front());
  endtask

  task automatic ring_receive();
    if (!ring_rst_n) ring_reset_applied = 1;
    if (!ring_reset_applied) return;
    if (!ring_rst_n) begin
      if (ring_out !== 8'h00 && $realtime != ring_reset_time) fail($sformatf("ring_out %h in ring reset", ring_out));
      ring_reset_taken();
      return;
    end
    check_unsynced_out();
    if (packet_count == 0) begin
      if (ring_out === 8'h00) return;
      if (ring_out[7] !== 1'b1) begin
        fail($sformatf("ring_out %h between packets", ring_out));
        return;
      end
      packet_cycle = ring_cycle;
      packet_time = $realtime;
    end
    packet[packet_count] = ring_out;
    packet_count++;
    if (packet_count == 6) begin
      packet_count = 0;
      take_packet();
    end
  endtask

  // the bytes before the main part are a prefix; with an anchor the main part starts when the block's
  // response appears on ring_out
  task automatic stream_step();
    logic [7:0] value;
    if (!ring_rst_n && ring_out !== 8'h00 && $realtime != ring_reset_time)
      fail($sformatf("ring_out %h in ring reset", ring_out));
    check_unsynced_out();
    if (stream_waiting) begin
      if (ring_out === 8'h00) begin
        ring_in <= 8'h00;
        node_takes(8'h00);
        stream_waited++;
        if (stream_waited > ANCHOR_LIMIT) begin
          fail($sformatf("stream %0d: no response within %0d ring cycles", streams_run, ANCHOR_LIMIT));
          stream_on = 0;
        end
        return;
      end
      stream_waiting = 0;
    end
    stream_bytes++;
    if (ring_out !== stream_out[stream_position])
      fail($sformatf("stream %0d, cycle %0d (release after cycle %0d): ring_out %h, expected %h", streams_run,
                     stream_position - stream_prefix, stream_release, ring_out, stream_out[stream_position]));
    value = stream_in[stream_position];
    ring_in <= value;
    node_takes(value);
    if (stream_position >= stream_prefix) stream_main = stream_position - stream_prefix;
    stream_position++;
    if (stream_anchor && stream_position == stream_prefix) stream_waiting = 1;
    if (stream_position == stream_total) stream_on = 0;
  endtask

  task automatic take_packet();
    logic [47:0] bytes;
    longint latency;
    int rule;
    int expected;
    for (int index = 0; index < 6; index++) bytes[8 * index +: 8] = packet[index];
    if (forward_bytes.size() != 0 && bytes == forward_bytes[0]) begin
      latency = packet_cycle - forward_cycle[0];
      rule = forward_rule[0];
      if (rule == TAG_BURST || rule >= TAG_EXACT) begin
        // behind a response inserted into traffic without idle bytes, every byte leaves six cycles late
        expected = rule >= TAG_EXACT ? rule - TAG_EXACT : burst_inserted ? 9 : 3;
        packets_exact++;
        if (latency != expected)
          fail($sformatf("packet %h forwarded after %0d ring cycles, expected %0d", bytes, latency, expected));
      end else begin
        if (forward_idles[0] >= 14) packets_exact++;
        if (forward_idles[0] >= 14 && latency != 3)
          fail($sformatf("packet %h forwarded after %0d ring cycles, expected 3", bytes, latency));
        else if (latency < 3 || latency > 9)
          fail($sformatf("packet %h forwarded after %0d ring cycles", bytes, latency));
      end
      packets_forwarded++;
      void'(forward_bytes.pop_front());
      void'(forward_cycle.pop_front());
      void'(forward_idles.pop_front());
      void'(forward_rule.pop_front());
    end else if (response_wanted && bytes[7:0] == response_header) begin
      if (burst_active) burst_inserted = 1;
      response_wanted = 0;
      response_done = 1;
      response_bytes = bytes;
      response_time = packet_time;
      idles_since_response = 0;
    end else begin
      fail($sformatf("unexpected packet %h on ring_out%s", bytes,
                     forward_bytes.size() != 0 ? $sformatf(", expected %h", forward_bytes[0]) : ""));
    end
  endtask

  // script

  logic [511:0] line;
  int pc = 0;

  function automatic logic [31:0] word_of(input int index);
    return line[32 * index +: 32];
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    verbose = $test$plusargs("verbose");
    dac_log = $test$plusargs("dac_log");
    test_mode = $test$plusargs("test_mode");
    for (int index = 0; index < MAX_TX; index++) accept_edge[index] = -1;
    $readmemh({"tests/cases/", test, "/seg.hex"}, seg_mem);
    $readmemh({"tests/cases/", test, "/tx.hex"}, tx_mem);
    $readmemh({"tests/cases/", test, "/word.hex"}, word_mem);
    $readmemh({"tests/cases/", test, "/gate.hex"}, gate_mem);
    $readmemh({"tests/cases/", test, "/set.hex"}, set_mem);
    $readmemh({"tests/cases/", test, "/script.hex"}, script_mem);
    seg_total = 0;
    while (seg_total < MAX_SEGMENTS && seg_mem[seg_total][511:480] == 32'h5E65_0000)
      seg_total++;
    seg = 0;
    load_segment(0);

    // both resets at the start
    rst_n = 0;
    ring_rst_n = 0;
    #97.3;
    ring_rst_n = 1;
    #13.1;
    rst_n = 1;
    release_cycle = cycle_count;

    while (!finished) begin
      line = script_mem[pc];
      pc++;
      case (int'(word_of(0) & 8'hFF))
        OP_END: begin
          wait_end();
          finish_run();
        end
        OP_WAIT_AT: begin
          wait_sync();
          while (relative() < phase_cycle(word_of(1), word_of(2))) @(tick);
        end
        OP_WAIT_SYNC: wait_sync();
        OP_WAIT_NS: #(real'(word_of(1)));
        OP_WAIT_RING: repeat (word_of(1)) @(ring_tick);
        OP_REQUEST: request(line);
        OP_FOREIGN: foreign(line);
        OP_CORE_RESET: core_reset(real'(word_of(1)) / 1000.0);
        OP_RING_RESET: ring_reset(real'(word_of(1)) / 1000.0);
        OP_LIMIT: begin
          cycle_limit = longint'(word_of(1));
          run_flags = word_of(2);
        end
        OP_DRAIN: drain();
        OP_WAIT_RESPONSE: wait_response(pending_request);
        OP_CORE_RESET_START: core_reset_start(real'(word_of(1)) / 1000.0);
        OP_BURST: burst(line);
        OP_STREAM: stream(line);
        default: begin
          fail($sformatf("unknown script operation %h at line %0d", word_of(0), pc - 1));
          finish_run();
        end
      endcase
    end
  end

  task automatic wait_sync();
    while (!synced) @(tick);
  endtask

  task automatic wait_end();
    while (sets_seen < set_count || tx_next < tx_count) @(tick);
    drain();
    check_latency_range();
  endtask

  task automatic drain();
    while (send_queue.size() != 0 || forward_bytes.size() != 0 || response_wanted) @(ring_tick);
    repeat (4) @(ring_tick);
  endtask

  task automatic core_reset(input real width);
    end_segment();
    core_reset_time = $realtime;
    rst_n = 0;
    #(width);
    rst_n = 1;
    release_cycle = cycle_count;
  endtask

  // a core reset that goes on while the script continues
  task automatic core_reset_start(input real width);
    end_segment();
    core_reset_time = $realtime;
    rst_n = 0;
    fork
      begin
        #(width);
        rst_n = 1;
        release_cycle = cycle_count;
      end
    join_none
  endtask

  // a pulse may fall between two ring_clk edges, so the host drops its state at the assertion
  task automatic ring_reset_taken();
    ring_reset_applied = 1;
    packet_count = 0;
    forward_bytes.delete();
    forward_cycle.delete();
    forward_idles.delete();
    forward_rule.delete();
    send_queue.delete();
    send_tag.delete();
    if (response_wanted) begin
      response_wanted = 0;
      response_lost = 1;
    end
  endtask

  task automatic ring_reset(input real width);
    if (verbose) $display("%0.1f ns ring reset for %0.1f ns", $realtime, width);
    ring_reset_time = $realtime;
    ring_rst_n = 0;
    ring_reset_taken();
    #(width);
    if (ring_out !== 8'h00) fail($sformatf("ring_out %h at the end of a ring reset of %0.1f ns", ring_out, width));
    check_release_time();
    ring_rst_n = 1;
  endtask

  // The host counts the node's synchronizer edges with no margin, and a release on a rising edge leaves it
  // to the order of events whether that edge counts.
  task automatic check_release_time();
    if (on_ring_edge($realtime))
      fail($sformatf("ring_rst_n released on a ring_clk rising edge at %0.3f ns", $realtime));
  endtask

  task automatic foreign(input logic [511:0] operation);
    logic [47:0] bytes;
    bytes = {operation[111:96], operation[95:64]};
    for (int index = 0; index < 6; index++) begin
      send_queue.push_back(bytes[8 * index +: 8]);
      send_tag.push_back(index == 0 ? TAG_FOREIGN : TAG_PLAIN);
    end
  endtask

  task automatic queue_packet(input logic [47:0] bytes, input int tag);
    for (int index = 0; index < 6; index++) begin
      send_queue.push_back(bytes[8 * index +: 8]);
      send_tag.push_back(index == 0 ? tag : TAG_PLAIN);
    end
  endtask

  // Foreign packets follow the pending request back to back, so its response can only go in front of
  // a header. A few more follow the response, then one after a gap of idle bytes, which absorb part of
  // the delay or all of it.
  task automatic burst(input logic [511:0] operation);
    logic [47:0] base;
    int limit;
    int after;
    int gap;
    int sent;
    int extra;
    line = operation;
    limit = word_of(1);
    base = {word_of(3)[15:0], word_of(2)};
    after = word_of(4);
    gap = word_of(5);
    burst_active = 1;
    burst_inserted = 0;
    sent = 0;
    extra = 0;
    while (sent < limit && !response_lost && !(response_done && extra >= after)) begin
      if (send_queue.size() < 6) begin
        queue_packet(base ^ {{4{8'(sent)}}, 16'h0000}, TAG_BURST);
        sent++;
        if (response_done) extra++;
      end
      @(ring_tick);
    end
    if (!burst_inserted)
      fail($sformatf("no response inserted into %0d packets sent back to back", sent));
    while (send_queue.size() != 0) @(ring_tick);
    repeat (gap) @(ring_tick);
    queue_packet(base ^ 48'hFFFF_FFFF_0000,
                 TAG_EXACT + ((burst_inserted && gap < 6) ? 9 - gap : 3));
    wait_response(pending_request);
    while (send_queue.size() != 0 || forward_bytes.size() != 0) @(ring_tick);
    burst_active = 0;
  endtask

  // The reset is asserted and released 35 ns after a falling edge, 10 ns after the rising edge, so that the
  // bench at the falling edge and a downstream node at the rising edge see the same bytes.
  task automatic stream(input logic [511:0] operation);
    int flags;
    int lines;
    int assertion;
    bit asserted;
    bit released;
    logic [511:0] data;
    line = operation;
    flags = word_of(1);
    stream_prefix = word_of(2);
    stream_total = stream_prefix + word_of(3);
    assertion = word_of(4);
    stream_release = word_of(5);
    lines = word_of(6);
    stream_in.delete();
    stream_out.delete();
    for (int index = 0; index < lines; index++) begin
      data = script_mem[pc];
      pc++;
      for (int entry = 0; entry < 32; entry++) begin
        if (stream_in.size() < stream_total) begin
          stream_in.push_back(data[16 * entry +: 8]);
          stream_out.push_back(data[16 * entry + 8 +: 8]);
        end
      end
    end
    if (stream_in.size() != stream_total || stream_release <= assertion)
      fail($sformatf("stream of %0d bytes malformed at line %0d", stream_total, pc - lines - 1));
    if (send_queue.size() != 0 || forward_bytes.size() != 0 || response_wanted || packet_count != 0)
      fail("a stream started with ring traffic pending");
    streams_run++;
    stream_position = 0;
    stream_main = -1;
    stream_waited = 0;
    stream_anchor = (flags & STREAM_ANCHOR) != 0;
    stream_waiting = stream_anchor && stream_prefix == 0;
    asserted = 0;
    released = 0;
    stream_on = 1;
    while (stream_on) begin
      @(ring_tick);
      if (!asserted && stream_main == assertion) begin
        #(RING_NS * 0.7);
        if (verbose) $display("%0.1f ns ring reset of the block alone", $realtime);
        ring_reset_time = $realtime;
        ring_rst_n = 0;
        asserted = 1;
      end else if (asserted && !released && stream_main == stream_release) begin
        #(RING_NS * 0.7);
        check_release_time();
        ring_rst_n = 1;
        released = 1;
      end
    end
    if (!released) begin
      fail($sformatf("stream %0d ended before its release", streams_run));
      ring_rst_n = 1;
    end
  endtask

  logic [511:0] pending_request = '0;

  task automatic request(input logic [511:0] operation);
    logic [7:0] header;
    logic [7:0] address;
    logic [31:0] flags;
    logic [31:0] data;
    logic [7:0] bytes [6];
    real entry_time;
    real pulse_at;
    line = operation;
    header = word_of(0)[15:8];
    address = word_of(0)[23:16];
    flags = word_of(1);
    data = word_of(2);
    bytes[0] = header;
    bytes[1] = address;
    for (int index = 0; index < 4; index++) bytes[2 + index] = data[8 * index +: 8];

    if ((flags & NO_RESPONSE) == 0) begin
      if (response_wanted) fail("a request was sent while the previous one is unanswered");
      response_wanted = 1;
      response_done = 0;
      response_lost = 0;
      response_header = 8'hC0 | (header & 8'h3F);
      request_first_sent = 0;
      request_last_sent = 0;
      request_start = $realtime;
    end
    for (int index = 0; index < 6; index++) begin
      send_queue.push_back(bytes[index]);
      if ((flags & NO_RESPONSE) != 0) send_tag.push_back(TAG_PLAIN);
      else send_tag.push_back(index == 0 ? TAG_REQUEST_FIRST : index == 5 ? TAG_REQUEST_LAST : TAG_PLAIN);
    end
    if ((flags & NO_RESPONSE) != 0) return;

    if ((flags & (CORE_PULSE | RING_PULSE)) != 0) begin
      while (!request_first_sent) @(ring_tick);
      if ((flags & PULSE_AT_PHASE) != 0) begin
        // counted from the rising edge that starts the given phase
        pulse_at = f_time + real'(phase_cycle(word_of(12), word_of(13))) * period_ns
                   + real'(signed'(word_of(8))) / 1000.0;
        if (!synced || pulse_at < $realtime)
          fail($sformatf("reset pulse for request %h due at %0.3f ns, already passed", word_of(0)[23:8], pulse_at));
      end else begin
        // the last byte enters at the rising edge five and a half ring cycles later
        entry_time = request_first_time + 5.5 * RING_NS;
        pulse_at = entry_time + real'(signed'(word_of(8))) / 1000.0;
      end
      if (pulse_at > $realtime) #(pulse_at - $realtime);
      if ((flags & CORE_PULSE) != 0) core_reset(real'(word_of(9)) / 1000.0);
      else ring_reset(real'(word_of(9)) / 1000.0);
    end

    pending_request = operation;
    if ((flags & NO_WAIT) == 0) wait_response(operation);
  endtask

  task automatic wait_response(input logic [511:0] operation);
    logic [31:0] flags;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    longint waited;
    longint landing_first;
    longint landing_last;
    longint window_period;
    longint window_low;
    longint window_high;
    real latest;
    line = operation;
    flags = word_of(1);
    waited = 0;
    while (!response_done && !response_lost && waited < 2000) begin
      @(ring_tick);
      waited++;
    end
    if (response_lost) begin
      responses_lost++;
      if ((flags & RING_PULSE) == 0)
        fail($sformatf("request %h to %h lost in a ring reset", word_of(0)[15:8], word_of(0)[23:16]));
      return;
    end
    if (!response_done) begin
      fail($sformatf("no response to request %h at address %h", word_of(0)[15:8], word_of(0)[23:16]));
      response_wanted = 0;
      return;
    end
    status = response_bytes[15:8];
    data = response_bytes[47:16];
    responses_checked++;
    round_trip_sum += response_time - request_start;
    if (response_time - request_start > round_trip_max) round_trip_max = response_time - request_start;
    expected = word_of(3);
    mask = word_of(4);
    if ((flags & STATUS_RESET) != 0) begin
      if (status != 8'h01) fail($sformatf("status %h to request %h, expected 01", status, word_of(0)[23:8]));
    end else if ((flags & EITHER_STATUS) != 0) begin
      if (status != 8'h00 && status != 8'h01)
        fail($sformatf("status %h to request %h, expected 00 or 01", status, word_of(0)[23:8]));
    end else if (status != 8'h00) begin
      fail($sformatf("status %h to request %h (header, address), expected 00", status, word_of(0)[23:8]));
    end
    if (status == 8'h01) begin
      responses_reset++;
      if (data != '0) fail($sformatf("request %h: data %h with status 01, expected zero", word_of(0)[23:8], data));
    end
    if (status == 8'h00 && (data & mask) != (expected & mask)) begin
      if ((flags & ALTERNATIVE) != 0 && (data & mask) == (word_of(5) & mask)) values_alternative++;
      if ((flags & ALTERNATIVE) == 0 || (data & mask) != (word_of(5) & mask))
        fail($sformatf("request %h: data %h, expected %h%s", word_of(0)[23:8], data, expected & mask,
                       (flags & ALTERNATIVE) != 0 ? $sformatf(" or %h", word_of(5)) : ""));
    end

    if ((flags & TIMED) != 0) begin
      // the core carries a request out within one ring cycle and six clk cycles of its entry
      latest = request_last_time + RING_NS / 2.0 + RING_NS + 7.0 * period_ns;
      landing_first = cycle_at(request_last_time);
      landing_last = cycle_at(latest);
      window_period = word_of(6);
      window_low = phase_cycle(window_period, word_of(7)[15:0]);
      window_high = phase_cycle(window_period, word_of(7)[31:16]);
      if (!synced || landing_first < window_low || landing_last > window_high)
        fail($sformatf("request %h landed in cycles %0d to %0d (period %0d, phase %0d to %0d); the schedule needs phases %0d to %0d of period %0d",
                       word_of(0)[23:8], landing_first, landing_last, landing_first / PERIOD,
                       landing_first % PERIOD, landing_last % PERIOD, word_of(7)[15:0],
                       word_of(7)[31:16], window_period));
    end
    if ((flags & NOT_BEFORE) != 0) begin
      if (cycle_at(response_time) < phase_cycle(word_of(10), word_of(11)))
        fail($sformatf("response to %h at cycle %0d, before phase %0d of period %0d",
                       word_of(0)[23:8], cycle_at(response_time), word_of(11), word_of(10)));
    end
  endtask

  task automatic report_figures();
    if ((run_flags & FIGURE_CPO) != 0) begin
      if (strobe_spacings == 0) begin
        fail("no strobe spacing measured");
      end else begin
        if (strobe_spacing_sum != strobe_spacings * PERIOD)
          fail($sformatf("mean strobe spacing %0.3f cycles", real'(strobe_spacing_sum) / real'(strobe_spacings)));
        $display("FIGURE cycles_per_output %0d", (strobe_spacing_sum + strobe_spacings / 2) / strobe_spacings);
      end
    end
    if ((run_flags & FIGURE_LATENCY) != 0) begin
      if (latencies == 0) fail("no latency measured");
      else $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

endmodule
