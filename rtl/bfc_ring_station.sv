// Register ring station in the ring clock domain.
// Every slot leaves one ring cycle after it arrives. We answer requests for the
// ring-domain registers in their own slot, and take core-domain requests off the
// ring, pass them to the core under a four-phase handshake, and put the answer
// into the first empty slot once it is back. The settings registers and their
// transfer to the core sit in the sender below.
module bfc_ring_station (
  input  logic                clk,
  input  logic                reset_in,
  input  logic                scan_en,
  input  logic                ring_in_valid,
  input  logic [47:0]         ring_in_data,
  input  logic [3:0]          ring_station_id,
  output logic                ring_out_valid,
  output logic [47:0]         ring_out_data,
  output bfc_pkg::control_t   settings,
  output logic                settings_request,
  input  logic                settings_acknowledge,
  input  logic                settings_loaded,
  output logic                access_request,
  output logic [7:0]          access_address,
  output logic [8:0]          access_set,
  input  logic                access_acknowledge,
  input  logic                access_busy,
  input  logic                core_in_reset,
  input  logic [31:0]         access_value
);

  import bfc_pkg::*;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // The station acts on the ring reset from its assertion: every flop here is
  // cleared at the first ring edge that sees reset_in, and the outgoing valid is
  // masked by reset_in itself before that edge. The registered copy holds the
  // station in reset for one more edge after the release, so the first slot
  // served is the one sampled at the fourth ring edge after it.
  logic in_reset;

  assign in_reset = reset_in || reset;

  // core-side status
  logic acknowledge_sync;
  logic busy_sync;
  logic core_in_reset_sync;

  bfc_sync u_sync_access_acknowledge (
    .clk(clk),
    .data_in(access_acknowledge),
    .data_out(acknowledge_sync)
  );

  bfc_sync u_sync_access_busy (
    .clk(clk),
    .data_in(access_busy),
    .data_out(busy_sync)
  );

  bfc_sync u_sync_core_in_reset (
    .clk(clk),
    .data_in(core_in_reset),
    .data_out(core_in_reset_sync)
  );

  // slot decode
  packet_t slot;
  logic addressed;
  logic write;
  logic ring_register;
  logic ring_writable;
  logic counter;
  logic core_readable;
  logic core_register;
  logic ring_access;
  logic core_access;

  assign slot = ring_in_data;
  assign write = slot.command == COMMAND_WRITE;
  assign addressed = ring_in_valid && slot.station == ring_station_id && (slot.command == COMMAND_READ || write);

  assign ring_register = slot.address <= REGISTER_STATUS;
  assign ring_writable = slot.address <= REGISTER_UNTRACKED_LIFETIME;
  assign counter = (slot.address[7:6] == 2'b01 && slot.address[2:0] <= 3'd4) || slot.address[7:2] == REGISTER_MERGED_CHANGES[7:2];
  assign core_readable = counter || slot.address == REGISTER_SNOOP_PROBE;
  assign core_register = write ? slot.address == REGISTER_SNOOP_HISTORY_CLEAR : core_readable;
  assign ring_access = write ? ring_writable : ring_register;
  assign core_access = addressed && core_register;

  // settings
  control_t current;
  logic settings_pending;

  bfc_control_sender u_control_sender (
    .clk(clk),
    .reset(in_reset),
    .scan_en(scan_en),
    .write_valid(addressed && write && ring_writable),
    .write_address(slot.address[1:0]),
    .write_data(slot.data[15:0]),
    .current(current),
    .pending(settings_pending),
    .settings(settings),
    .settings_request(settings_request),
    .settings_acknowledge(settings_acknowledge),
    .settings_loaded(settings_loaded)
  );

  // ring register read
  logic [31:0] register_value;

  always_comb begin
    case (slot.address[2:0])
      REGISTER_RULE_ENABLE[2:0]: register_value = {24'b0, current.rule_enable};
      REGISTER_SNOOP_CAPACITY[2:0]: register_value = {16'b0, current.snoop_capacity};
      REGISTER_UNTRACKED_LIFETIME[2:0]: register_value = {24'b0, current.untracked_lifetime};
      REGISTER_IDENTITY[2:0]: register_value = IDENTITY;
      default: register_value = {30'b0, settings_pending, core_in_reset_sync};
    endcase
  end

  // core-domain request state
  logic outstanding;
  logic answer_ready;
  logic answer_error;
  logic request_write;
  logic [31:0] request_data;
  logic [31:0] answer_value;
  logic take;
  logic send;
  logic waiting;

  assign take = core_access && !core_in_reset_sync && !outstanding;
  assign send = answer_ready && !ring_in_valid;
  assign waiting = outstanding && !access_request && !answer_ready;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      outstanding <= 1'b0;
      access_request <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (take)
        outstanding <= 1'b1;
      else if (send)
        outstanding <= 1'b0;

      // The core's previous handshake must be fully over before a new request,
      // so a late acknowledge from a request cut short by a ring reset is never
      // taken for this one.
      if (waiting && !core_in_reset_sync && !busy_sync && !acknowledge_sync)
        access_request <= 1'b1;
      else if (access_request && (acknowledge_sync || core_in_reset_sync))
        access_request <= 1'b0;

      if ((waiting || access_request) && core_in_reset_sync)
        answer_ready <= 1'b1;
      else if (access_request && acknowledge_sync)
        answer_ready <= 1'b1;
      else if (send)
        answer_ready <= 1'b0;
    end
  end

  // request and answer registers, each loaded once per access
  logic request_clk;
  logic answer_clk;
  logic answer_load;

  bfc_clock_gate u_gate_request (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_address <= slot.address;
    request_write <= write;
    request_data <= slot.data;
  end

  assign access_set = request_data[8:0];

  always_ff @(posedge clk) begin
    if ((waiting || access_request) && core_in_reset_sync)
      answer_error <= 1'b1;
    else if (access_request && acknowledge_sync)
      answer_error <= 1'b0;
  end

  assign answer_load = access_request && acknowledge_sync && !core_in_reset_sync;

  bfc_clock_gate u_gate_answer (
    .clk(clk),
    .enable(answer_load),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_value <= access_value;
  end

  // answers
  command_t own_command;
  packet_t own_answer;
  command_t core_command;
  packet_t core_answer;

  always_comb begin
    if (ring_access)
      own_command = write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER;
    else if (core_register && !core_in_reset_sync && outstanding)
      own_command = COMMAND_BUSY;
    else
      own_command = COMMAND_ERROR;
  end

  assign own_answer.command = own_command;
  assign own_answer.station = slot.station;
  assign own_answer.address = slot.address;
  assign own_answer.data = ring_access && !write ? register_value : slot.data;

  always_comb begin
    if (answer_error)
      core_command = COMMAND_ERROR;
    else if (request_write)
      core_command = COMMAND_WRITE_ANSWER;
    else
      core_command = COMMAND_READ_ANSWER;
  end

  assign core_answer.command = core_command;
  assign core_answer.station = ring_station_id;
  assign core_answer.address = access_address;
  assign core_answer.data = answer_error || request_write ? request_data : answer_value;

  // outgoing slot
  logic out_valid;

  always_ff @(posedge clk) begin
    if (in_reset)
      out_valid <= 1'b0;
    else if (addressed)
      out_valid <= !take;
    else
      out_valid <= ring_in_valid || send;
  end

  assign ring_out_valid = out_valid && !reset_in;

  always_ff @(posedge clk) begin
    if (addressed)
      ring_out_data <= own_answer;
    else if (send)
      ring_out_data <= core_answer;
    else
      ring_out_data <= ring_in_data;
  end

endmodule
