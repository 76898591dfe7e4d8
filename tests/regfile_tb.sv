`timescale 1ns/1ps

module uacr_regfile_tb #(
  parameter int FIRST_OFFSET = -4,
  parameter int LAST_OFFSET = 4
);

  localparam real HALF_PERIOD = 4.0;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCALE = 8'h01;
  localparam logic [7:0] ADDR_CHANNEL_MAP_LO = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_UNDERRUN_COUNT = 8'h11;
  localparam logic [7:0] ADDR_DELAY_LIMIT = 8'h12;
  localparam logic [7:0] ADDR_RATE_LIMIT = 8'h13;
  localparam logic [7:0] ADDR_SET_COUNT = 8'h14;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h15;
  localparam int WRITABLE = 8;
  localparam logic [7:0] WRITABLE_ADDR [WRITABLE] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0a, 8'h0b};
  localparam logic [31:0] WRITABLE_MASK [WRITABLE] = '{32'h0000_001f, 32'h0000_ffff, 32'hffff_ffff, 32'hffff_ffff,
                                                        32'h0000_001f, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
  localparam int COUNT_MAX = 65535;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int SWEPT_PATH = 19;
  localparam int HELD_PATH = 6;

  typedef enum int {
    TARGET_STATUS,
    TARGET_DELAY_LIMIT,
    TARGET_RATE_LIMIT,
    TARGET_COUNT
  } target_t;

  logic        clk = 0;
  logic        core_rst_n = 0;
  logic        mb_req = 0;
  logic        mb_write = 0;
  logic [7:0]  mb_addr = '0;
  logic [31:0] mb_wdata = '0;
  logic        fill_done = 0;
  logic        commit_applied = 0;
  logic        ev_tx_underrun = 0;
  logic        ev_frame_short = 0;
  logic        ev_frame_long = 0;
  logic        ev_frame_late = 0;
  logic [31:0] ev_delay_limit = '0;
  logic [31:0] ev_rate_limit = '0;
  logic        ev_set_start = 0;
  logic        ev_frame_swap = 0;
  wire         mb_ack;
  wire  [31:0] mb_rdata;
  wire         core_busy;
  wire  [4:0]  cfg_scale;
  wire  [15:0] cfg_frame_len_next;
  wire  [63:0] cfg_channel_map;
  wire         commit_armed;
  wire  [2:0]  commit_fields;
  wire  [4:0]  commit_path;
  wire  [31:0] commit_delay;
  wire  [31:0] commit_rate;
  wire  [31:0] commit_step;

  uacr_regfile dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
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

  always #(HALF_PERIOD) clk = ~clk;

  // Stimulus changes and every observation happen at falling edges. At the falling edge of cycle n the count
  // below is n, registers show what they loaded at edge n, and an input driven there is sampled at edge n+1.
  int cycle = 0;
  always @(posedge clk) cycle++;

  int errors = 0;
  int checks = 0;

  // the request is raised write_latency cycles before the write strobe's cycle, whose end loads the registers
  int write_latency = -1;
  int ack_lag = -1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  // ring side of the mailbox: the bundle is held with the request, which falls once the acknowledge is seen
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] response, output int request_cycle, output int ack_cycle);
    int waited;
    mb_write = write;
    mb_addr = address;
    mb_wdata = data;
    mb_req = 1'b1;
    request_cycle = cycle;

    waited = 0;
    do begin
      step();
      waited++;
    end while (mb_ack !== 1'b1 && waited < HANDSHAKE_LIMIT);
    ack_cycle = cycle;
    response = mb_rdata;
    if (mb_ack !== 1'b1) fail($sformatf("request to 0x%02h not acknowledged", address));
    mb_req = 1'b0;

    waited = 0;
    while (mb_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      step();
      waited++;
    end
    if (mb_ack !== 1'b0) fail($sformatf("acknowledge of 0x%02h never falls", address));
    if (write && response !== 32'd0) fail($sformatf("write response of 0x%02h carries 0x%08h", address, response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] response;
    int request_cycle;
    int ack_cycle;
    access(1'b1, address, data, response, request_cycle, ack_cycle);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int request_cycle;
    int ack_cycle;
    access(1'b0, address, 32'd0, value, request_cycle, ack_cycle);
  endtask

  task automatic check_register(input string name, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    expect_value(name, value, wanted);
  endtask

  // write timing, measured on registers that drive ports
  function automatic logic port_shows(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_SCALE: return cfg_scale === data[4:0];
      ADDR_CHANNEL_MAP_LO: return cfg_channel_map[31:0] === data;
      default: return 1'b0;
    endcase
  endfunction

  task automatic measure_write(input string name, input logic [7:0] address, input logic [31:0] data,
                               output int latency, output int lag);
    logic [31:0] response;
    int request_cycle;
    int ack_cycle;
    int loaded_cycle;
    latency = -1;
    lag = -1;
    loaded_cycle = -1;
    if (port_shows(address, data)) fail($sformatf("%s already holds 0x%08h", name, data));
    fork
      access(1'b1, address, data, response, request_cycle, ack_cycle);
      begin
        int waited = 0;
        while (!port_shows(address, data) && waited < HANDSHAKE_LIMIT) begin
          step();
          waited++;
        end
        if (port_shows(address, data)) loaded_cycle = cycle;
      end
    join
    if (loaded_cycle < 0) begin
      fail($sformatf("write of %s never reached its port", name));
    end else begin
      latency = loaded_cycle - 1 - request_cycle;
      lag = ack_cycle - (loaded_cycle - 1);
      $display("%s write: request raised in cycle %0d, write strobe in cycle %0d, acknowledge seen in cycle %0d",
               name, request_cycle, loaded_cycle - 1, ack_cycle);
    end
  endtask

  // W1C write against an event in a cycle around it
  function automatic string signed_text(input int value);
    string text;
    text = $sformatf("%0d", value);
    if (value > 0) text = {"+", text};
    return text;
  endfunction

  function automatic string target_name(input target_t target);
    case (target)
      TARGET_STATUS: return "STATUS[0]";
      TARGET_DELAY_LIMIT: return $sformatf("DELAY_LIMIT[%0d]", SWEPT_PATH);
      TARGET_RATE_LIMIT: return $sformatf("RATE_LIMIT[%0d]", SWEPT_PATH);
      default: return "UNDERRUN_COUNT";
    endcase
  endfunction

  function automatic logic [7:0] target_address(input target_t target);
    case (target)
      TARGET_STATUS: return ADDR_STATUS;
      TARGET_DELAY_LIMIT: return ADDR_DELAY_LIMIT;
      TARGET_RATE_LIMIT: return ADDR_RATE_LIMIT;
      default: return ADDR_UNDERRUN_COUNT;
    endcase
  endfunction

  // bits that are set beforehand and left out of the clearing write
  function automatic logic [31:0] held_bits(input target_t target);
    case (target)
      TARGET_STATUS: return 32'h0000_0004;
      TARGET_DELAY_LIMIT, TARGET_RATE_LIMIT: return 32'd1 << HELD_PATH;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] swept_bit(input target_t target);
    case (target)
      TARGET_STATUS: return 32'h0000_0001;
      TARGET_DELAY_LIMIT, TARGET_RATE_LIMIT: return 32'd1 << SWEPT_PATH;
      default: return 32'd1;
    endcase
  endfunction

  // the counter is cleared by any write, so its write data has nothing in common with the count
  function automatic logic [31:0] clearing_data(input target_t target);
    case (target)
      TARGET_COUNT: return 32'h5a5a_0000;
      default: return swept_bit(target);
    endcase
  endfunction

  task automatic drive_event(input target_t target, input logic level);
    case (target)
      TARGET_STATUS, TARGET_COUNT: ev_tx_underrun = level;
      TARGET_DELAY_LIMIT: ev_delay_limit[SWEPT_PATH] = level;
      TARGET_RATE_LIMIT: ev_rate_limit[SWEPT_PATH] = level;
      default: ;
    endcase
  endtask

  task automatic drive_held(input target_t target, input logic level);
    case (target)
      TARGET_STATUS: ev_frame_long = level;
      TARGET_DELAY_LIMIT: ev_delay_limit[HELD_PATH] = level;
      TARGET_RATE_LIMIT: ev_rate_limit[HELD_PATH] = level;
      default: ;
    endcase
  endtask

  task automatic clear_all();
    write_register(ADDR_STATUS, 32'h0000_000f);
    write_register(ADDR_DELAY_LIMIT, 32'hffff_ffff);
    write_register(ADDR_RATE_LIMIT, 32'hffff_ffff);
    write_register(ADDR_UNDERRUN_COUNT, 32'd0);
  endtask

  task automatic sweep(input target_t target);
    string name;
    string seen_pattern;
    string wanted_pattern;
    int same_cycle_hits;
    logic [31:0] preset;
    name = target_name(target);
    seen_pattern = "";
    wanted_pattern = "";
    same_cycle_hits = 0;

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int request_cycle;
      int planned_request;
      int planned_write;
      int event_cycle;
      int ack_cycle;
      int write_cycle;
      logic [31:0] response;
      logic [31:0] wanted;
      string label;
      label = $sformatf("%s, event at write %s", name, signed_text(offset));

      // clean start, then the bit set (or the count at 3) before the clearing write
      clear_all();
      check_register({label, ", cleared"}, target_address(target), 32'd0);
      if (target == TARGET_COUNT) begin
        repeat (3) begin
          drive_event(target, 1'b1);
          step();
          drive_event(target, 1'b0);
          step();
        end
        preset = 32'd3;
      end else begin
        drive_event(target, 1'b1);
        drive_held(target, 1'b1);
        step();
        drive_event(target, 1'b0);
        drive_held(target, 1'b0);
        step();
        preset = swept_bit(target) | held_bits(target);
      end
      check_register({label, ", preset"}, target_address(target), preset);

      planned_request = cycle + 8;
      planned_write = planned_request + write_latency;
      event_cycle = planned_write + offset;
      fork
        begin
          wait_cycle(planned_request);
          access(1'b1, target_address(target), clearing_data(target), response, request_cycle, ack_cycle);
        end
        begin
          wait_cycle(event_cycle);
          drive_event(target, 1'b1);
          step();
          drive_event(target, 1'b0);
        end
      join

      // the write's cycle in this run, from its own acknowledge
      write_cycle = ack_cycle - ack_lag;
      if (request_cycle != planned_request || write_cycle != planned_write) begin
        fail($sformatf("%s: request in cycle %0d and write in cycle %0d, planned %0d and %0d", label,
                       request_cycle, write_cycle, planned_request, planned_write));
      end
      if (event_cycle == write_cycle) same_cycle_hits++;

      wanted = held_bits(target) | ((offset >= 0) ? swept_bit(target) : 32'd0);
      access(1'b0, target_address(target), 32'd0, response, request_cycle, ack_cycle);
      expect_value(label, response, wanted);
      seen_pattern = {seen_pattern, ((response & swept_bit(target)) != 0) ? "1" : "0"};
      wanted_pattern = {wanted_pattern, (offset >= 0) ? "1" : "0"};
    end

    $display("%s, event at write %s to %s: reads %s, expected %s, event in the write's cycle %0d time(s)",
             name, signed_text(FIRST_OFFSET), signed_text(LAST_OFFSET), seen_pattern, wanted_pattern, same_cycle_hits);
    if (same_cycle_hits == 0) fail($sformatf("%s: no event met its clearing write in the same cycle", name));
  endtask

  // Registers that share a clock gate keep their own select: a write changes only its own register, and an
  // event or a counter step leaves the others alone.
  task automatic keep_others();
    logic [31:0] wanted [WRITABLE];
    for (int read = 0; read < WRITABLE; read++) begin
      read_register(WRITABLE_ADDR[read], wanted[read]);
    end
    for (int written = 0; written < WRITABLE; written++) begin
      wanted[written] = (32'h9e37_79b9 * (written + 3)) & WRITABLE_MASK[written];
      write_register(WRITABLE_ADDR[written], wanted[written]);
      for (int read = 0; read < WRITABLE; read++) begin
        check_register($sformatf("0x%02h after a write of 0x%02h", WRITABLE_ADDR[read], WRITABLE_ADDR[written]),
                       WRITABLE_ADDR[read], wanted[read]);
      end
    end
  endtask

  task automatic pulse(ref logic strobe, input int count);
    repeat (count) begin
      strobe = 1'b1;
      step();
      strobe = 1'b0;
      step();
    end
  endtask

  task automatic separate_events();
    clear_all();
    pulse(ev_set_start, 5);
    check_register("SET_COUNT after 5 set starts", ADDR_SET_COUNT, 32'd5);
    check_register("FRAME_COUNT after 5 set starts", ADDR_FRAME_COUNT, 32'd0);
    pulse(ev_frame_swap, 3);
    check_register("SET_COUNT after 3 frame swaps", ADDR_SET_COUNT, 32'd5);
    check_register("FRAME_COUNT after 3 frame swaps", ADDR_FRAME_COUNT, 32'd3);
    pulse(ev_frame_late, 2);
    check_register("STATUS after frame-late events", ADDR_STATUS, 32'h0000_0008);
    check_register("UNDERRUN_COUNT after frame-late events", ADDR_UNDERRUN_COUNT, 32'd0);
    check_register("DELAY_LIMIT after frame-late events", ADDR_DELAY_LIMIT, 32'd0);
    write_register(ADDR_SCALE, 32'h0000_000f);
    check_register("STATUS after a write of SCALE", ADDR_STATUS, 32'h0000_0008);
    clear_all();
  endtask

  // saturation of the underrun counter
  task automatic underrun_events(input int count);
    repeat (count) begin
      ev_tx_underrun = 1'b1;
      step();
      ev_tx_underrun = 1'b0;
      step();
    end
  endtask

  task automatic saturate();
    logic [31:0] count_before;
    logic [31:0] count_at;
    logic [31:0] count_beyond;
    logic [31:0] count_held;
    write_register(ADDR_UNDERRUN_COUNT, 32'd0);
    check_register("UNDERRUN_COUNT, cleared", ADDR_UNDERRUN_COUNT, 32'd0);
    underrun_events(COUNT_MAX - 1);
    read_register(ADDR_UNDERRUN_COUNT, count_before);
    expect_value("UNDERRUN_COUNT after 65,534 events", count_before, 32'd65534);
    underrun_events(1);
    read_register(ADDR_UNDERRUN_COUNT, count_at);
    expect_value("UNDERRUN_COUNT after 65,535 events", count_at, 32'd65535);
    underrun_events(1);
    read_register(ADDR_UNDERRUN_COUNT, count_beyond);
    expect_value("UNDERRUN_COUNT after 65,536 events", count_beyond, 32'd65535);

    // an event in every cycle
    ev_tx_underrun = 1'b1;
    step(1000);
    ev_tx_underrun = 1'b0;
    step();
    read_register(ADDR_UNDERRUN_COUNT, count_held);
    expect_value("UNDERRUN_COUNT after 66,536 events", count_held, 32'd65535);
    check_register("STATUS after the underruns", ADDR_STATUS, 32'h0000_0001);
    $display("UNDERRUN_COUNT after 65,534, 65,535, 65,536 and 66,536 events: reads %0d %0d %0d %0d, expected 65534 65535 65535 65535",
             count_before, count_at, count_beyond, count_held);

    write_register(ADDR_UNDERRUN_COUNT, 32'h0001_0000);
    check_register("UNDERRUN_COUNT after a write at saturation", ADDR_UNDERRUN_COUNT, 32'd0);
    underrun_events(2);
    check_register("UNDERRUN_COUNT counting again", ADDR_UNDERRUN_COUNT, 32'd2);
  endtask

  initial begin
    int scale_latency;
    int scale_lag;
    int map_latency;
    int map_lag;

    // reset, then the fill ends
    step(4);
    core_rst_n = 1'b1;
    step(6);
    fill_done = 1'b1;
    step(4);

    check_register("ID", ADDR_ID, 32'h5541_4352);
    check_register("SCALE after reset", ADDR_SCALE, 32'd15);
    check_register("STATUS after reset", ADDR_STATUS, 32'd0);
    check_register("UNDERRUN_COUNT after reset", ADDR_UNDERRUN_COUNT, 32'd0);
    check_register("DELAY_LIMIT after reset", ADDR_DELAY_LIMIT, 32'd0);
    check_register("RATE_LIMIT after reset", ADDR_RATE_LIMIT, 32'd0);

    // write timing, which every register must share
    measure_write("SCALE", ADDR_SCALE, 32'd9, scale_latency, scale_lag);
    measure_write("CHANNEL_MAP_LO", ADDR_CHANNEL_MAP_LO, 32'h1b1b_1b1b, map_latency, map_lag);
    check_register("SCALE", ADDR_SCALE, 32'd9);
    check_register("CHANNEL_MAP_LO", ADDR_CHANNEL_MAP_LO, 32'h1b1b_1b1b);
    if (scale_latency < 1 || scale_lag < 1 || scale_latency != map_latency || scale_lag != map_lag) begin
      fail($sformatf("write timing differs: SCALE %0d and %0d, CHANNEL_MAP_LO %0d and %0d cycles",
                     scale_latency, scale_lag, map_latency, map_lag));
      $fatal(1, "REGFILE FAIL: no write timing to sweep against");
    end
    write_latency = scale_latency;
    ack_lag = scale_lag;
    $display("write strobe %0d cycles after the request, acknowledge seen %0d cycles after the strobe",
             write_latency, ack_lag);

    keep_others();
    separate_events();

    saturate();

    sweep(TARGET_STATUS);
    sweep(TARGET_DELAY_LIMIT);
    sweep(TARGET_RATE_LIMIT);
    sweep(TARGET_COUNT);

    if (errors == 0) begin
      $display("checked: %0d register reads", checks);
      $display("REGFILE PASS");
      $finish;
    end
    $display("REGFILE FAIL: %0d errors in %0d register reads", errors, checks);
    $fatal(1, "regfile bench failed");
  end

  // time-out
  initial begin
    #(HALF_PERIOD * 2.0 * 400_000);
    $fatal(1, "REGFILE FAIL: time-out in cycle %0d", cycle);
  end

endmodule
