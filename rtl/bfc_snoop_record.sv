// Snoop-filter record stage: one record per cycle from the event slots and the drop counts
//
// The two tables' event slots, the count of dropped changes and the count of
// lost records take turns. A slot gives one record per cycle, its lowest event
// first. The counts run on while they wait and restart when their record goes.
module bfc_snoop_record (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0][3:0]       event_pending,
  input  logic [1:0]            event_unknown,
  input  logic [1:0][7:0]       event_word,
  input  logic [1:0][1:0][15:0] event_count,
  input  logic [1:0][1:0][15:0] event_peak,
  input  logic [1:0][2:0]       lost_records,
  input  logic [2:0]            dropped_changes,
  output logic [1:0][3:0]       take,
  output logic                  record_valid,
  output logic [127:0]          record
);

  import bfc_pkg::*;

  // drop counts, saturating
  logic [15:0] overflow_count;
  logic        overflow_pending;
  logic [15:0] lost_count;
  logic        lost_pending;
  logic [3:0]  grant;

  logic [15:0] overflow_base;
  logic [15:0] overflow_total;
  logic [3:0]  lost_new;
  logic [15:0] lost_base;
  logic [15:0] lost_total;

  assign overflow_base = grant[2] ? 16'd0 : overflow_count;
  assign overflow_total = (overflow_base > 16'hFFFF - 16'(dropped_changes)) ? 16'hFFFF : overflow_base + 16'(dropped_changes);
  assign lost_new = 4'(lost_records[0]) + 4'(lost_records[1]);
  assign lost_base = grant[3] ? 16'd0 : lost_count;
  assign lost_total = (lost_base > 16'hFFFF - 16'(lost_new)) ? 16'hFFFF : lost_base + 16'(lost_new);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_pending <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      overflow_pending <= (overflow_pending && !grant[2]) || dropped_changes != 3'd0;
      lost_pending <= (lost_pending && !grant[3]) || lost_new != 4'd0;
    end
  end

  // A count changes only when something is added or its record goes.
  logic overflow_clk;
  logic lost_clk;

  bfc_clock_gate u_gate_overflow (
    .clk(clk),
    .enable(reset || grant[2] || dropped_changes != 3'd0),
    .scan_en(scan_en),
    .gated_clk(overflow_clk)
  );

  bfc_clock_gate u_gate_lost (
    .clk(clk),
    .enable(reset || grant[3] || lost_new != 4'd0),
    .scan_en(scan_en),
    .gated_clk(lost_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (reset)
      overflow_count <= 16'd0;
    else
      overflow_count <= overflow_total;
  end

  always_ff @(posedge lost_clk) begin
    if (reset)
      lost_count <= 16'd0;
    else
      lost_count <= lost_total;
  end

  // turn
  bfc_rotating_arbiter #(
    .WIDTH(4)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request({lost_pending, overflow_pending, |event_pending[1], |event_pending[0]}),
    .grant(grant)
  );

  // Slot events in order: capacity and low count of set 0, then of set 1.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      take[slot] = grant[slot] ? event_pending[slot] & (~event_pending[slot] + 4'd1) : 4'd0;
    end
  end

  // record fields
  logic [3:0]  next_kind;
  logic [8:0]  next_set;
  logic [31:0] next_detail;

  always_comb begin
    next_kind = 4'd0;
    next_set = 9'd0;
    next_detail = 32'd0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int half = 0; half < 2; half++) begin
        if (take[slot][2 * half]) begin
          next_kind = KIND_SNOOP_CAPACITY;
        end
        if (take[slot][2 * half + 1]) begin
          next_kind = event_unknown[slot] ? KIND_SNOOP_UNKNOWN : KIND_SNOOP_EMPTY;
        end
        if (take[slot][2 * half] || take[slot][2 * half + 1]) begin
          next_set = {event_word[slot], 1'(half)};
          next_detail = {event_peak[slot][half], event_count[slot][half]};
        end
      end
    end
    if (grant[2]) begin
      next_kind = KIND_SNOOP_OVERFLOW;
      next_detail = {16'd0, overflow_count};
    end
    if (grant[3]) begin
      next_kind = KIND_LOST;
      next_detail = {16'd0, lost_count};
    end
  end

  // record register; the fields that are always zero are not stored
  logic        record_clk;
  logic [3:0]  record_kind;
  logic [8:0]  record_set;
  logic [31:0] record_detail;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= |grant;
    end
  end

  bfc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(|grant),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind <= next_kind;
    record_set <= next_set;
    record_detail <= next_detail;
  end

  always_comb begin
    record = '0;
    record[127:124] = record_kind;
    record[123:120] = SOURCE_SNOOP_FILTER;
    record[62:54] = record_set;
    record[31:0] = record_detail;
  end

endmodule
