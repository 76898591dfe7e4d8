`timescale 1ns/1ps

module uacr_ring_tb;

  import uacr_ring_stimulus::*;

  localparam int RING_NODE = NODE;
  localparam real HALF_PERIOD = 25.0;
  localparam real DRIVE_DELAY = 5.0;
  localparam int REPORTED = 10;
  localparam int DRAIN = 20;
  localparam int SETTLE_LIMIT = 64;
  localparam int CYCLE_LIMIT = 20_000;
  localparam int NEVER = 32'h3fff_ffff;
  localparam logic [31:0] STALE_WORD = 32'hdead_beef;

  typedef enum int {
    REQUEST_IDLE,
    REQUEST_WAIT,
    REQUEST_CORE,
    REQUEST_READY,
    REQUEST_SENDING
  } request_state_t;

  typedef enum int {
    BYTE_IDLE,
    BYTE_HEADER,
    BYTE_BODY,
    BYTE_TAKEN
  } byte_kind_t;

  typedef enum int {
    TAG_NONE,
    TAG_RESPONSE,
    TAG_STATUS
  } slot_tag_t;

  typedef struct {
    logic [7:0] value;
    bit response;
    bit header;
    int arrival;
    int leave;
    slot_tag_t tag;
  } queued_t;

  typedef enum int {
    CORE_IDLE,
    CORE_WORKING,
    CORE_ACKED
  } core_state_t;

  logic        ring_clk = 0;
  logic        ring_rst_pin = 0;
  logic        test_mode = 0;
  logic [7:0]  ring_in = '0;
  logic        mb_ack = 0;
  logic [31:0] mb_rdata = STALE_WORD;
  logic        core_busy = 0;
  wire         ring_rst_n;
  wire  [7:0]  ring_out;
  wire         mb_req;
  wire         mb_write;
  wire  [7:0]  mb_addr;
  wire  [31:0] mb_wdata;

  uacr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_pin),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  uacr_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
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

  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  // Edge e is the rising edge that starts cycle e. Stimulus is driven DRIVE_DELAY after the falling edge of
  // cycle c, which makes it the byte or level "in cycle c", sampled at edge c+1. Outputs are compared at the
  // falling edge, before anything is driven.
  int cycle = 0;

  ring_case cases[$];
  outcome_t seen[];
  int first_cycle[];
  int last_cycle[];
  int compared[];
  int case_index = 0;
  int errors = 0;
  int reset_checks = 0;

  function automatic void fail(input int index, input int at, input string wanted, input string got);
    errors++;
    if (errors <= REPORTED) $display("case %0d, cycle %0d: expected %s, seen %s", index + 1, at, wanted, got);
  endfunction

  // stimulus outside the documented behaviour, or a model that breaks its own bounds
  function automatic void outside(input string what);
    fail(case_index, cycle, "documented behaviour", what);
  endfunction

  // node model state
  int first_edge = NEVER;
  bit synchronized = 0;
  int zero_run = 0;
  int packet_position = 0;
  bit packet_taken = 0;
  bit packet_dropped = 0;
  logic [7:0] packet_bytes [6];
  queued_t out_queue[$];
  int delay = 0;
  bit buffer_full = 0;

  request_state_t request_state = REQUEST_IDLE;
  int request_last = 0;
  logic request_write = 0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  int ready_edge = NEVER;
  logic [7:0] response_status = '0;
  logic [31:0] response_word = '0;
  int response_start = 0;
  int response_end = -NEVER;
  bit response_held = 0;
  bit response_waited = 0;

  // first flops of the node's acknowledge and status synchronizers, which start at 1
  logic ack_first = 1;
  logic ack_before = 1;
  logic busy_first = 1;
  logic busy_before = 1;

  // mailbox expectation
  int pass_edge = NEVER;
  int request_rise = NEVER;
  int request_fall = NEVER;
  bit bundle_known = 0;
  int bundle_from = NEVER;
  logic bundle_write = 0;
  logic [7:0] bundle_address = '0;
  logic [31:0] bundle_data = '0;
  int pin_fall_cycle = 0;
  int request_cycles = 0;
  int bundle_cycles = 0;

  logic [7:0] expected_byte [int];
  int expected_case [int];
  slot_tag_t expected_tag [int];

  function automatic void emit(input int slot, input logic [7:0] value, input slot_tag_t tag = TAG_NONE);
    expected_byte[slot] = value;
    expected_case[slot] = case_index;
    expected_tag[slot] = tag;
  endfunction

  function automatic void send(input int slot);
    queued_t entry;
    entry = out_queue.pop_front();
    if (!entry.response && entry.leave != slot) begin
      outside($sformatf("forwarded byte of cycle %0d leaving in cycle %0d, not in cycle %0d", entry.arrival, slot,
                        entry.leave));
    end
    emit(slot, entry.value, entry.tag);
    if (entry.header) seen[case_index].delays.push_back(slot - entry.arrival);
  endfunction

  function automatic void enqueue(input logic [7:0] value, input bit response, input bit header, input int arrival,
                                  input int leave, input slot_tag_t tag = TAG_NONE);
    queued_t entry;
    entry.value = value;
    entry.response = response;
    entry.header = header;
    entry.arrival = arrival;
    entry.leave = leave;
    entry.tag = tag;
    out_queue.push_back(entry);
  endfunction

  function automatic void make_ready(input int edge_ready, input logic [7:0] status, input logic [31:0] word);
    ready_edge = edge_ready;
    response_status = status;
    response_word = word;
    request_state = REQUEST_READY;
  endfunction

  function automatic void pass(input int edge_pass);
    pass_edge = edge_pass;
    request_rise = edge_pass;
    request_fall = NEVER;
    bundle_known = 1;
    bundle_from = edge_pass;
    bundle_write = request_write;
    bundle_address = request_address;
    bundle_data = request_data;
    request_state = REQUEST_CORE;
  endfunction

  // status first sampled at edge S, with the request falling at S+2 if it was passed on by edge S+1
  function automatic void end_by_status(input int e);
    if (pass_edge <= e + 1) begin
      request_fall = e + 2;
      seen[case_index].withdrawn++;
    end else begin
      pass_edge = NEVER;
      request_rise = NEVER;
      bundle_known = 0;
    end
    make_ready(e + 2, 8'h01, 32'd0);
  endfunction

  function automatic void start_response(input int slot);
    logic [7:0] header;
    header = 8'hc0 | (8'(request_write) << 5) | 8'(RING_NODE);
    enqueue(header, 1, 0, 0, 0, (response_status == 8'h00) ? TAG_RESPONSE : TAG_STATUS);
    enqueue(response_status, 1, 0, 0, 0);
    for (int index = 0; index < 4; index++) enqueue(response_word[8*index +: 8], 1, 0, 0, 0);
    request_state = REQUEST_SENDING;
    response_start = slot;
    response_end = slot + 5;
    seen[case_index].offsets.push_back(slot - request_last);
    if (response_held) seen[case_index].held_responses++;
  endfunction

  // the last byte of a served request was sampled at edge e, so L = e-1
  function automatic void complete_request(input int e);
    request_last = e - 1;
    request_write = packet_bytes[0][5];
    request_address = packet_bytes[1];
    request_data = {packet_bytes[5], packet_bytes[4], packet_bytes[3], packet_bytes[2]};
    response_held = 0;
    response_waited = 0;
    pass_edge = NEVER;

    // status seen in cycle L+1: ready from L+2, nothing reaches the core
    if (busy_before) begin
      make_ready(e + 1, 8'h01, 32'd0);
      return;
    end

    if (!ack_before) pass(e + 1);
    else if (!ack_first) pass(e + 2);
    else request_state = REQUEST_WAIT;

    if (busy_first) end_by_status(e);
  endfunction

  function automatic void follow_request(input int e);
    case (request_state)
      REQUEST_WAIT: begin
        if (busy_first) end_by_status(e);
        else if (!ack_first) pass(e + 2);
      end
      REQUEST_CORE: begin
        if (busy_first) begin
          end_by_status(e);
        end else if (ack_first) begin
          if (e <= pass_edge) outside($sformatf("acknowledge sampled at edge %0d, before the request", e));
          request_fall = e + 2;
          make_ready(e + 2, 8'h00, request_write ? 32'd0 : mb_rdata);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void sort_byte(input int e, input logic [7:0] value);
    int slot;
    int arrival;
    int found;
    byte_kind_t kind;
    bit ready;
    slot = e + 2;
    arrival = e - 1;

    if (!synchronized) begin
      if (value[7] && !value[6] && value[4:0] == 5'(RING_NODE)) seen[case_index].lost++;
      zero_run = (value == 8'h00) ? zero_run + 1 : 0;
      if (zero_run == 5) synchronized = 1;
      if (delay != 0 || out_queue.size() != 0) outside("unsynchronized byte with bytes still to leave");
      emit(slot, 8'h00);
      return;
    end

    // sort by place in the byte stream
    if (packet_position == 0) begin
      if (value[7]) begin
        packet_position = 1;
        packet_bytes[0] = value;
        packet_taken = !value[6] && value[4:0] == 5'(RING_NODE);
        if (packet_taken) begin
          packet_dropped = request_state != REQUEST_IDLE;
          if (packet_dropped) begin
            seen[case_index].dropped++;
            if (request_state == REQUEST_SENDING && e == response_end - 1) seen[case_index].boundary_dropped++;
          end else begin
            bundle_known = 0;
            if (e == response_end) seen[case_index].boundary_served++;
          end
        end
        kind = packet_taken ? BYTE_TAKEN : BYTE_HEADER;
      end else begin
        kind = BYTE_IDLE;
      end
    end else begin
      packet_bytes[packet_position] = value;
      kind = packet_taken ? BYTE_TAKEN : BYTE_BODY;
      packet_position++;
      if (packet_position == 6) begin
        packet_position = 0;
        if (packet_taken && !packet_dropped) complete_request(e);
      end
    end

    // d as this byte finds it, and below it the value that each row leaves for the next byte
    found = delay;
    if (found != out_queue.size()) outside($sformatf("d = %0d with %0d bytes to leave", found, out_queue.size()));
    ready = request_state == REQUEST_READY && ready_edge + 1 <= slot;

    // a ready response starts in the slot of an idle, taken-off or header byte that arrives with d = 0
    if (found == 0) begin
      case (kind)
        BYTE_IDLE, BYTE_TAKEN: begin
          if (ready) begin
            if (kind == BYTE_IDLE && value != 8'h00) seen[case_index].idle_dropped++;
            start_response(slot);
            delay = 5;
          end else begin
            if (kind == BYTE_IDLE && value != 8'h00) seen[case_index].idle_forwarded++;
            emit(slot, (kind == BYTE_IDLE) ? value : 8'h00);
          end
        end
        BYTE_HEADER: begin
          if (ready) begin
            start_response(slot);
            enqueue(value, 0, 1, arrival, arrival + 9);
            seen[case_index].header_starts++;
            delay = 6;
          end else begin
            emit(slot, value);
            seen[case_index].delays.push_back(slot - arrival);
          end
        end
        default: begin
          if (ready) response_held = 1;
          emit(slot, value);
        end
      endcase
    end else begin
      // no response is sent while d is above zero, so a ready one waits behind the buffer
      if (ready && !response_waited) begin
        seen[case_index].buffer_waits++;
        response_waited = 1;
      end
      case (kind)
        BYTE_IDLE, BYTE_TAKEN: begin
          if (kind == BYTE_IDLE && value != 8'h00) seen[case_index].idle_dropped++;
          delay = found - 1;
        end
        default: enqueue(value, 0, kind == BYTE_HEADER, arrival, arrival + 3 + found);
      endcase
    end
    if (out_queue.size() != 0) send(slot);

    if (delay != out_queue.size()) outside($sformatf("d = %0d for the next byte with %0d bytes to leave", delay,
                                                     out_queue.size()));
    if (out_queue.size() > 6) outside($sformatf("%0d bytes to leave", out_queue.size()));
    if (delay == 6 && !out_queue[0].response) begin
      if (!buffer_full) seen[case_index].full_buffers++;
      buffer_full = 1;
    end else begin
      buffer_full = 0;
    end
  endfunction

  // one rising edge of the model: synchronizers, the request in flight, then the byte sampled at this edge
  always @(posedge ring_clk) begin : model
    int e;
    cycle++;
    e = cycle;
    if (ring_rst_pin !== 1'b1 || e < first_edge) begin
      ack_first = 1;
      ack_before = 1;
      busy_first = 1;
      busy_before = 1;
    end else begin
      ack_before = ack_first;
      busy_before = busy_first;
      ack_first = mb_ack;
      busy_first = core_busy;
      if (request_state == REQUEST_SENDING && response_end <= e) request_state = REQUEST_IDLE;
      follow_request(e);
      sort_byte(e, ring_in);
    end
    if (cycle > CYCLE_LIMIT) begin
      fail(case_index, cycle, "the run to end", "a time-out");
      $display("RING FAIL");
      $fatal(1);
    end
  end

  // the pin's fall clears the node at once, and every slot stays zero until the node samples again
  task automatic ring_reset_fall();
    int stale[$];
    if (request_state == REQUEST_SENDING && response_end > cycle) seen[case_index].cut_responses++;
    seen[case_index].resets++;
    out_queue.delete();
    delay = 0;
    buffer_full = 0;
    request_state = REQUEST_IDLE;
    response_end = -NEVER;
    synchronized = 0;
    zero_run = 0;
    packet_position = 0;
    first_edge = NEVER;
    pass_edge = NEVER;
    request_rise = NEVER;
    request_fall = NEVER;
    foreach (expected_byte[slot]) if (slot > cycle) stale.push_back(slot);
    foreach (stale[position]) begin
      expected_byte.delete(stale[position]);
      expected_case.delete(stale[position]);
      expected_tag.delete(stale[position]);
    end
    pin_fall_cycle = cycle;
    if (ring_out !== 8'h00) seen[case_index].cut_bytes++;
    if (mb_req === 1'b1) seen[case_index].cut_requests++;
    ring_rst_pin = 1'b0;
    #1;
    reset_checks++;
    if (ring_out !== 8'h00) fail(case_index, cycle, "ring_out 0x00 right after the reset pin falls",
                                 $sformatf("0x%02h", ring_out));
    if (mb_req !== 1'b0) fail(case_index, cycle, "mb_req low right after the reset pin falls", $sformatf("%b", mb_req));
  endtask

  task automatic ring_reset_rise();
    if (cycle - pin_fall_cycle >= 2 && mb_req !== 1'b0) begin
      fail(case_index, cycle, "mb_req low at the end of a ring reset", $sformatf("%b", mb_req));
    end
    ring_rst_pin = 1'b1;
    first_edge = cycle + (test_mode ? 1 : 3);
  endtask

  // ring_out, every cycle
  always @(negedge ring_clk) begin : compare_ring
    logic [7:0] wanted;
    int index;
    slot_tag_t tag;
    wanted = 8'h00;
    index = case_index;
    tag = TAG_NONE;
    if (expected_byte.exists(cycle)) begin
      wanted = expected_byte[cycle];
      index = expected_case[cycle];
      tag = expected_tag[cycle];
      expected_byte.delete(cycle);
      expected_case.delete(cycle);
      expected_tag.delete(cycle);
    end
    compared[index]++;
    if (ring_out !== wanted) begin
      fail(index, cycle, $sformatf("ring_out 0x%02h", wanted), $sformatf("0x%02h", ring_out));
    end else if (tag == TAG_RESPONSE) begin
      seen[index].responses++;
    end else if (tag == TAG_STATUS) begin
      seen[index].status_responses++;
    end
  end

  // mailbox: mb_req high from the pass edge up to its fall, and the bundle held from the pass edge until the
  // header of the next served request
  always @(negedge ring_clk) begin : compare_mailbox
    logic wanted;
    if (mb_req !== 1'b0 && mb_req !== 1'b1) fail(case_index, cycle, "mb_req 0 or 1", $sformatf("%b", mb_req));
    wanted = request_rise <= cycle && cycle < request_fall;
    if (mb_req !== wanted) begin
      fail(case_index, cycle, wanted ? $sformatf("mb_req 1 (edge %0d up to edge %0d)", request_rise, request_fall)
                                     : "mb_req 0", $sformatf("%b", mb_req));
    end else begin
      request_cycles++;
      if (wanted && cycle == request_rise) seen[case_index].core_requests++;
    end
    if (bundle_known && cycle >= bundle_from) begin
      if (mb_write !== bundle_write || mb_addr !== bundle_address || mb_wdata !== bundle_data) begin
        fail(case_index, cycle, $sformatf("bundle write %b, address 0x%02h, data 0x%08h", bundle_write, bundle_address,
                                          bundle_data),
             $sformatf("write %b, address 0x%02h, data 0x%08h", mb_write, mb_addr, mb_wdata));
        bundle_known = 0;
      end else begin
        bundle_cycles++;
      end
    end
  end

  // core side of the mailbox
  core_state_t core_state = CORE_IDLE;
  int core_latency = 1;
  int core_hold = 0;
  int core_reset_ack = 0;
  int core_reset_cycle = 0;
  bit core_in_reset = 0;
  int core_hold_now = 0;
  int core_ack_cycle = 0;
  int core_rise = 0;
  bit core_wait_low = 0;
  logic core_write = 0;
  logic [7:0] core_address = '0;
  int core_serial = 0;

  always @(negedge ring_clk) begin : core_model
    logic request;
    logic busy;
    logic write_seen;
    logic [7:0] address_seen;
    request = mb_req === 1'b1;
    busy = core_busy;
    write_seen = mb_write;
    address_seen = mb_addr;
    #(DRIVE_DELAY);

    // a core in reset drops everything and serves nothing until it has seen the request low, and a case can
    // keep the acknowledge up for a few cycles into the reset
    if (busy) begin
      if (!core_in_reset) core_reset_cycle = cycle;
      core_in_reset = 1;
      if (cycle >= core_reset_cycle + core_reset_ack) begin
        mb_ack = 1'b0;
        mb_rdata = STALE_WORD;
      end
      core_state = CORE_IDLE;
      core_wait_low = 1;
    end else begin
      if (core_in_reset) begin
        mb_ack = 1'b0;
        mb_rdata = STALE_WORD;
      end
      core_in_reset = 0;
      case (core_state)
        CORE_IDLE: begin
          if (!request) begin
            core_wait_low = 0;
          end else if (!core_wait_low) begin
            core_state = CORE_WORKING;
            core_ack_cycle = cycle + core_latency - 1;
            core_write = write_seen;
            core_address = address_seen;
          end
        end
        CORE_WORKING: begin
          // withdrawn before the acknowledge: completed but never acknowledged
          if (!request) core_state = CORE_IDLE;
        end
        CORE_ACKED: begin
          if (!request && cycle >= core_rise + core_hold_now) begin
            mb_ack = 1'b0;
            mb_rdata = STALE_WORD;
            core_state = CORE_IDLE;
          end
        end
        default: ;
      endcase
      if (core_state == CORE_WORKING && cycle >= core_ack_cycle) begin
        mb_ack = 1'b1;
        mb_rdata = core_write ? 32'd0 : {8'hc5, core_address, 16'(core_serial)};
        core_serial++;
        core_rise = cycle;
        core_hold_now = core_hold;
        core_state = CORE_ACKED;
      end
    end
  end

  // stimulus
  bit point_used = 1;

  task automatic next_point();
    @(negedge ring_clk);
    #(DRIVE_DELAY);
    point_used = 0;
  endtask

  task automatic apply(input step_t step);
    if (point_used) next_point();
    case (step.kind)
      STEP_BYTE: begin
        ring_in = step.value[7:0];
        point_used = 1;
      end
      STEP_PIN: begin
        if (step.value[0]) ring_reset_rise();
        else ring_reset_fall();
      end
      STEP_TEST_MODE: test_mode = step.value[0];
      STEP_LATENCY: core_latency = step.value;
      STEP_ACK_HOLD: core_hold = step.value;
      STEP_RESET_ACK: core_reset_ack = step.value;
      STEP_BUSY: core_busy = step.value[0];
      default: ;
    endcase
  endtask

  function automatic string list_text(input int values[$]);
    string text;
    text = "{";
    foreach (values[index]) text = {text, (index == 0) ? "" : " ", $sformatf("%0d", values[index])};
    return {text, "}"};
  endfunction

  function automatic void check_count(input int index, input string name, input int wanted, input int got);
    if (got != wanted) fail(index, cycle, $sformatf("%0d %s", wanted, name), $sformatf("%0d", got));
  endfunction

  function automatic void check_list(input int index, input string name, input int wanted[$], input int got[$]);
    bit same;
    same = got.size() == wanted.size();
    foreach (wanted[position]) if (same && got[position] != wanted[position]) same = 0;
    if (!same) fail(index, cycle, $sformatf("%s %s", name, list_text(wanted)), list_text(got));
  endfunction

  function automatic void check_outcome(input int index);
    outcome_t wanted;
    outcome_t got;
    wanted = cases[index].wanted;
    got = seen[index];
    if (wanted.responses + wanted.status_responses == 0) fail(index, cycle, "a case with a response", "none wanted");
    check_count(index, "responses", wanted.responses, got.responses);
    check_count(index, "status responses", wanted.status_responses, got.status_responses);
    check_count(index, "cut responses", wanted.cut_responses, got.cut_responses);
    check_count(index, "resets that cut a byte", wanted.cut_bytes, got.cut_bytes);
    check_count(index, "dropped requests", wanted.dropped, got.dropped);
    check_count(index, "dropped at the boundary", wanted.boundary_dropped, got.boundary_dropped);
    check_count(index, "served at the boundary", wanted.boundary_served, got.boundary_served);
    check_count(index, "requests lost before synchronization", wanted.lost, got.lost);
    check_count(index, "requests to the core", wanted.core_requests, got.core_requests);
    check_count(index, "resets", wanted.resets, got.resets);
    check_count(index, "full buffers", wanted.full_buffers, got.full_buffers);
    check_count(index, "responses started at a header", wanted.header_starts, got.header_starts);
    check_count(index, "held responses", wanted.held_responses, got.held_responses);
    check_count(index, "responses waiting behind the buffer", wanted.buffer_waits, got.buffer_waits);
    check_count(index, "requests to the core ended by the status", wanted.withdrawn, got.withdrawn);
    check_count(index, "requests to the core cut by a ring reset", wanted.cut_requests, got.cut_requests);
    check_count(index, "non-zero idle bytes forwarded", wanted.idle_forwarded, got.idle_forwarded);
    check_count(index, "non-zero idle bytes dropped", wanted.idle_dropped, got.idle_dropped);
    check_list(index, "header delays", wanted.delays, got.delays);
    check_list(index, "response offsets", wanted.offsets, got.offsets);
  endfunction

  // idle bytes until the node and the core are quiet
  task automatic drain(input int index);
    int waited;
    for (int count = 0; count < DRAIN; count++) begin
      step_t step;
      step.kind = STEP_BYTE;
      step.value = 0;
      apply(step);
    end
    waited = 0;
    while ((request_state != REQUEST_IDLE || out_queue.size() != 0 || mb_req !== 1'b0 || mb_ack !== 1'b0 ||
            core_state != CORE_IDLE) && waited < SETTLE_LIMIT) begin
      step_t step;
      step.kind = STEP_BYTE;
      step.value = 0;
      apply(step);
      waited++;
    end
    if (waited == SETTLE_LIMIT) fail(index, cycle, "node and core quiet after the case", "a request in flight");
  endtask

  initial begin
    int total_compared;
    int total_responses;
    int total_dropped;
    int total_resets;

    build_cases(cases);
    seen = new[cases.size() + 1];
    first_cycle = new[cases.size()];
    last_cycle = new[cases.size()];
    compared = new[cases.size() + 1];

    foreach (cases[index]) begin
      case_index = index;
      first_cycle[index] = cycle + 1;
      foreach (cases[index].steps[position]) apply(cases[index].steps[position]);
      drain(index);
      last_cycle[index] = cycle;
      check_outcome(index);
    end

    // the last slots
    case_index = cases.size();
    repeat (4) next_point();

    total_compared = 0;
    total_responses = 0;
    total_dropped = 0;
    total_resets = 0;
    foreach (cases[index]) begin
      $display("case %0d, %s: cycles %0d to %0d, %0d bytes compared, %0d responses, %0d with status 0x01, %0d dropped, %0d resets, %0d requests to the core",
               index + 1, cases[index].name, first_cycle[index], last_cycle[index], compared[index],
               seen[index].responses, seen[index].status_responses, seen[index].dropped, seen[index].resets,
               seen[index].core_requests);
      total_compared += compared[index];
      total_responses += seen[index].responses + seen[index].status_responses;
      total_dropped += seen[index].dropped;
      total_resets += seen[index].resets;
    end
    total_compared += compared[cases.size()];

    $display("checked: %0d bytes compared, %0d responses, %0d dropped requests, %0d resets, %0d cases, %0d reset edges, %0d mb_req cycles, %0d bundle cycles",
             total_compared, total_responses, total_dropped, total_resets, cases.size(), reset_checks, request_cycles,
             bundle_cycles);
    if (errors == 0) begin
      $display("RING PASS");
      $finish;
    end
    if (errors > REPORTED) $display("%0d further mismatches not shown", errors - REPORTED);
    $display("RING FAIL");
    $fatal(1);
  end

endmodule
