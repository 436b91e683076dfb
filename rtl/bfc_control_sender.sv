// Ring-side settings registers and the sending half of their transfer to the core.
// The three settings cross as one bundle. We copy the registers into the bundle
// register when a transfer starts and hold it there until the core's acknowledge
// has come and gone, so the core never loads a mix of old and new bits. A transfer
// starts after a ring reset, after any write, and whenever the core reports that
// its shadow copy was lost to a core reset.
module bfc_control_sender (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                write_valid,
  input  logic [1:0]          write_address,
  input  logic [15:0]         write_data,
  output bfc_pkg::control_t   current,
  output logic                pending,
  output bfc_pkg::control_t   settings,
  output logic                settings_request,
  input  logic                settings_acknowledge,
  input  logic                settings_loaded
);

  import bfc_pkg::*;

  logic acknowledge_sync;
  logic loaded_sync;
  logic changed;
  logic start;

  bfc_sync u_sync_acknowledge (
    .clk(clk),
    .data_in(settings_acknowledge),
    .data_out(acknowledge_sync)
  );

  bfc_sync u_sync_loaded (
    .clk(clk),
    .data_in(settings_loaded),
    .data_out(loaded_sync)
  );

  // A new transfer waits until the last acknowledge has dropped.
  assign start = !settings_request && !acknowledge_sync && (changed || !loaded_sync);

  // registers
  logic current_clk;

  bfc_clock_gate u_gate_current (
    .clk(clk),
    .enable(reset || write_valid),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (reset) begin
      current.rule_enable <= RULE_ENABLE_RESET;
      current.snoop_capacity <= SNOOP_CAPACITY_RESET;
      current.untracked_lifetime <= UNTRACKED_LIFETIME_RESET;
    end else begin
      if (write_address == REGISTER_RULE_ENABLE[1:0])
        current.rule_enable <= write_data[7:0];
      if (write_address == REGISTER_SNOOP_CAPACITY[1:0])
        current.snoop_capacity <= write_data;
      if (write_address == REGISTER_UNTRACKED_LIFETIME[1:0])
        current.untracked_lifetime <= write_data[7:0];
    end
  end

  // A write during a transfer leaves changed set, so a second transfer follows.
  always_ff @(posedge clk) begin
    if (reset)
      changed <= 1'b1;
    else if (write_valid)
      changed <= 1'b1;
    else if (start)
      changed <= 1'b0;
  end

  // four-phase request
  always_ff @(posedge clk) begin
    if (reset)
      settings_request <= 1'b0;
    else if (start)
      settings_request <= 1'b1;
    else if (acknowledge_sync)
      settings_request <= 1'b0;
  end

  // bundle held for the core
  logic settings_clk;

  bfc_clock_gate u_gate_settings (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= current;
  end

  assign pending = changed || settings_request || !loaded_sync;

endmodule
