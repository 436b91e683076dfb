`timescale 1ns / 1ps

// Self-checking testbench of the back-invalidate flow checker
module bi_flow_checker_tb;

  import bfc_pkg::*;
  import bfc_bench_pkg::*;
  import bfc_reference_model_pkg::*;
  import bfc_scoreboard_pkg::*;
  import bfc_traffic_pkg::*;

  // The station answers a core-domain request within this many ring cycles
  // when empty slots pass, and a settings transfer lands within this many.
  localparam int ANSWER_RING_CYCLES = 12;
  localparam int SETTINGS_RING_CYCLES = 16;

  // Released at a falling edge, a reset serves first the header or slot driven
  // three cycles later, which is sampled at the fourth rising edge.
  localparam int RELEASE_CYCLES = 3;

  // header codes {channel, opcode}
  localparam int MEM_RD = 'h00;
  localparam int MEM_CLN_EVCT = 'h01;
  localparam int BI_CONFLICT = 'h02;
  localparam int MEM_WR = 'h10;
  localparam int BIRSP_I = 'h20;
  localparam int BIRSP_S = 'h21;
  localparam int BIRSP_E = 'h22;
  localparam int BISNP_CUR = 'h30;
  localparam int BISNP_DATA = 'h31;
  localparam int BISNP_INV = 'h32;
  localparam int CMP = 'h40;
  localparam int BI_CONFLICT_ACK = 'h41;
  localparam int MEM_DATA = 'h50;
  localparam int NO_OPERATION = 'h60;

  localparam int HOST0 = 0;
  localparam int HOST1 = 1;
  localparam int DEVICE0 = 2;
  localparam int DEVICE1 = 3;

  // clocks
  real core_period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.3;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit ring_paused = 0;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd offset so that its edges never line up with the core's.
  initial begin
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      if (!(ring_paused && ring_clk == 1'b0))
        ring_clk = ~ring_clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // design ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] lane_valid = '0;
  logic [3:0][79:0] lane_header = '0;
  logic event_valid;
  logic [127:0] event_data;
  logic event_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [3:0] ring_station_id = 4'd5;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bi_flow_checker dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .host0_valid(lane_valid[0]),
    .host0_header(lane_header[0]),
    .host1_valid(lane_valid[1]),
    .host1_header(lane_header[1]),
    .device0_valid(lane_valid[2]),
    .device0_header(lane_header[2]),
    .device1_valid(lane_valid[3]),
    .device1_header(lane_header[3]),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_station_id(ring_station_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "";
  longint seed = 1;
  bfc_reference_model model;
  bfc_scoreboard scoreboard;
  bfc_traffic traffic;
  bfc_random random;
  int errors = 0;
  int messages = 0;
  bit started = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  event core_tick;
  event ring_tick;

  function automatic void bench_fail(string text);
    errors++;
    if (messages < 40)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, text);
    messages++;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", core_cycle, text);
  endfunction

  // register ring state
  typedef struct {
    bit valid;
    logic [47:0] data;
    int id;
    bit during_reset;
    bit ignored;
    bit sent;
  } slot_t;

  slot_t ring_queue[$];
  slot_t ring_sent;
  int ring_next_id = 0;
  logic [47:0] ring_answers[int];

  // ring reset
  int ring_reset_request = 0;
  bit ring_reset_active = 1;
  longint ring_reset_start = 0;
  longint ring_reset_release = 2;
  longint ring_reset_end = 5;

  // station registers as the ring holds them
  logic [7:0] station_rule_enable = RESET_RULE_ENABLE;
  logic [15:0] station_capacity = RESET_SNOOP_CAPACITY;
  logic [7:0] station_lifetime = RESET_UNTRACKED_LIFETIME;
  longint settings_deadline = 0;

  // the core-domain request in flight
  bit outstanding = 0;
  int outstanding_id = 0;
  logic [47:0] outstanding_packet = '0;
  longint outstanding_ring_cycle = 0;
  longint outstanding_core_cycle = 0;
  longint outstanding_low = 0;
  bit outstanding_error = 0;
  bit outstanding_error_allowed = 0;
  bit outstanding_late = 0;

  //--------------------------------------------------------------------------
  // Lanes and the event port, driven and sampled at the falling core edge
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] valid;
    logic [3:0][79:0] header;
  } lanes_t;

  lanes_t schedule[longint];

  // core reset: requested by the tests as a length in cycles; headers before
  // core_reset_end are ignored
  int core_reset_request = 0;
  bit core_reset_active = 1;
  longint core_reset_start = 0;
  longint core_reset_release = 6;
  longint core_reset_end = 9;
  bit core_reload_pending = 0;
  bit reload_candidate = 0;

  // event_ready: 0 always, 1 random, 2 single-cycle pulses, 3 single-cycle dips, 4 held low
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_count = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b1;
  logic [127:0] previous_data = '0;
  longint showing_since = 0;

  // workload bookkeeping
  bit counting = 0;
  longint counted_cycles = 0;
  longint full_cycles = 0;
  longint counted_headers = 0;

  // counter values of the model over the last cycles, for the bounds of a read under traffic
  longint counter_history[32][68];

  always @(negedge core_clk) begin
    if (started) begin
      core_cycle = core_cycle + 1;
      core_reset_control();
      watch_events();
      drive_lanes();
      keep_counter_history();
      -> core_tick;
    end
  end

  task automatic core_reset_control();
    if (core_reset_request > 0 && !core_reset_active) begin
      core_rst_n = 1'b0;
      core_reset_active = 1;
      core_reset_start = core_cycle;
      core_reset_release = core_cycle + core_reset_request;
      core_reset_end = core_reset_release + RELEASE_CYCLES;
      core_reset_request = 0;
      model.core_reset(core_cycle);
      scoreboard.core_reset();
      traffic.core_reset(12);
      if (!traffic.idle())
        scoreboard.loss_window_end = core_reset_release + 1000;
      if (outstanding && ring_cycle - outstanding_ring_cycle <= 1)
        outstanding_error = 1;
      else if (outstanding)
        outstanding_error_allowed = 1;
      core_reload_pending = 1;
      reload_candidate = 0;
    end
    if (core_reset_active && !core_rst_n && core_cycle == core_reset_release) begin
      core_rst_n = 1'b1;
      model.core_reset_done(core_reset_end);
      if (!ring_paused) begin
        model.settings_moving(station_settings());
        reload_candidate = 1;
      end
    end
    if (core_reset_active && core_rst_n && core_cycle >= core_reset_end)
      core_reset_active = 0;
  endtask

  function automatic bit choose_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return random.chance(ready_percent);
      2: begin
        if (ready_count > 0) begin
          ready_count--;
          return 1'b0;
        end
        ready_count = random.between(1, 6);
        return 1'b1;
      end
      3: begin
        if (ready_count > 0) begin
          ready_count--;
          return 1'b1;
        end
        ready_count = random.between(1, 6);
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // A record offered and not taken must stay on the port unchanged.
  task automatic watch_events();
    logic valid;
    logic [127:0] data;
    logic ready;
    valid = event_valid;
    data = event_data;
    ready = choose_ready();
    event_ready = ready;
    if (core_reset_active && core_cycle < core_reset_end) begin
      if (core_cycle >= core_reset_start + 4 && valid !== 1'b0)
        bench_fail("event_valid is not 0 during the core reset");
      previous_valid = 1'b0;
      previous_ready = 1'b1;
      return;
    end
    if ($isunknown(valid)) begin
      bench_fail("event_valid is unknown");
      return;
    end
    if (previous_valid && !previous_ready && (valid !== 1'b1 || data !== previous_data))
      bench_fail("a record left the port or changed before it was taken");
    if (valid && (!previous_valid || previous_ready))
      showing_since = core_cycle;
    if (valid && ready)
      scoreboard.take(data, showing_since, core_cycle);
    previous_valid = valid;
    previous_ready = ready;
    previous_data = data;
  endtask

  task automatic drive_lanes();
    lanes_t lanes;
    logic [63:0] junk;
    lanes = '0;
    if (schedule.exists(core_cycle)) begin
      lanes = schedule[core_cycle];
      schedule.delete(core_cycle);
    end
    if (!core_reset_active)
      traffic.fill(core_cycle, lanes.valid, lanes.header);

    // idle lanes carry junk, which the checker must ignore
    for (int lane = 0; lane < 4; lane++)
      if (!lanes.valid[lane]) begin
        junk = random.next();
        lanes.header[lane] = {junk[15:0], junk};
      end
    lane_valid = lanes.valid;
    lane_header = lanes.header;
    model.step(core_cycle, lanes.valid, lanes.header);

    if (counting) begin
      counted_cycles++;
      if (lanes.valid == 4'hF)
        full_cycles++;
      for (int lane = 0; lane < 4; lane++)
        if (lanes.valid[lane])
          counted_headers++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Counters as the model sees them
  //--------------------------------------------------------------------------

  function automatic int counter_slot(logic [7:0] address);
    if (address >= 8'h40 && address < 8'h80)
      return int'(address) - 'h40;
    return 64 + int'(address) - 'h80;
  endfunction

  function automatic longint counter_model(logic [7:0] address);
    int offset;
    if (address >= 8'h40 && address < 8'h80) begin
      offset = int'(address) - 'h40;
      return model.bank_counter(offset / 8, offset % 8);
    end
    case (address)
      8'h80: return model.changes;
      8'h81: return scoreboard.snoop_drops;
      8'h82: return scoreboard.taken;
      8'h83: return scoreboard.lost;
      default: return 0;
    endcase
  endfunction

  task automatic keep_counter_history();
    for (int i = 0; i < 64; i++)
      counter_history[core_cycle % 32][i] = (i % 8) < 5 ? model.bank_counter(i / 8, i % 8) : 0;
    for (int i = 0; i < 4; i++)
      counter_history[core_cycle % 32][64 + i] = counter_model(8'(8'h80 + i));
  endtask

  function automatic bit core_address(logic [7:0] address);
    if (address >= 8'h40 && address < 8'h80)
      return address[2:0] <= 3'd4;
    return address == 8'h80 || address == 8'h81 || address == 8'h82 || address == 8'h83
        || address == REGISTER_SNOOP_PROBE || address == REGISTER_SNOOP_HISTORY_CLEAR;
  endfunction

  //--------------------------------------------------------------------------
  // Register ring, driven and sampled at the falling ring edge
  //--------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (started) begin
      ring_cycle = ring_cycle + 1;
      check_ring_output();
      ring_reset_control();
      settings_progress();
      send_slot();
      -> ring_tick;
    end
  end

  function automatic control_t station_settings();
    control_t settings;
    settings.rule_enable = station_rule_enable;
    settings.snoop_capacity = station_capacity;
    settings.untracked_lifetime = station_lifetime;
    return settings;
  endfunction

  task automatic ring_reset_control();
    if (ring_reset_request > 0 && !ring_reset_active) begin
      ring_rst_n = 1'b0;
      ring_reset_active = 1;
      ring_reset_start = ring_cycle;
      ring_reset_release = ring_cycle + ring_reset_request;
      ring_reset_end = ring_reset_release + RELEASE_CYCLES;
      ring_reset_request = 0;
      station_rule_enable = RESET_RULE_ENABLE;
      station_capacity = RESET_SNOOP_CAPACITY;
      station_lifetime = RESET_UNTRACKED_LIFETIME;
      outstanding = 0;
      model.settings_moving(station_settings());
      settings_deadline = 0;
    end
    if (ring_reset_active && !ring_rst_n && ring_cycle == ring_reset_release)
      ring_rst_n = 1'b1;
    if (ring_reset_active && ring_rst_n && ring_cycle >= ring_reset_end) begin
      ring_reset_active = 0;
      settings_deadline = ring_cycle + SETTINGS_RING_CYCLES;
    end
  endtask

  // A reload after a core reset can land once the ring runs and the core is out of reset.
  task automatic settings_progress();
    if (core_reload_pending && core_rst_n) begin
      if (!reload_candidate)
        model.settings_moving(station_settings());
      reload_candidate = 1;
      core_reload_pending = 0;
      settings_deadline = ring_cycle + SETTINGS_RING_CYCLES;
    end
    if (settings_deadline != 0 && ring_cycle >= settings_deadline && core_rst_n && !core_reset_active && !ring_reset_active) begin
      model.settings_landed();
      settings_deadline = 0;
    end
  endtask

  task automatic send_slot();
    slot_t slot;
    slot.valid = 0;
    slot.data = '0;
    slot.id = 0;
    slot.during_reset = 0;
    if (ring_queue.size() > 0 && (!ring_reset_active || ring_queue[0].during_reset))
      slot = ring_queue.pop_front();
    slot.ignored = ring_reset_active;
    slot.sent = 1;
    ring_in_valid = slot.valid;
    ring_in_data = slot.valid ? slot.data : random.next();
    ring_sent = slot;
  endtask

  // 0 running, 1 in reset long enough for the station to know, 2 changing
  function automatic int core_state();
    if (core_reset_active) begin
      if (!core_rst_n && core_cycle >= core_reset_start + 30)
        return 1;
      return 2;
    end
    if (core_cycle < core_reset_end + 40)
      return 2;
    return 0;
  endfunction

  function automatic void deliver(int id, logic [47:0] answer);
    if (id != 0)
      ring_answers[id] = answer;
  endfunction

  // answer of the outstanding core-domain request, seen in an empty slot
  function automatic bit core_answer(logic [47:0] data);
    logic [7:0] address;
    logic [3:0] command;
    bit write;
    logic [31:0] value;
    longint low;
    longint high;
    logic [31:0] expected;
    address = outstanding_packet[39:32];
    write = outstanding_packet[47:44] == COMMAND_WRITE;
    command = data[47:44];
    if (data[43:40] != ring_station_id || data[39:32] != address)
      return 0;
    if (command == COMMAND_ERROR) begin
      if (data[31:0] != outstanding_packet[31:0])
        bench_fail($sformatf("error answer %s does not echo the data of %s", packet_text(data), packet_text(outstanding_packet)));
      return outstanding_error || outstanding_error_allowed;
    end
    if (outstanding_error)
      return 0;
    if (command != (write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER))
      return 0;
    value = data[31:0];
    if (outstanding_error_allowed)
      return 1;
    if (write) begin
      if (value != outstanding_packet[31:0])
        bench_fail($sformatf("write answer of %h carries %h, not the data written", address, value));
      if (address == REGISTER_SNOOP_HISTORY_CLEAR)
        model.history_clear_done();
      return 1;
    end
    if (address == REGISTER_SNOOP_PROBE) begin
      if (!model.probe(int'(outstanding_packet[8:0]), expected))
        bench_fail($sformatf("probe of set %0d, whose count the test has let go", outstanding_packet[8:0]));
      else if (value != expected)
        bench_fail($sformatf("probe of set %0d: expected count %0d high-water mark %0d, seen %0d and %0d",
                             outstanding_packet[8:0], expected[15:0], expected[31:16], value[15:0], value[31:16]));
      return 1;
    end
    low = outstanding_low;
    high = counter_model(address);
    if (address == 8'h80 && model.changes_uncertain)
      low = 0;
    if ((address == 8'h81 && model.changes_uncertain) || address == 8'h83)
      high = 64'h7FFF_FFFF;
    if (longint'(value) < low || longint'(value) > high)
      bench_fail($sformatf("counter %h reads %0d, the model allows %0d to %0d", address, value, low, high));
    return 1;
  endfunction

  task automatic check_ring_output();
    slot_t slot;
    logic valid;
    logic [47:0] data;
    logic [3:0] command;
    slot = ring_sent;
    valid = ring_out_valid;
    data = ring_out_data;
    if (!slot.sent)
      return;
    if (slot.ignored) begin
      if (valid !== 1'b0)
        bench_fail("ring_out_valid is not 0 during the ring reset");
      return;
    end
    if ($isunknown(valid) || (valid && $isunknown(data))) begin
      bench_fail("ring output unknown");
      return;
    end
    if (!slot.valid) begin
      if (valid) begin
        if (outstanding && core_answer(data)) begin
          deliver(outstanding_id, data);
          outstanding = 0;
        end else begin
          bench_fail($sformatf("packet in an empty slot: %s", packet_text(data)));
        end
      end else if (outstanding && !outstanding_late && ring_cycle - outstanding_ring_cycle > ANSWER_RING_CYCLES) begin
        bench_fail($sformatf("no answer to %s in an empty slot %0d ring cycles after the request", packet_text(outstanding_packet),
                             ring_cycle - outstanding_ring_cycle));
        outstanding_late = 1;
      end
      return;
    end
    command = slot.data[47:44];
    if (slot.data[43:40] != ring_station_id || (command != COMMAND_READ && command != COMMAND_WRITE)) begin
      if (valid !== 1'b1 || data !== slot.data)
        bench_fail($sformatf("slot for another station changed: sent %s, left %s (valid %b)", packet_text(slot.data), packet_text(data), valid));
      return;
    end
    own_request(slot, valid, data);
  endtask

  function automatic logic [47:0] answer_of(logic [47:0] request, logic [3:0] command, logic [31:0] data);
    return {command, request[43:40], request[39:32], data};
  endfunction

  task automatic expect_own(slot_t slot, logic valid, logic [47:0] data, logic [47:0] expected, bit check_data);
    if (valid !== 1'b1 || data[47:32] !== expected[47:32] || (check_data && data[31:0] !== expected[31:0]))
      bench_fail($sformatf("request %s answered %s (valid %b), expected %s", packet_text(slot.data), packet_text(data), valid,
                           packet_text(expected)));
    deliver(slot.id, data);
  endtask

  task automatic take_off(slot_t slot, logic valid, logic [47:0] data, bit must_error, bit error_allowed);
    if (valid) begin
      if (data[47:44] == COMMAND_ERROR && data[43:0] == slot.data[43:0] && (must_error || error_allowed))
        deliver(slot.id, data);
      else
        bench_fail($sformatf("core-domain request %s left as %s, expected an empty slot", packet_text(slot.data), packet_text(data)));
      return;
    end
    outstanding = 1;
    outstanding_id = slot.id;
    outstanding_packet = slot.data;
    outstanding_ring_cycle = ring_cycle;
    outstanding_core_cycle = core_cycle;
    outstanding_low = 0;
    if (core_cycle - 16 > core_reset_end && (slot.data[39:32] < 8'h84))
      outstanding_low = counter_history[(core_cycle - 16) % 32][counter_slot(slot.data[39:32])];
    outstanding_error = must_error;
    outstanding_error_allowed = error_allowed;
    outstanding_late = 0;
    if (slot.data[39:32] == REGISTER_SNOOP_HISTORY_CLEAR && slot.data[47:44] == COMMAND_WRITE && !must_error)
      model.history_clear_sent();
  endtask

  task automatic own_request(slot_t slot, logic valid, logic [47:0] data);
    logic [7:0] address;
    bit write;
    logic [31:0] value;
    logic [47:0] expected;
    address = slot.data[39:32];
    write = slot.data[47:44] == COMMAND_WRITE;
    value = slot.data[31:0];
    if (address <= REGISTER_STATUS) begin
      case (address)
        REGISTER_RULE_ENABLE: begin
          if (write)
            station_rule_enable = value[7:0];
          expected = answer_of(slot.data, write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER, write ? value : {24'd0, station_rule_enable});
        end
        REGISTER_SNOOP_CAPACITY: begin
          if (write)
            station_capacity = value[15:0];
          expected = answer_of(slot.data, write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER, write ? value : {16'd0, station_capacity});
        end
        REGISTER_UNTRACKED_LIFETIME: begin
          if (write)
            station_lifetime = value[7:0];
          expected = answer_of(slot.data, write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER, write ? value : {24'd0, station_lifetime});
        end
        REGISTER_IDENTITY: begin
          expected = answer_of(slot.data, write ? COMMAND_ERROR : COMMAND_READ_ANSWER, write ? value : IDENTITY_VALUE);
        end
        default: begin
          expected = answer_of(slot.data, write ? COMMAND_ERROR : COMMAND_READ_ANSWER, write ? value : 32'd0);
          if (!write && valid && data[31:2] != '0)
            bench_fail($sformatf("STATUS has bits beyond 1 set: %h", data[31:0]));
        end
      endcase
      expect_own(slot, valid, data, expected, write || address != REGISTER_STATUS);
      if (write && address <= REGISTER_UNTRACKED_LIFETIME) begin
        model.settings_moving(station_settings());
        settings_deadline = ring_cycle + SETTINGS_RING_CYCLES;
      end
      return;
    end
    if (core_address(address) || address[7:6] == 2'b01) begin
      if (outstanding) begin
        expect_own(slot, valid, data, answer_of(slot.data, COMMAND_BUSY, value), 1);
        return;
      end
      if (!core_address(address) || write != (address == REGISTER_SNOOP_HISTORY_CLEAR)) begin
        take_off(slot, valid, data, 1, 1);
        return;
      end
      case (core_state())
        1: take_off(slot, valid, data, 1, 1);
        2: take_off(slot, valid, data, 0, 1);
        default: take_off(slot, valid, data, 0, 0);
      endcase
      return;
    end
    expect_own(slot, valid, data, answer_of(slot.data, COMMAND_ERROR, value), 1);
  endtask

  // requests from the tests
  function automatic int ring_post(logic [47:0] packet, bit during_reset = 0);
    slot_t slot;
    ring_next_id++;
    slot.valid = 1;
    slot.data = packet;
    slot.id = ring_next_id;
    slot.during_reset = during_reset;
    slot.ignored = 0;
    slot.sent = 0;
    ring_queue.push_back(slot);
    return ring_next_id;
  endfunction

  function automatic void ring_post_empty(int count);
    slot_t slot;
    slot.valid = 0;
    slot.data = '0;
    slot.id = 0;
    slot.during_reset = 0;
    slot.ignored = 0;
    slot.sent = 0;
    repeat (count)
      ring_queue.push_back(slot);
  endfunction

  task automatic ring_await(int id, output logic [47:0] answer);
    int waited;
    waited = 0;
    while (!ring_answers.exists(id)) begin
      @(ring_tick);
      waited++;
      if (waited > 400) begin
        bench_fail($sformatf("request %0d never answered", id));
        answer = '0;
        return;
      end
    end
    answer = ring_answers[id];
    ring_answers.delete(id);
  endtask

  task automatic ring_request(logic [3:0] command, logic [7:0] address, logic [31:0] data, output logic [47:0] answer);
    int id;
    id = ring_post(make_packet(command, ring_station_id, address, data));
    ring_await(id, answer);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value, input logic [31:0] data = '0);
    logic [47:0] answer;
    ring_request(COMMAND_READ, address, data, answer);
    if (answer[47:44] != COMMAND_READ_ANSWER)
      bench_fail($sformatf("read of %h answered %s", address, packet_text(answer)));
    value = answer[31:0];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [47:0] answer;
    ring_request(COMMAND_WRITE, address, data, answer);
    if (answer[47:44] != COMMAND_WRITE_ANSWER)
      bench_fail($sformatf("write of %h answered %s", address, packet_text(answer)));
  endtask

  task automatic wait_settings();
    int waited;
    waited = 0;
    while (settings_deadline != 0 || core_reload_pending || model.candidates.size() > 1) begin
      @(ring_tick);
      waited++;
      if (waited > 200) begin
        bench_fail("settings never settled");
        return;
      end
    end
  endtask

  task automatic program_settings(logic [7:0] rule_enable, logic [15:0] capacity, logic [7:0] lifetime);
    if (rule_enable != station_rule_enable)
      ring_write(REGISTER_RULE_ENABLE, {24'd0, rule_enable});
    if (capacity != station_capacity)
      ring_write(REGISTER_SNOOP_CAPACITY, {16'd0, capacity});
    if (lifetime != station_lifetime)
      ring_write(REGISTER_UNTRACKED_LIFETIME, {24'd0, lifetime});
    wait_settings();
  endtask

  task automatic expect_status(logic [31:0] expected);
    logic [31:0] value;
    ring_read(REGISTER_STATUS, value);
    if (value != expected)
      bench_fail($sformatf("STATUS reads %h, expected %h", value, expected));
  endtask

  task automatic probe(int set);
    logic [31:0] value;
    ring_read(REGISTER_SNOOP_PROBE, value, 32'(set));
  endtask

  //--------------------------------------------------------------------------
  // Test helpers
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(core_tick);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(ring_tick);
  endtask

  function automatic void put_header(longint cycle, int lane, logic [79:0] header);
    lanes_t lanes;
    if (cycle <= core_cycle)
      bench_fail("header scheduled in the past");
    lanes = '0;
    if (schedule.exists(cycle))
      lanes = schedule[cycle];
    if (lanes.valid[lane])
      bench_fail($sformatf("two headers scheduled on lane %0d in cycle %0d", lane, cycle));
    lanes.valid[lane] = 1'b1;
    lanes.header[lane] = header;
    schedule[cycle] = lanes;
  endfunction

  // a header `delay` cycles from now, stamped with its own cycle plus an offset
  function automatic void send(int delay, int lane, int code, logic [45:0] address, int offset = 0);
    longint cycle;
    cycle = core_cycle + delay;
    put_header(cycle, lane, make_header(3'(code >> 4), 4'(code), address, 16'(cycle + offset)));
  endfunction

  function automatic void send_stamped(int delay, int lane, int code, logic [45:0] address, logic [15:0] timestamp);
    put_header(core_cycle + delay, lane, make_header(3'(code >> 4), 4'(code), address, timestamp));
  endfunction

  // Directed tests keep to slots 64 to 127, which the traffic generator never uses.
  function automatic logic [45:0] slot_address(int bank, int index, int tag);
    return address_of(36'(tag) + 36'h1000, {7'(index), 3'(bank)});
  endfunction

  // The n-th line of a set, on a slot of its own in the directed half of the table.
  function automatic logic [45:0] set_address(int set, int which);
    logic [45:0] address;
    logic [45:0] found[$];
    bit clash;
    for (int upper = 0; upper < 4096; upper++) begin
      address = {37'(upper + 256), 9'(set)};
      if (index_of(address) < 64)
        continue;
      clash = 0;
      foreach (found[i])
        if (position_of(found[i]) == position_of(address))
          clash = 1;
      if (clash)
        continue;
      if (found.size() == which)
        return address;
      found.push_back(address);
    end
    return '0;
  endfunction

  // A line of a set whose slot is in a given bank, in the directed half of the table.
  function automatic logic [45:0] set_bank_address(int set, int bank);
    logic [45:0] address;
    for (int upper = 0; upper < 4096; upper++) begin
      address = {37'(upper + 256), 9'(set)};
      if (index_of(address) >= 64 && bank_of(address) == bank)
        return address;
    end
    return '0;
  endfunction

  // every predicted record delivered and the pipelines empty
  // A record still missing after the limit is reported once and then forgotten,
  // so that it does not shift the comparison of the records behind it.
  task automatic drain(int limit = 1500);
    int waited;
    waited = 0;
    while (!(model.idle() && scoreboard.settled() && schedule.size() == 0)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        bench_fail("records still missing after the drain");
        scoreboard.report_missing();
        scoreboard.forget_missing();
        return;
      end
    end
    wait_cycles(40);
  endtask

  function automatic void expect_logged(int from, int kind, int source, int low, int high, string what);
    int count;
    count = model.logged(from, kind, source);
    if (count < low || count > high)
      bench_fail($sformatf("%s: the model predicts %0d records of kind %0d from source %0d, the test intends %0d to %0d",
                           what, count, kind, source, low, high));
  endfunction

  function automatic void expect_at(int from, logic [45:0] address, int low, int high, string what);
    int count;
    count = 0;
    for (int i = from; i < model.log.size(); i++)
      if (model.log[i].record[99:54] == address)
        count++;
    if (count < low || count > high)
      bench_fail($sformatf("%s: the model predicts %0d records for address %h, the test intends %0d to %0d", what, count, address, low, high));
  endfunction

  // entry bits 48:36 as a record's detail
  function automatic logic [12:0] entry_detail(int reads, int writes, bit snoop_open, int snoop_type, int handshake, bit untracked);
    return {untracked, 3'(handshake), 2'(snoop_type), snoop_open, 3'(writes), 3'(reads)};
  endfunction

  function automatic logic [127:0] bank_record(logic [3:0] kind, int rule, int code, logic [45:0] address, longint stamp,
                                               logic [12:0] detail);
    return make_record(kind, 4'(bank_of(address)), 4'(rule), 16'(stamp), address, 3'(code >> 4), 4'(code), 47'(detail));
  endfunction

  function automatic logic [127:0] overflow_record(int bank, int count);
    return make_record(KIND_QUEUE_OVERFLOW, 4'(bank), 4'd0, 16'd0, 46'd0, 3'd0, 4'd0, 47'(count));
  endfunction

  // The records of one source that the model predicts since a point in the
  // log must be exactly those written out by the test, in order.
  function automatic void expect_records(int from, int source, logic [127:0] expected[$], string what);
    logic [127:0] predicted[$];
    for (int i = from; i < model.log.size(); i++)
      if (int'(record_source(model.log[i].record)) == source)
        predicted.push_back(model.log[i].record);
    if (predicted.size() != expected.size()) begin
      bench_fail($sformatf("%s: the model predicts %0d records from source %0d, the test intends %0d",
                           what, predicted.size(), source, expected.size()));
      return;
    end
    foreach (expected[i])
      if (predicted[i] !== expected[i])
        bench_fail($sformatf("%s: record %0d\n    intended  %s\n    predicted %s", what, i, record_text(expected[i]), record_text(predicted[i])));
  endfunction

  // A trace starts on an idle bank, at slots with no entry and no mark.
  function automatic void expect_clean_slot(logic [45:0] address, string what);
    int bank;
    int index;
    bank = bank_of(address);
    index = index_of(address);
    if (model.queue[bank].size() != 0 || model.flows[bank][index].valid || model.waiting[bank][index])
      bench_fail($sformatf("%s: bank %0d slot %0d is busy or marked before the trace", what, bank, index));
  endfunction

  // Every run starts here: both resets are released and the settings settle.
  task automatic start_run();
    logic [31:0] value;
    wait (core_cycle >= core_reset_end + 2 && !ring_reset_active);
    wait_ring_cycles(2);
    wait_settings();
    ring_read(REGISTER_IDENTITY, value);
    if (value != IDENTITY_VALUE)
      bench_fail($sformatf("IDENTITY reads %h", value));
    expect_status(32'd0);
  endtask

  // A core reset marks every slot untracked. To get real violations we write and
  // complete every slot at a lifetime of 1, twice: the first pass gives each
  // waiting mark the coarse time 1, and the second, a coarse step later, finds
  // the marks expired and clears them.
  task automatic clear_marks();
    logic [7:0] lifetime;
    logic [45:0] address;
    int marked;
    lifetime = station_lifetime;
    program_settings(station_rule_enable, station_capacity, 8'd1);
    for (int pass = 1; pass <= 2; pass++) begin
      while (core_cycle < model.reset_end + pass * 1024 + 64)
        wait_cycles(1);
      for (int step = 0; step < 256; step++)
        for (int lane = 0; lane < 4; lane++) begin
          address = address_of(36'd0, 10'(4 * step + lane));
          send(2 * step + 1, lane, MEM_WR, address);
          send(2 * step + 2, lane, CMP, address);
        end
      wait_cycles(2 * 256 + 12);
    end
    program_settings(station_rule_enable, station_capacity, lifetime);
    marked = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int index = 0; index < 128; index++)
        if (model.flows[bank][index].untracked || model.waiting[bank][index])
          marked++;
    if (marked != 0)
      bench_fail($sformatf("%0d slots still marked after clearing", marked));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] merged;
    longint checked;
    checked = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int which = 0; which < 5; which++) begin
        ring_read(bank_counter_address(bank, which), value);
        if (which == 0)
          checked += value;
      end
    ring_read(8'h80, merged);
    ring_read(8'h81, drops);
    ring_read(8'h82, value);
    ring_read(8'h83, value);
    if (longint'(value) < scoreboard.lost || longint'(value) > scoreboard.lost + scoreboard.snoop_lost)
      bench_fail($sformatf("records lost reads %0d, the port saw %0d from the banks and %0d from the snoop-filter model",
                           value, scoreboard.lost, scoreboard.snoop_lost));
    if (longint'(drops) != scoreboard.snoop_drops)
      bench_fail($sformatf("snoop-filter drops read %0d, the overflow records report %0d", drops, scoreboard.snoop_drops));
    if (longint'(merged) + longint'(drops) != model.changes)
      bench_fail($sformatf("snoop-filter changes: %0d merged and %0d dropped, %0d sent", merged, drops, model.changes));
    note($sformatf("counters: %0d headers checked, %0d changes merged, %0d dropped, %0d records taken, %0d lost",
                   checked, merged, drops, scoreboard.taken, scoreboard.lost));
  endtask

  task automatic finish_run();
    int total;
    traffic.enabled = 0;
    ready_mode = 0;
    drain();
    check_counters();
    wait_cycles(100);
    if (!scoreboard.settled())
      scoreboard.report_missing();
    total = errors + model.errors + scoreboard.errors;
    $display("records by kind: violation %0d, untracked %0d, saturated %0d, conflict %0d, queue overflow %0d, capacity %0d, empty %0d, unknown %0d, snoop overflow %0d, lost %0d",
             scoreboard.by_kind[1], scoreboard.by_kind[2], scoreboard.by_kind[3], scoreboard.by_kind[4], scoreboard.by_kind[5],
             scoreboard.by_kind[6], scoreboard.by_kind[7], scoreboard.by_kind[8], scoreboard.by_kind[9], scoreboard.by_kind[10]);
    $display("FIGURE cycles %0d", core_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, model %0d, scoreboard %0d)", total, errors, model.errors, scoreboard.errors);
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  `include "bfc_tests.svh"

  initial begin
    int station;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    station = 5;
    if (test_name == "random")
      station = int'(seed * 7 % 16);
    ring_station_id = 4'(station);
    random = new(seed * 1000 + 17);
    ring_sent.valid = 0;
    ring_sent.data = '0;
    ring_sent.id = 0;
    ring_sent.during_reset = 0;
    ring_sent.ignored = 0;
    ring_sent.sent = 0;
    foreach (counter_history[i, j])
      counter_history[i][j] = 0;
    model = new();
    scoreboard = new(model);
    traffic = new(seed);
    started = 1;
    note($sformatf("test %s, seed %0d, station %0d", test_name, seed, station));
    start_run();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "untracked": test_untracked();
      "snoop": test_snoop();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "backpressure": test_backpressure();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(200_000.0);
    $display("BENCH FAIL watchdog: the run did not finish in 200 us");
    $finish;
  end

endmodule
