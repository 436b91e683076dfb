// Core side of the ring's core-domain requests: counter reads, snoop-filter probe and history clear.
// We take the held address when the synchronized request rises, do the access and
// hold the answer with the acknowledge until the request drops. Busy stays up from
// the request until the core is idle again, and after a core reset we wait for the
// request to drop first, so no answer is ever given to a request made before it.
module bfc_core_access (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        access_request,
  input  logic [7:0]  access_address,
  input  logic [8:0]  access_set,
  output logic        access_acknowledge,
  output logic        access_busy,
  output logic        core_in_reset,
  output logic [31:0] access_value,
  output logic [7:0]  counter_address,
  input  logic [31:0] counter_value,
  output logic        probe_valid,
  output logic [8:0]  probe_set,
  input  logic        probe_done,
  input  logic [31:0] probe_value,
  output logic        history_clear
);

  import bfc_pkg::*;

  logic reset;
  logic request_sync;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  bfc_sync u_sync_access_request (
    .clk(clk),
    .data_in(access_request),
    .data_out(request_sync)
  );

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_IDLE,
    STATE_ISSUE,
    STATE_READ,
    STATE_PROBE,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t next_state;

  always_comb begin
    next_state = state;
    case (state)
      STATE_RESET: begin
        if (!request_sync)
          next_state = STATE_IDLE;
      end
      STATE_IDLE: begin
        if (request_sync)
          next_state = STATE_ISSUE;
      end
      STATE_ISSUE: begin
        if (counter_address == REGISTER_SNOOP_PROBE)
          next_state = STATE_PROBE;
        else if (counter_address == REGISTER_SNOOP_HISTORY_CLEAR)
          next_state = STATE_ACKNOWLEDGE;
        else
          next_state = STATE_READ;
      end
      STATE_READ: next_state = STATE_ACKNOWLEDGE;
      STATE_PROBE: begin
        if (probe_done)
          next_state = STATE_ACKNOWLEDGE;
      end
      STATE_ACKNOWLEDGE: begin
        if (!request_sync)
          next_state = STATE_IDLE;
      end
      default: next_state = STATE_RESET;
    endcase
  end

  // Handshake outputs come straight from flops, since the ring synchronizes them.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RESET;
      access_acknowledge <= 1'b0;
      access_busy <= 1'b1;
      core_in_reset <= 1'b1;
    end else begin
      state <= next_state;
      access_acknowledge <= next_state == STATE_ACKNOWLEDGE;
      access_busy <= next_state != STATE_IDLE;
      core_in_reset <= next_state == STATE_RESET;
    end
  end

  // request capture
  logic capture;
  logic capture_clk;

  assign capture = state == STATE_IDLE && request_sync;

  bfc_clock_gate u_gate_capture (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    counter_address <= access_address;
    probe_set <= access_set;
  end

  // snoop-filter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
      history_clear <= 1'b0;
    end else begin
      probe_valid <= state == STATE_ISSUE && counter_address == REGISTER_SNOOP_PROBE;
      history_clear <= state == STATE_ISSUE && counter_address == REGISTER_SNOOP_HISTORY_CLEAR;
    end
  end

  // answer held with the acknowledge
  logic answer_clk;

  bfc_clock_gate u_gate_answer (
    .clk(clk),
    .enable(state == STATE_READ || (state == STATE_PROBE && probe_done)),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == STATE_READ)
      access_value <= counter_value;
    else
      access_value <= probe_value;
  end

endmodule
