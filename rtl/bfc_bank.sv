// One flow-table bank: sorted queue, table lookup, update loop and record
//
// Headers of this bank wait in a sorted queue and leave from the head one per
// cycle. The head reads the table, the update loop applies the header to the
// entry, and the new entry is written back a cycle later while the record is
// built. Entries still in flight are forwarded from the update and write
// registers, chosen by index compares made a stage ahead.
module bfc_bank #(
  parameter int BANK = 0,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_in,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][79:0] lane_header,
  input  logic [7:0]       rule_enable,
  input  logic [7:0]       untracked_lifetime,
  input  logic [7:0]       coarse_time,
  output logic             record_valid,
  output logic [127:0]     record,
  output logic             count_checked,
  output logic             count_violation,
  output logic [2:0]       count_dropped,
  output logic             count_conflict,
  output logic             count_untracked
);

  import bfc_pkg::*;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // S2: queue
  logic            issue;
  logic [35:0]     head_tag;
  logic [6:0]      head_index;
  logic [15:0]     head_timestamp;
  logic [2:0]      head_channel;
  logic [3:0]      head_opcode;
  logic [3:0]      drop_valid;
  logic [3:0][6:0] drop_index;

  bfc_bank_queue #(
    .BANK(BANK),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .issue(issue),
    .head_tag(head_tag),
    .head_index(head_index),
    .head_timestamp(head_timestamp),
    .head_channel(head_channel),
    .head_opcode(head_opcode),
    .drop_valid(drop_valid),
    .drop_index(drop_index),
    .drop_count(count_dropped)
  );

  // S3: table read and slot flags
  logic        lookup_valid;
  logic        update_valid;
  logic [6:0]  lookup_index;
  logic [6:0]  update_index;
  entry_t      update_entry;
  logic        update_entry_valid;
  logic [63:0] read_data;
  logic        slot_valid;
  logic        slot_mark;

  bfc_ram_128x64 u_table (
    .clk(clk),
    .read_enable(issue),
    .read_address(head_index),
    .read_data(read_data),
    .write_enable(update_valid),
    .write_address(update_index),
    .write_data(update_entry)
  );

  bfc_bank_slots u_slots (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_enable(issue),
    .read_index(head_index),
    .slot_valid(slot_valid),
    .slot_mark(slot_mark),
    .write_enable(update_valid),
    .write_index(update_index),
    .write_valid(update_entry_valid),
    .mark_enable(drop_valid),
    .mark_index(drop_index)
  );

  // forward select, one-hot
  logic near_update;
  logic near_write;

  assign near_update = lookup_valid && head_index == lookup_index;
  assign near_write = update_valid && head_index == update_index && !near_update;

  // lookup register
  logic        lookup_clk;
  logic [35:0] lookup_tag;
  logic [15:0] lookup_timestamp;
  logic [2:0]  lookup_channel;
  logic [3:0]  lookup_opcode;
  action_t     lookup_action;
  logic        lookup_select_update;
  logic        lookup_select_write;
  logic        lookup_select_memory;
  logic        lookup_slot_valid;
  logic        lookup_slot_mark;

  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= issue;
  end

  bfc_clock_gate u_gate_lookup (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag <= head_tag;
    lookup_index <= head_index;
    lookup_timestamp <= head_timestamp;
    lookup_channel <= head_channel;
    lookup_opcode <= head_opcode;
    lookup_action <= header_action(head_channel, head_opcode);
    lookup_select_update <= near_update;
    lookup_select_write <= near_write;
    lookup_select_memory <= !near_update && !near_write;
    lookup_slot_valid <= slot_valid;
    lookup_slot_mark <= slot_mark;
  end

  // Coarse time and mark window, registered together so that the stamp and
  // the expiry always use the same time.
  logic [7:0] time_now;
  logic [7:0] time_low;
  logic       time_wrap;
  logic       never_expire;

  always_ff @(posedge clk) begin
    time_now <= coarse_time;
    time_low <= coarse_time - untracked_lifetime;
    time_wrap <= coarse_time < untracked_lifetime;
    never_expire <= untracked_lifetime == 8'd0;
  end

  // S4: the loop
  entry_t      write_entry;
  logic        write_entry_valid;
  entry_t      next_entry;
  logic        next_valid;
  logic        rule_failed;
  logic [2:0]  rule_number;
  logic        saturated;
  logic        conflict;
  logic        marked;
  logic [12:0] checked_state;
  logic [35:0] occupant_tag;

  bfc_flow_update u_update (
    .select_update(lookup_select_update),
    .select_write(lookup_select_write),
    .select_memory(lookup_select_memory),
    .update_entry(update_entry),
    .update_entry_valid(update_entry_valid),
    .write_entry(write_entry),
    .write_entry_valid(write_entry_valid),
    .read_data(read_data),
    .slot_valid(lookup_slot_valid),
    .slot_mark(lookup_slot_mark),
    .header_tag(lookup_tag),
    .action(lookup_action),
    .snoop_type(lookup_opcode[1:0]),
    .time_now(time_now),
    .time_low(time_low),
    .time_wrap(time_wrap),
    .never_expire(never_expire),
    .next_entry(next_entry),
    .next_valid(next_valid),
    .rule_failed(rule_failed),
    .rule_number(rule_number),
    .saturated(saturated),
    .conflict(conflict),
    .marked(marked),
    .checked_state(checked_state),
    .occupant_tag(occupant_tag)
  );

  // update register and outcome
  logic        update_clk;
  logic [35:0] outcome_tag;
  logic [15:0] outcome_timestamp;
  logic [2:0]  outcome_channel;
  logic [3:0]  outcome_opcode;
  logic        outcome_rule_failed;
  logic [2:0]  outcome_rule;
  logic        outcome_saturated;
  logic        outcome_conflict;
  logic        outcome_marked;
  logic [35:0] outcome_detail;

  always_ff @(posedge clk) begin
    if (reset)
      update_valid <= 1'b0;
    else
      update_valid <= lookup_valid;
  end

  bfc_clock_gate u_gate_update (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_entry <= next_entry;
    update_entry_valid <= next_valid;
    update_index <= lookup_index;
    outcome_tag <= lookup_tag;
    outcome_timestamp <= lookup_timestamp;
    outcome_channel <= lookup_channel;
    outcome_opcode <= lookup_opcode;
    outcome_rule_failed <= rule_failed;
    outcome_rule <= rule_number;
    outcome_saturated <= saturated;
    outcome_conflict <= conflict;
    outcome_marked <= marked;
    outcome_detail <= conflict ? occupant_tag : {23'b0, checked_state};
  end

  // S5: write register, a copy of what the table takes at this edge
  logic write_clk;

  bfc_clock_gate u_gate_write (
    .clk(clk),
    .enable(update_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= update_entry;
    write_entry_valid <= update_entry_valid;
  end

  // S5: record
  assign count_checked = update_valid;

  bfc_bank_record #(
    .BANK(BANK)
  ) u_record (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .outcome_valid(update_valid),
    .outcome_tag(outcome_tag),
    .outcome_index(update_index),
    .outcome_timestamp(outcome_timestamp),
    .outcome_channel(outcome_channel),
    .outcome_opcode(outcome_opcode),
    .outcome_rule_failed(outcome_rule_failed),
    .outcome_rule(outcome_rule),
    .outcome_saturated(outcome_saturated),
    .outcome_conflict(outcome_conflict),
    .outcome_marked(outcome_marked),
    .outcome_detail(outcome_detail),
    .rule_enable(rule_enable),
    .drop_count(count_dropped),
    .record_valid(record_valid),
    .record(record),
    .count_violation(count_violation),
    .count_conflict(count_conflict),
    .count_untracked(count_untracked)
  );

  // invariants
  logic select_single;

  assign select_single = (lookup_select_update && !lookup_select_write && !lookup_select_memory)
                      || (!lookup_select_update && lookup_select_write && !lookup_select_memory)
                      || (!lookup_select_update && !lookup_select_write && lookup_select_memory);

`ifndef SYNTHESIS
  // armed once reset has been seen at 1, as in the queue
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !lookup_valid || select_single);
`endif

endmodule
