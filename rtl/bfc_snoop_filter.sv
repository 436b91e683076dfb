// Snoop-filter model: per-set occupancy counts and high-water marks of 512 sets
//
// Grants and invalidations from the four lane registers are merged by word in
// an eight-entry buffer, which feeds two tables of 128 words (the table is the
// parity of the word number's bits). Each table reads, updates and writes back one
// word per cycle, and a probe travels the same way as a word with no change.
// Capacity, empty-set and overflow records leave through one record register.
module bfc_snoop_filter (
  input  logic             clk,
  input  logic             reset_in,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][79:0] lane_header,
  input  logic [15:0]      capacity,
  input  logic             history_clear,
  input  logic             probe_valid,
  input  logic [8:0]       probe_set,
  output logic             probe_done,
  output logic [31:0]      probe_value,
  output logic             record_valid,
  output logic [127:0]     record,
  output logic [2:0]       count_merged,
  output logic [2:0]       count_dropped
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Every word is of unknown history after a core reset and every word is
  // cleared by the same write, so a single flop holds the mark for all.
  logic history_unknown;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_unknown <= 1'b1;
    end else if (history_clear) begin
      history_unknown <= 1'b0;
    end
  end

  // merge buffer
  logic                  probe_half;
  logic [1:0]            flight_valid;
  logic [1:0][7:0]       flight_word;
  logic [1:0]            issue_valid;
  logic [1:0][7:0]       issue_word;
  logic [1:0]            issue_probe;
  logic [1:0][1:0]       issue_changed;
  logic [1:0][1:0][6:0]  issue_net;
  logic [1:0][1:0][6:0]  issue_high;
  logic [1:0][1:0][5:0]  issue_end_from_zero;
  logic [1:0][1:0][5:0]  issue_peak_from_zero;

  bfc_merge_buffer u_merge_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_header(lane_header),
    .probe_valid(probe_valid),
    .probe_set(probe_set),
    .flight_valid(flight_valid),
    .flight_word(flight_word),
    .probe_half(probe_half),
    .issue_valid(issue_valid),
    .issue_word(issue_word),
    .issue_probe(issue_probe),
    .issue_changed(issue_changed),
    .issue_net(issue_net),
    .issue_high(issue_high),
    .issue_end_from_zero(issue_end_from_zero),
    .issue_peak_from_zero(issue_peak_from_zero),
    .count_merged(count_merged),
    .count_dropped(count_dropped)
  );

  // tables
  logic [1:0]            read_enable;
  logic [1:0][6:0]       read_address;
  logic [1:0][63:0]      read_data;
  logic [1:0]            write_enable;
  logic [1:0][6:0]       write_address;
  logic [1:0][63:0]      write_data;
  logic [1:0]            answer_valid;
  logic [1:0][31:0]      answer_value;
  logic [1:0][3:0]       event_pending;
  logic [1:0]            event_unknown;
  logic [1:0][7:0]       event_word;
  logic [1:0][1:0][15:0] event_count;
  logic [1:0][1:0][15:0] event_peak;
  logic [1:0][2:0]       lost_records;
  logic [1:0][3:0]       take;

  for (genvar table_number = 0; table_number < 2; table_number++) begin : gen_table
    bfc_snoop_pipeline u_pipeline (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .issue_valid(issue_valid[table_number]),
      .issue_word(issue_word[table_number]),
      .issue_probe(issue_probe[table_number]),
      .issue_changed(issue_changed[table_number]),
      .issue_net(issue_net[table_number]),
      .issue_high(issue_high[table_number]),
      .issue_end_from_zero(issue_end_from_zero[table_number]),
      .issue_peak_from_zero(issue_peak_from_zero[table_number]),
      .capacity(capacity),
      .history_unknown(history_unknown),
      .probe_half(probe_half),
      .take(take[table_number]),
      .read_enable(read_enable[table_number]),
      .read_address(read_address[table_number]),
      .read_data(read_data[table_number]),
      .write_enable(write_enable[table_number]),
      .write_address(write_address[table_number]),
      .write_data(write_data[table_number]),
      .flight_valid(flight_valid[table_number]),
      .flight_word(flight_word[table_number]),
      .answer_valid(answer_valid[table_number]),
      .answer_value(answer_value[table_number]),
      .event_pending(event_pending[table_number]),
      .event_unknown(event_unknown[table_number]),
      .event_word(event_word[table_number]),
      .event_count(event_count[table_number]),
      .event_peak(event_peak[table_number]),
      .lost_records(lost_records[table_number])
    );
  end

  bfc_ram_128x64 u_table_0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0])
  );

  bfc_ram_128x64 u_table_1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1])
  );

  // records
  bfc_snoop_record u_record (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_pending(event_pending),
    .event_unknown(event_unknown),
    .event_word(event_word),
    .event_count(event_count),
    .event_peak(event_peak),
    .lost_records(lost_records),
    .dropped_changes(count_dropped),
    .take(take),
    .record_valid(record_valid),
    .record(record)
  );

  // probe answer; only one probe is outstanding at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_done <= 1'b0;
    end else begin
      probe_done <= |answer_valid;
    end
  end

  logic probe_clk;

  bfc_clock_gate u_gate_probe (
    .clk(clk),
    .enable(|answer_valid),
    .scan_en(scan_en),
    .gated_clk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_value <= answer_valid[1] ? answer_value[1] : answer_value[0];
  end

endmodule
