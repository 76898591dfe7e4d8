package uacr_ring_stimulus;

  localparam int NODE = 1;

  typedef logic [7:0] byte_queue_t[$];

  typedef enum int {
    STEP_BYTE,
    STEP_PIN,
    STEP_TEST_MODE,
    STEP_LATENCY,
    STEP_ACK_HOLD,
    STEP_RESET_ACK,
    STEP_BUSY
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int value;
  } step_t;

  // What a case must reach. The bench counts the same fields and compares them exactly. Delays are those of
  // forwarded headers (slot minus arrival cycle), offsets those of response starts (first response byte's
  // cycle minus the cycle of the request's last byte), both in order.
  typedef struct {
    int responses;
    int status_responses;
    int cut_responses;
    int cut_bytes;
    int dropped;
    int boundary_dropped;
    int boundary_served;
    int lost;
    int core_requests;
    int resets;
    int full_buffers;
    int header_starts;
    int held_responses;
    int buffer_waits;
    int withdrawn;
    int cut_requests;
    int idle_forwarded;
    int idle_dropped;
    int delays[$];
    int offsets[$];
  } outcome_t;

  function automatic byte_queue_t request_bytes(input logic write, input logic [7:0] address,
                                                input logic [31:0] data);
    logic [7:0] header;
    header = 8'h80 | (8'(write) << 5) | 8'(NODE);
    return '{header, address, data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  class ring_case;
    string name;
    step_t steps[$];
    outcome_t wanted;

    function new(input string name);
      this.name = name;
    endfunction

    function void add(input step_kind_t kind, input int value);
      step_t step;
      step.kind = kind;
      step.value = value;
      steps.push_back(step);
    endfunction

    function void bytes(input byte_queue_t values);
      foreach (values[i]) add(STEP_BYTE, int'(values[i]));
    endfunction

    function void idle(input int count, input logic [7:0] value = 8'h00);
      repeat (count) add(STEP_BYTE, int'(value));
    endfunction

    function void packet(input logic [7:0] header, input logic [7:0] second, input logic [31:0] data);
      bytes('{header, second, data[7:0], data[15:8], data[23:16], data[31:24]});
    endfunction

    function void read(input logic [7:0] address, input logic [31:0] data = 32'd0);
      bytes(request_bytes(1'b0, address, data));
    endfunction

    function void write(input logic [7:0] address, input logic [31:0] data);
      bytes(request_bytes(1'b1, address, data));
    endfunction

    function void pin(input logic level);
      add(STEP_PIN, int'(level));
    endfunction

    function void test_mode(input logic level);
      add(STEP_TEST_MODE, int'(level));
    endfunction

    function void latency(input int cycles);
      add(STEP_LATENCY, cycles);
    endfunction

    function void ack_hold(input int cycles);
      add(STEP_ACK_HOLD, cycles);
    endfunction

    // cycles that the acknowledge stays up once the core is in reset
    function void reset_ack(input int cycles);
      add(STEP_RESET_ACK, cycles);
    endfunction

    function void busy(input logic level);
      add(STEP_BUSY, int'(level));
    endfunction

    // zero bytes while the pin is low
    function void ring_reset(input int low_cycles, input logic test = 1'b0);
      test_mode(test);
      pin(1'b0);
      idle(low_cycles);
      pin(1'b1);
    endfunction

    // every case starts from a ring reset and a synchronized node, with a quiet core
    function void start();
      latency(1);
      ack_hold(0);
      reset_ack(0);
      busy(1'b0);
      ring_reset(2);
      idle(8);
    endfunction
  endclass

  function automatic ring_case late_packet();
    ring_case run = new("packet behind a response");
    run.start();
    run.read(8'h10);
    run.idle(11);
    run.packet(8'h82, 8'h5a, 32'h5e5d_5c5b);
    run.wanted.responses = 1;
    run.wanted.core_requests = 1;
    run.wanted.resets = 1;
    run.wanted.delays = '{3};
    run.wanted.offsets = '{6};
    return run;
  endfunction

  function automatic ring_case passing_packets();
    ring_case run = new("packets during a response");
    run.start();

    // one packet, then idle bytes
    run.read(8'h02);
    run.idle(3);
    run.packet(8'h85, 8'h11, 32'h4433_2211);
    run.idle(5);
    run.packet(8'h83, 8'h12, 32'h0000_0000);
    run.idle(10);

    // packets back to back, one of them a response with the block's address
    run.write(8'h01, 32'h1234_5678);
    run.idle(4);
    run.packet(8'ha6, 8'ha5, 32'h8181_8181);
    run.packet(8'hc1, 8'h00, 32'h5541_4352);
    run.packet(8'h9f, 8'h81, 32'h0000_0081);
    run.idle(4);
    run.packet(8'h84, 8'h77, 32'h0102_0304);

    run.wanted.responses = 2;
    run.wanted.core_requests = 2;
    run.wanted.resets = 1;
    run.wanted.delays = '{8, 3, 7, 7, 7, 3};
    run.wanted.offsets = '{6, 6};
    return run;
  endfunction

  function automatic ring_case pending_requests();
    ring_case run = new("requests during a response");
    run.start();

    // taken off during the response and dropped
    run.read(8'h00);
    run.idle(3);
    run.read(8'h01);
    run.idle(12);

    // header sampled one edge before the last response byte appears
    run.read(8'h10);
    run.idle(8);
    run.read(8'h11);
    run.idle(12);

    // header sampled at that edge, while the earlier acknowledge is still high
    run.ack_hold(15);
    run.read(8'h12);
    run.idle(9);
    run.read(8'h13);
    run.ack_hold(0);
    run.idle(14);

    run.wanted.responses = 4;
    run.wanted.dropped = 2;
    run.wanted.boundary_dropped = 1;
    run.wanted.boundary_served = 1;
    run.wanted.core_requests = 4;
    run.wanted.resets = 1;
    run.wanted.offsets = '{6, 6, 6, 9};
    return run;
  endfunction

  function automatic ring_case full_buffer();
    ring_case run = new("buffer at six bytes");
    run.start();

    // drained by idle bytes
    run.read(8'h03);
    run.idle(2);
    run.packet(8'h84, 8'h21, 32'h2524_2322);
    run.packet(8'h85, 8'h31, 32'h3534_3332);
    run.idle(6);
    run.packet(8'h86, 8'h41, 32'h4544_4342);
    run.idle(10);

    // drained by a request that is taken off
    run.read(8'h04);
    run.idle(2);
    run.packet(8'h87, 8'h51, 32'h5554_5352);
    run.packet(8'h88, 8'h61, 32'h6564_6362);
    run.read(8'h05);
    run.idle(12);

    run.wanted.responses = 3;
    run.wanted.core_requests = 3;
    run.wanted.resets = 1;
    run.wanted.full_buffers = 2;
    run.wanted.header_starts = 2;
    run.wanted.delays = '{9, 9, 3, 9, 9};
    run.wanted.offsets = '{6, 6, 6};
    return run;
  endfunction

  function automatic ring_case back_to_back();
    ring_case run = new("back-to-back packets");
    run.start();
    run.read(8'h06);
    run.idle(2);
    run.packet(8'h82, 8'h01, 32'h0101_0101);
    run.packet(8'h83, 8'h02, 32'h0202_0202);
    run.write(8'h08, 32'h0000_0013);
    run.packet(8'h84, 8'h03, 32'h0303_0303);
    run.packet(8'h85, 8'h04, 32'h0404_0404);
    run.packet(8'h86, 8'h05, 32'h0505_0505);
    run.packet(8'h87, 8'h06, 32'h0606_0606);
    run.idle(6);
    run.packet(8'h88, 8'h07, 32'h0707_0707);
    run.wanted.responses = 2;
    run.wanted.core_requests = 2;
    run.wanted.resets = 1;
    run.wanted.full_buffers = 2;
    run.wanted.header_starts = 2;
    run.wanted.held_responses = 1;
    run.wanted.delays = '{9, 9, 3, 9, 9, 9, 3};
    run.wanted.offsets = '{6, 10};
    return run;
  endfunction

  function automatic ring_case reset_during_response();
    ring_case run = new("ring reset and resynchronization");
    run.start();

    // cut at the response header with a packet in the buffer, then payload that looks like a request
    run.read(8'h14);
    run.idle(2);
    run.bytes('{8'h8f, 8'h81, 8'hc1});
    run.pin(1'b0);
    run.bytes('{8'h81, 8'h10, 8'h00});
    run.pin(1'b1);
    run.bytes('{8'h81, 8'h10});
    run.idle(5);
    run.read(8'h15);
    run.idle(12);

    // header in the fifth sampled byte is lost
    run.ring_reset(2);
    run.idle(6);
    run.read(8'h16);
    run.idle(12);
    run.read(8'h17);
    run.idle(12);

    // test mode, while the core holds the request and a packet is leaving ring_out
    run.latency(6);
    run.read(8'h18);
    run.bytes('{8'h8e, 8'h01, 8'h02});
    run.test_mode(1'b1);
    run.pin(1'b0);
    run.bytes('{8'h03, 8'h04});
    run.pin(1'b1);
    run.latency(1);
    run.idle(5);
    run.read(8'h19);
    run.idle(4);
    run.test_mode(1'b0);
    run.idle(10);

    run.wanted.responses = 4;
    run.wanted.cut_responses = 1;
    run.wanted.cut_bytes = 2;
    run.wanted.lost = 1;
    run.wanted.core_requests = 5;
    run.wanted.cut_requests = 1;
    run.wanted.resets = 4;
    run.wanted.header_starts = 1;
    run.wanted.delays = '{3};
    run.wanted.offsets = '{6, 6, 6, 6};
    return run;
  endfunction

  function automatic ring_case held_response();
    ring_case run = new("response held behind a packet");
    run.start();

    // starts at the next header
    run.read(8'h20);
    run.packet(8'h89, 8'h01, 32'h0504_0302);
    run.packet(8'h8a, 8'h02, 32'h0908_0706);
    run.idle(8);

    // starts at the next idle byte
    run.latency(3);
    run.write(8'h21, 32'hcafe_f00d);
    run.packet(8'h8b, 8'h03, 32'h0d0c_0b0a);
    run.latency(1);
    run.idle(12);

    run.wanted.responses = 2;
    run.wanted.core_requests = 2;
    run.wanted.resets = 1;
    run.wanted.full_buffers = 1;
    run.wanted.header_starts = 1;
    run.wanted.held_responses = 2;
    run.wanted.delays = '{3, 9, 3};
    run.wanted.offsets = '{10, 10};
    return run;
  endfunction

  function automatic ring_case core_reset();
    ring_case run = new("status 0x01");
    byte_queue_t request;
    run.start();

    // core reset first sampled at edge L, so the node sees it in cycle L+1
    request = request_bytes(1'b1, 8'h01, 32'h0000_0009);
    run.bytes(request[0:3]);
    run.busy(1'b1);
    run.bytes(request[4:5]);
    run.idle(20);
    run.busy(1'b0);
    run.idle(4);
    run.read(8'h00);
    run.idle(12);

    // core reset while the node waits for the acknowledge
    run.latency(5);
    run.read(8'h10);
    run.idle(3);
    run.busy(1'b1);
    run.idle(20);
    run.busy(1'b0);
    run.latency(1);
    run.idle(4);
    run.read(8'h11);
    run.idle(12);

    // core reset first sampled at edge L+1
    request = request_bytes(1'b0, 8'h12, 32'd0);
    run.bytes(request[0:4]);
    run.busy(1'b1);
    run.bytes(request[5:5]);
    run.idle(20);
    run.busy(1'b0);
    run.idle(4);
    run.read(8'h13);
    run.idle(12);

    run.wanted.responses = 3;
    run.wanted.status_responses = 3;
    run.wanted.core_requests = 5;
    run.wanted.withdrawn = 2;
    run.wanted.resets = 1;
    run.wanted.offsets = '{3, 6, 8, 6, 4, 6};
    return run;
  endfunction

  function automatic ring_case nonzero_idle();
    ring_case run = new("idle bytes with non-zero values");
    run.start();

    // forwarded while d is zero, dropped during a response
    run.packet(8'h83, 8'h10, 32'h7f00_8081);
    run.bytes('{8'h3c, 8'h7f, 8'h01});
    run.read(8'h02);
    run.bytes('{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h7e, 8'h2a});
    run.packet(8'h85, 8'h81, 32'hff80_7f00);
    run.bytes('{8'h0f});
    run.idle(8);

    // a non-zero idle byte restarts the count of zero bytes after a reset
    run.ring_reset(2);
    run.bytes('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h15, 8'h00, 8'h00, 8'h00, 8'h00, 8'h2b});
    run.idle(5);
    run.read(8'h03);
    run.idle(12);

    // dropped while the buffer holds bytes
    run.read(8'h04);
    run.bytes('{8'h06, 8'h07});
    run.packet(8'h8c, 8'h01, 32'h0000_0000);
    run.idle(6, 8'h3a);
    run.packet(8'h8d, 8'h02, 32'h0000_0000);
    run.idle(10);

    run.wanted.responses = 3;
    run.wanted.core_requests = 3;
    run.wanted.resets = 2;
    run.wanted.full_buffers = 1;
    run.wanted.header_starts = 1;
    run.wanted.idle_forwarded = 9;
    run.wanted.idle_dropped = 12;
    run.wanted.delays = '{3, 3, 9, 3};
    run.wanted.offsets = '{6, 6, 6};
    return run;
  endfunction

  function automatic ring_case buffered_wait();
    ring_case run = new("ready response behind buffered bytes");
    byte_queue_t request;
    run.start();

    // d = 6 when the header arrives, 1 at the last byte, so the status response starts behind it at the idle byte
    run.read(8'h07);
    run.idle(2);
    run.packet(8'h82, 8'h11, 32'h1514_1312);
    run.packet(8'h83, 8'h21, 32'h2524_2322);
    run.packet(8'h84, 8'h31, 32'h3534_3332);
    request = request_bytes(1'b1, 8'h09, 32'h0000_0055);
    run.bytes(request[0:3]);
    run.busy(1'b1);
    run.bytes(request[4:5]);
    run.idle(6);
    run.packet(8'h86, 8'h41, 32'h4544_4342);
    run.busy(1'b0);
    run.idle(8);

    // the same, with a packet directly behind the request
    run.read(8'h08, 32'h1122_3344);
    run.idle(2);
    run.packet(8'h87, 8'h51, 32'h5554_5352);
    run.packet(8'h88, 8'h61, 32'h6564_6362);
    request = request_bytes(1'b0, 8'h0a, 32'h0000_0000);
    run.bytes(request[0:3]);
    run.busy(1'b1);
    run.bytes(request[4:5]);
    run.packet(8'h89, 8'h71, 32'h7574_7372);
    run.idle(12);
    run.busy(1'b0);
    run.idle(4);

    run.wanted.responses = 2;
    run.wanted.status_responses = 2;
    run.wanted.core_requests = 2;
    run.wanted.resets = 1;
    run.wanted.full_buffers = 3;
    run.wanted.header_starts = 3;
    run.wanted.buffer_waits = 2;
    run.wanted.delays = '{9, 9, 9, 3, 9, 9, 9};
    run.wanted.offsets = '{6, 4, 6, 4};
    return run;
  endfunction

  function automatic ring_case core_request();
    ring_case run = new("request to the core");
    run.start();

    // a read carries its data bytes, and a dropped request leaves the bundle alone
    run.latency(4);
    run.read(8'h0a, 32'h8765_4321);
    run.idle(3);
    run.write(8'h0b, 32'h1111_2222);
    run.latency(1);
    run.idle(8);

    // ring reset while the core holds the request, with the bundle kept
    run.latency(8);
    run.write(8'h0c, 32'ha5a5_0f0f);
    run.idle(2);
    run.ring_reset(3);
    run.latency(1);
    run.idle(7);
    run.write(8'h0d, 32'h0102_0304);
    run.idle(12);

    run.wanted.responses = 2;
    run.wanted.dropped = 1;
    run.wanted.core_requests = 3;
    run.wanted.cut_requests = 1;
    run.wanted.resets = 2;
    run.wanted.offsets = '{9, 6};
    return run;
  endfunction

  function automatic ring_case reset_while_waiting();
    ring_case run = new("core reset while a request waits");
    run.start();

    // acknowledge kept up four cycles into the reset, so the status is sampled well before it falls
    run.ack_hold(30);
    run.reset_ack(4);
    run.read(8'h14, 32'h0000_00aa);
    run.idle(10);
    run.write(8'h15, 32'h5a5a_5a5a);
    run.idle(2);
    run.busy(1'b1);
    run.idle(12);
    run.busy(1'b0);
    run.reset_ack(0);
    run.idle(4);

    // acknowledge falls in the cycle in which the status rises
    run.ack_hold(17);
    run.read(8'h16, 32'h0000_00bb);
    run.idle(10);
    run.write(8'h17, 32'h6b6b_6b6b);
    run.idle(2);
    run.busy(1'b1);
    run.idle(12);
    run.busy(1'b0);
    run.idle(4);

    // acknowledge one cycle earlier, passed at S+1 and withdrawn at S+2
    run.ack_hold(16);
    run.read(8'h18, 32'h0000_00cc);
    run.idle(10);
    run.write(8'h19, 32'h7c7c_7c7c);
    run.idle(2);
    run.busy(1'b1);
    run.idle(12);
    run.busy(1'b0);
    run.ack_hold(0);
    run.idle(4);
    run.read(8'h1a);
    run.idle(12);

    run.wanted.responses = 4;
    run.wanted.status_responses = 3;
    run.wanted.core_requests = 5;
    run.wanted.withdrawn = 1;
    run.wanted.resets = 1;
    run.wanted.offsets = '{6, 7, 6, 7, 6, 7, 6};
    return run;
  endfunction

  function automatic void build_cases(ref ring_case cases[$]);
    cases.push_back(late_packet());
    cases.push_back(passing_packets());
    cases.push_back(pending_requests());
    cases.push_back(full_buffer());
    cases.push_back(back_to_back());
    cases.push_back(reset_during_response());
    cases.push_back(held_response());
    cases.push_back(core_reset());
    cases.push_back(nonzero_idle());
    cases.push_back(buffered_wait());
    cases.push_back(core_request());
    cases.push_back(reset_while_waiting());
  endfunction

endpackage
