// Back-invalidate flow checker for one CXL 3 x16 port
module bi_flow_checker #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          host0_valid,
  input  logic [79:0]   host0_header,
  input  logic          host1_valid,
  input  logic [79:0]   host1_header,
  input  logic          device0_valid,
  input  logic [79:0]   device0_header,
  input  logic          device1_valid,
  input  logic [79:0]   device1_header,
  output logic          event_valid,
  output logic [127:0]  event_data,
  input  logic          event_ready,
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,
  input  logic [3:0]    ring_station_id,
  input  logic          scan_en,
  input  logic          test_mode,
  // Scan chains are stitched in the layout, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  import bfc_pkg::*;

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset;
  logic ring_reset;

  bfc_reset_sync u_reset_sync_core (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  bfc_reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_out_n(ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // header capture
  logic [3:0] lane_valid;
  logic [3:0][79:0] lane_header;

  bfc_ingress u_ingress (
    .clk(core_clk),
    .reset_in(core_reset),
    .host0_valid(host0_valid),
    .host0_header(host0_header),
    .host1_valid(host1_valid),
    .host1_header(host1_header),
    .device0_valid(device0_valid),
    .device0_header(device0_header),
    .device1_valid(device1_valid),
    .device1_header(device1_header),
    .lane_valid(lane_valid),
    .lane_header(lane_header)
  );

  // settings in the core
  logic [7:0] rule_enable;
  logic [15:0] snoop_capacity;
  logic [7:0] untracked_lifetime;
  logic [7:0] coarse_time;

  // banks
  logic [8:0] source_valid;
  logic [8:0][127:0] source_record;
  logic [7:0] bank_checked;
  logic [7:0] bank_violation;
  logic [7:0][2:0] bank_dropped;
  logic [7:0] bank_conflict;
  logic [7:0] bank_untracked;

  bfc_bank #(
    .BANK(0),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_0 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[0]),
    .record(source_record[0]),
    .count_checked(bank_checked[0]),
    .count_violation(bank_violation[0]),
    .count_dropped(bank_dropped[0]),
    .count_conflict(bank_conflict[0]),
    .count_untracked(bank_untracked[0])
  );

  bfc_bank #(
    .BANK(1),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_1 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[1]),
    .record(source_record[1]),
    .count_checked(bank_checked[1]),
    .count_violation(bank_violation[1]),
    .count_dropped(bank_dropped[1]),
    .count_conflict(bank_conflict[1]),
    .count_untracked(bank_untracked[1])
  );

  bfc_bank #(
    .BANK(2),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_2 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[2]),
    .record(source_record[2]),
    .count_checked(bank_checked[2]),
    .count_violation(bank_violation[2]),
    .count_dropped(bank_dropped[2]),
    .count_conflict(bank_conflict[2]),
    .count_untracked(bank_untracked[2])
  );

  bfc_bank #(
    .BANK(3),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_3 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[3]),
    .record(source_record[3]),
    .count_checked(bank_checked[3]),
    .count_violation(bank_violation[3]),
    .count_dropped(bank_dropped[3]),
    .count_conflict(bank_conflict[3]),
    .count_untracked(bank_untracked[3])
  );

  bfc_bank #(
    .BANK(4),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_4 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[4]),
    .record(source_record[4]),
    .count_checked(bank_checked[4]),
    .count_violation(bank_violation[4]),
    .count_dropped(bank_dropped[4]),
    .count_conflict(bank_conflict[4]),
    .count_untracked(bank_untracked[4])
  );

  bfc_bank #(
    .BANK(5),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_5 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[5]),
    .record(source_record[5]),
    .count_checked(bank_checked[5]),
    .count_violation(bank_violation[5]),
    .count_dropped(bank_dropped[5]),
    .count_conflict(bank_conflict[5]),
    .count_untracked(bank_untracked[5])
  );

  bfc_bank #(
    .BANK(6),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_6 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[6]),
    .record(source_record[6]),
    .count_checked(bank_checked[6]),
    .count_violation(bank_violation[6]),
    .count_dropped(bank_dropped[6]),
    .count_conflict(bank_conflict[6]),
    .count_untracked(bank_untracked[6])
  );

  bfc_bank #(
    .BANK(7),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_bank_7 (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .rule_enable(rule_enable),
    .untracked_lifetime(untracked_lifetime),
    .coarse_time(coarse_time),
    .record_valid(source_valid[7]),
    .record(source_record[7]),
    .count_checked(bank_checked[7]),
    .count_violation(bank_violation[7]),
    .count_dropped(bank_dropped[7]),
    .count_conflict(bank_conflict[7]),
    .count_untracked(bank_untracked[7])
  );
  // snoop-filter model
  logic history_clear;
  logic probe_valid;
  logic [8:0] probe_set;
  logic probe_done;
  logic [31:0] probe_value;
  logic [2:0] merged;
  logic [2:0] snoop_dropped;

  bfc_snoop_filter u_snoop_filter (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .capacity(snoop_capacity),
    .history_clear(history_clear),
    .probe_valid(probe_valid),
    .probe_set(probe_set),
    .probe_done(probe_done),
    .probe_value(probe_value),
    .record_valid(source_valid[SOURCE_SNOOP_FILTER]),
    .record(source_record[SOURCE_SNOOP_FILTER]),
    .count_merged(merged),
    .count_dropped(snoop_dropped)
  );

  // event stream
  logic sent;
  logic [3:0] lost;

  bfc_reporter u_reporter (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .source_valid(source_valid),
    .source_record(source_record),
    .event_ready(event_ready),
    .event_valid(event_valid),
    .event_data(event_data),
    .count_sent(sent),
    .count_lost(lost)
  );

  // counters
  logic [7:0] counter_address;
  logic [31:0] counter_value;

  bfc_counters u_counters (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .bank_checked(bank_checked),
    .bank_violation(bank_violation),
    .bank_dropped(bank_dropped),
    .bank_conflict(bank_conflict),
    .bank_untracked(bank_untracked),
    .merged(merged),
    .snoop_dropped(snoop_dropped),
    .sent(sent),
    .lost(lost),
    .read_address(counter_address),
    .read_data(counter_value),
    .coarse_time(coarse_time)
  );

  // register ring
  control_t settings;
  logic settings_request;
  logic settings_acknowledge;
  logic settings_loaded;
  logic access_request;
  logic [7:0] access_address;
  logic [8:0] access_set;
  logic access_acknowledge;
  logic access_busy;
  logic core_in_reset;
  logic [31:0] access_value;

  bfc_ring_station u_ring_station (
    .clk(ring_clk),
    .reset_in(ring_reset),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_station_id(ring_station_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .settings(settings),
    .settings_request(settings_request),
    .settings_acknowledge(settings_acknowledge),
    .settings_loaded(settings_loaded),
    .access_request(access_request),
    .access_address(access_address),
    .access_set(access_set),
    .access_acknowledge(access_acknowledge),
    .access_busy(access_busy),
    .core_in_reset(core_in_reset),
    .access_value(access_value)
  );

  // core side of the ring
  bfc_control_shadow u_control_shadow (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .settings_request(settings_request),
    .settings(settings),
    .settings_acknowledge(settings_acknowledge),
    .settings_loaded(settings_loaded),
    .rule_enable(rule_enable),
    .snoop_capacity(snoop_capacity),
    .untracked_lifetime(untracked_lifetime)
  );

  bfc_core_access u_core_access (
    .clk(core_clk),
    .reset_in(core_reset),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_address(access_address),
    .access_set(access_set),
    .access_acknowledge(access_acknowledge),
    .access_busy(access_busy),
    .core_in_reset(core_in_reset),
    .access_value(access_value),
    .counter_address(counter_address),
    .counter_value(counter_value),
    .probe_valid(probe_valid),
    .probe_set(probe_set),
    .probe_done(probe_done),
    .probe_value(probe_value),
    .history_clear(history_clear)
  );

  assign scan_out = '0;

endmodule
