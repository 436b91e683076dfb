// One snoop-filter table: read, apply and write back one word per cycle
//
// An issued word is read from the macro, or taken as zero while its valid flop
// is clear. The next stage adds the merged changes to both sets' counts, and
// the one after checks the peaks against the capacity, raises the high-water
// marks and writes both sets back. Records wait in a one-word event slot until
// the record stage takes them, and a word whose records find the slot busy
// loses them and counts them.
module bfc_snoop_pipeline (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                issue_valid,
  input  logic [7:0]          issue_word,
  input  logic                issue_probe,
  input  logic [1:0]          issue_changed,
  input  logic [1:0][6:0]     issue_net,
  input  logic [1:0][6:0]     issue_high,
  input  logic [1:0][5:0]     issue_end_from_zero,
  input  logic [1:0][5:0]     issue_peak_from_zero,
  input  logic [15:0]         capacity,
  input  logic                history_unknown,
  input  logic                probe_half,
  input  logic [3:0]          take,
  output logic                read_enable,
  output logic [6:0]          read_address,
  input  logic [63:0]         read_data,
  output logic                write_enable,
  output logic [6:0]          write_address,
  output logic [63:0]         write_data,
  output logic                flight_valid,
  output logic [7:0]          flight_word,
  output logic                answer_valid,
  output logic [31:0]         answer_value,
  output logic [3:0]          event_pending,
  output logic                event_unknown,
  output logic [7:0]          event_word,
  output logic [1:0][15:0]    event_count,
  output logic [1:0][15:0]    event_peak,
  output logic [2:0]          lost_records
);

  // read
  assign read_enable = issue_valid;
  assign read_address = issue_word[7:1];

  // Word valid flops, set one word at a time, in gated groups of 16 words.
  logic [127:0] word_valid;
  logic         apply_valid;
  logic [7:0]   apply_word;

  for (genvar group = 0; group < 8; group++) begin : gen_word_group
    logic        group_load;
    logic        group_clk;
    logic [15:0] group_valid;

    assign group_load = reset || (apply_valid && apply_word[7:5] == 3'(group));

    bfc_clock_gate u_gate_word (
      .clk(clk),
      .enable(group_load),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_valid <= '0;
      end else begin
        group_valid[apply_word[4:1]] <= 1'b1;
      end
    end

    assign word_valid[16 * group +: 16] = group_valid;
  end

  // read stage; a word in flight is never issued, so its valid flop is final
  logic           read_valid;
  logic [7:0]     read_word;
  logic           read_word_valid;
  logic           read_probe;
  logic [1:0]     read_changed;
  logic [1:0][6:0] read_net;
  logic [1:0][6:0] read_high;
  logic [1:0][5:0] read_end_from_zero;
  logic [1:0][5:0] read_peak_from_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= issue_word;
    read_word_valid <= word_valid[issue_word[7:1]];
    read_probe <= issue_probe;
    read_changed <= issue_changed;
    read_net <= issue_net;
    read_high <= issue_high;
    read_end_from_zero <= issue_end_from_zero;
    read_peak_from_zero <= issue_peak_from_zero;
  end

  assign flight_valid = read_valid;
  assign flight_word = read_word;

  // add the changes; an invalid word counts as zero
  logic [63:0]      stored;
  logic [1:0][15:0] new_count;
  logic [1:0][16:0] new_peak;
  logic [1:0]       new_low;

  assign stored = read_word_valid ? read_data : 64'd0;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic signed [17:0] count;
      logic [16:0]        after;
      logic [16:0]        top;
      logic signed [17:0] low_below;
      logic signed [17:0] peak_below;
      logic [16:0]        final_count;

      // The thresholds come from the stage registers alone, so the compares
      // run beside the adders rather than after them.
      count = {2'b00, stored[32 * half +: 16]};
      after = count[16:0] + {{10{read_net[half][6]}}, read_net[half]};
      top = count[16:0] + {{10{read_high[half][6]}}, read_high[half]};
      low_below = {12'd0, read_end_from_zero[half]} - {{11{read_net[half][6]}}, read_net[half]};
      peak_below = {12'd0, read_peak_from_zero[half]} - {{11{read_high[half][6]}}, read_high[half]};

      // The count stops at zero where a change would take it below, which
      // leaves what the later changes give from an empty set.
      new_low[half] = read_changed[half] && count < low_below;
      final_count = new_low[half] ? {11'd0, read_end_from_zero[half]} : after;
      new_count[half] = final_count[16] ? 16'hFFFF : final_count[15:0];
      new_peak[half] = (count < peak_below) ? {11'd0, read_peak_from_zero[half]} : top;
    end
  end

  // apply stage
  logic [1:0]       apply_changed;
  logic             apply_probe;
  logic [1:0]       apply_low;
  logic [1:0][15:0] apply_count;
  logic [1:0][16:0] apply_peak;
  logic [1:0][15:0] apply_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_word <= read_word;
    apply_probe <= read_probe;
    apply_changed <= read_changed;
    apply_low <= new_low;
    apply_count <= new_count;
    apply_peak <= new_peak;
    apply_mark[0] <= stored[31:16];
    apply_mark[1] <= stored[63:48];
  end

  // capacity, high-water mark and write-back of both sets
  logic [1:0]       over_capacity;
  logic [1:0][15:0] peak_count;
  logic [1:0][15:0] new_mark;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      peak_count[half] = apply_peak[half][16] ? 16'hFFFF : apply_peak[half][15:0];
      over_capacity[half] = apply_changed[half] && peak_count[half] > capacity;
      new_mark[half] = (apply_changed[half] && peak_count[half] > apply_mark[half]) ? peak_count[half] : apply_mark[half];
    end
  end

  assign write_enable = apply_valid;
  assign write_address = apply_word[7:1];
  assign write_data = {new_mark[1], apply_count[1], new_mark[0], apply_count[0]};

  // probe answer
  assign answer_valid = apply_valid && apply_probe;
  assign answer_value = probe_half ? {new_mark[1], apply_count[1]} : {new_mark[0], apply_count[0]};

  // event slot
  logic [3:0] new_events;
  logic [3:0] remaining;
  logic       slot_load;
  logic       slot_busy;
  logic [2:0] event_total;

  assign new_events = apply_valid ? {apply_low[1], over_capacity[1], apply_low[0], over_capacity[0]} : 4'd0;
  assign remaining = event_pending & ~take;
  assign slot_busy = |remaining;
  assign slot_load = (|new_events) && !slot_busy;
  assign event_total = 3'(new_events[0]) + 3'(new_events[1]) + 3'(new_events[2]) + 3'(new_events[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pending <= 4'd0;
      lost_records <= 3'd0;
    end else begin
      event_pending <= slot_load ? new_events : remaining;
      lost_records <= slot_busy ? event_total : 3'd0;
    end
  end

  logic slot_clk;

  bfc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(slot_load),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    event_unknown <= history_unknown;
    event_word <= apply_word;
    event_count <= apply_count;
    event_peak <= peak_count;
  end

endmodule
