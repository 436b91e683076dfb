// Core-side copy of the ring settings, loaded whole from the held bundle
module bfc_control_shadow (
  input  logic                clk,
  input  logic                reset_in,
  input  logic                scan_en,
  input  logic                settings_request,
  input  bfc_pkg::control_t   settings,
  output logic                settings_acknowledge,
  output logic                settings_loaded,
  output logic [7:0]          rule_enable,
  output logic [15:0]         snoop_capacity,
  output logic [7:0]          untracked_lifetime
);

  import bfc_pkg::*;

  logic reset;
  logic request_sync;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  bfc_sync u_sync_settings_request (
    .clk(clk),
    .data_in(settings_request),
    .data_out(request_sync)
  );

  // The bundle is stable while the request is up, so every field loads in one edge.
  logic load;
  logic settings_clk;

  assign load = request_sync && !settings_acknowledge;

  bfc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(reset || load),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      rule_enable <= RULE_ENABLE_RESET;
      snoop_capacity <= SNOOP_CAPACITY_RESET;
      untracked_lifetime <= UNTRACKED_LIFETIME_RESET;
    end else begin
      rule_enable <= settings.rule_enable;
      snoop_capacity <= settings.snoop_capacity;
      untracked_lifetime <= settings.untracked_lifetime;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      settings_acknowledge <= 1'b0;
    else
      settings_acknowledge <= request_sync;
  end

  // cleared only by reset
  always_ff @(posedge clk) begin
    if (reset)
      settings_loaded <= 1'b0;
    else if (request_sync)
      settings_loaded <= 1'b1;
  end

endmodule
