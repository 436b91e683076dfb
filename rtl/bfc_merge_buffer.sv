// Snoop-filter merge buffer: eight word entries between the lanes and the two tables
//
// The lanes' grants and invalidations are grouped by word in lane order, and each
// group joins the entry that holds its word or takes a free one. An entry keeps,
// for each of its two sets, the net change, the highest partial sum, and the count
// and peak that its changes would give starting from an empty set. With these the
// table applies the changes exactly, the count held at zero whenever it would go
// below. A rotating arbiter per table picks an entry one cycle before it issues.
module bfc_merge_buffer (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          lane_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // only channel, opcode and the set bits of the address are used
  input  logic [3:0][79:0]    lane_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                probe_valid,
  input  logic [8:0]          probe_set,
  input  logic [1:0]          flight_valid,
  input  logic [1:0][7:0]     flight_word,
  output logic                probe_half,
  output logic [1:0]          issue_valid,
  output logic [1:0][7:0]     issue_word,
  output logic [1:0]          issue_probe,
  output logic [1:0][1:0]     issue_changed,
  output logic [1:0][1:0][6:0] issue_net,
  output logic [1:0][1:0][6:0] issue_high,
  output logic [1:0][1:0][5:0] issue_end_from_zero,
  output logic [1:0][1:0][5:0] issue_peak_from_zero,
  output logic [2:0]          count_merged,
  output logic [2:0]          count_dropped
);

  import bfc_pkg::*;

  localparam int ENTRIES = 8;

  // Changes of one cycle and one set, at most four.
  typedef struct packed {
    logic       changed;
    logic [3:0] net;
    logic [3:0] high;
    logic [2:0] end_from_zero;
    logic [2:0] peak_from_zero;
  } group_change_t;

  // Changes held by an entry. An entry issues within ten cycles of being
  // taken, so it holds at most 40 changes per set and these widths suffice.
  typedef struct packed {
    logic       changed;
    logic [6:0] net;
    logic [6:0] high;
    logic [5:0] end_from_zero;
    logic [5:0] peak_from_zero;
  } entry_change_t;

  // one more change, +1 or -1
  function automatic group_change_t add_step(group_change_t sum, logic up);
    group_change_t next;
    logic signed [3:0] net;
    logic signed [3:0] high;

    net = up ? sum.net + 4'd1 : sum.net - 4'd1;
    high = sum.high;
    next.changed = 1'b1;
    next.net = net;
    if (up) begin
      next.end_from_zero = sum.end_from_zero + 3'd1;
    end else begin
      next.end_from_zero = (sum.end_from_zero == 3'd0) ? 3'd0 : sum.end_from_zero - 3'd1;
    end
    next.high = (!sum.changed || net > high) ? net : sum.high;
    next.peak_from_zero = (!sum.changed || next.end_from_zero > sum.peak_from_zero) ? next.end_from_zero : sum.peak_from_zero;
    return next;
  endfunction

  function automatic entry_change_t widen(group_change_t group);
    entry_change_t wide;
    wide.changed = group.changed;
    wide.net = {{3{group.net[3]}}, group.net};
    wide.high = {{3{group.high[3]}}, group.high};
    wide.end_from_zero = {3'd0, group.end_from_zero};
    wide.peak_from_zero = {3'd0, group.peak_from_zero};
    return wide;
  endfunction

  // changes of an entry followed by a later group
  function automatic entry_change_t fold(entry_change_t base, group_change_t group);
    entry_change_t result;
    entry_change_t later;
    logic signed [7:0] base_net;
    logic signed [7:0] base_high;
    logic signed [7:0] base_end;
    logic signed [7:0] base_peak;
    logic signed [7:0] later_net;
    logic signed [7:0] later_high;
    logic signed [7:0] later_end;
    logic signed [7:0] later_peak;
    logic signed [7:0] high;
    logic signed [7:0] end_from_zero;
    logic signed [7:0] climb;
    logic signed [7:0] peak;

    later = widen(group);
    base_net = {base.net[6], base.net};
    base_high = {base.high[6], base.high};
    base_end = {2'b00, base.end_from_zero};
    base_peak = {2'b00, base.peak_from_zero};
    later_net = {later.net[6], later.net};
    later_high = {later.high[6], later.high};
    later_end = {2'b00, later.end_from_zero};
    later_peak = {2'b00, later.peak_from_zero};

    high = base_net + later_high;
    if (base_high > high) begin
      high = base_high;
    end
    end_from_zero = base_end + later_net;
    if (later_end > end_from_zero) begin
      end_from_zero = later_end;
    end
    climb = base_end + later_high;
    peak = (base_peak > later_peak) ? base_peak : later_peak;
    if (climb > peak) begin
      peak = climb;
    end

    result = base;
    if (!base.changed) begin
      result = later;
    end else if (group.changed) begin
      result.net = 7'(base_net + later_net);
      result.high = high[6:0];
      result.end_from_zero = end_from_zero[5:0];
      result.peak_from_zero = peak[5:0];
    end
    return result;
  endfunction

  // lane decode
  logic [3:0]      change;
  logic [3:0]      change_up;
  logic [3:0][8:0] change_set;
  logic [3:0][1:0] change_group;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      change_up[lane] = is_grant(lane_header[lane][2:0], lane_header[lane][6:3]);
      change[lane] = lane_valid[lane] && (change_up[lane] || is_invalidation(lane_header[lane][2:0], lane_header[lane][6:3]));
      change_set[lane] = lane_header[lane][15:7];
    end
  end

  // Each change joins the group of the first lane with its word.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      change_group[lane] = 2'(lane);
      for (int earlier = lane - 1; earlier >= 0; earlier--) begin
        if (change[earlier] && change_set[earlier][8:1] == change_set[lane][8:1]) begin
          change_group[lane] = 2'(earlier);
        end
      end
    end
  end

  // lane register
  logic [3:0]      lane_change;
  logic [3:0]      lane_up;
  logic [3:0]      lane_half;
  logic [3:0][7:0] lane_word;
  logic [3:0]      lane_table;
  logic [3:0][1:0] lane_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_change <= 4'd0;
    end else begin
      lane_change <= change;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_up[lane] <= change_up[lane];
      lane_half[lane] <= change_set[lane][0];
      lane_word[lane] <= change_set[lane][8:1];
      lane_table[lane] <= ^change_set[lane][8:1];
      lane_group[lane] <= change_group[lane];
    end
  end

  // groups
  logic [3:0]                 leader;
  group_change_t [3:0][1:0]   group_summary;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      leader[group] = lane_change[group] && lane_group[group] == 2'(group);
      for (int half = 0; half < 2; half++) begin
        group_summary[group][half] = '0;
        for (int lane = group; lane < 4; lane++) begin
          if (lane_change[lane] && lane_group[lane] == 2'(group) && lane_half[lane] == 1'(half)) begin
            group_summary[group][half] = add_step(group_summary[group][half], lane_up[lane]);
          end
        end
      end
    end
  end

  // probe request
  logic       probe_pending;
  logic [7:0] probe_word;
  logic       probe_table;
  logic       probe_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pending <= 1'b0;
    end else begin
      probe_pending <= probe_valid || (probe_pending && !probe_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid) begin
      probe_word <= probe_set[8:1];
      probe_table <= ^probe_set[8:1];
      probe_half <= probe_set[0];
    end
  end

  // entries
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][7:0]            entry_word;
  logic [ENTRIES-1:0]                 entry_table;
  logic [ENTRIES-1:0]                 entry_probe;
  entry_change_t [ENTRIES-1:0][1:0]   entry_base;
  group_change_t [ENTRIES-1:0][1:0]   entry_pending;
  entry_change_t [ENTRIES-1:0][1:0]   entry_folded;
  logic [1:0][ENTRIES-1:0]            pregrant;
  logic [ENTRIES-1:0]                 issuing;

  assign issuing = pregrant[0] | pregrant[1];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int half = 0; half < 2; half++) begin
        entry_folded[entry][half] = fold(entry_base[entry][half], entry_pending[entry][half]);
      end
    end
  end

  // An issuing entry leaves at this edge, so nothing more joins it.
  logic [3:0][ENTRIES-1:0] match;
  logic [ENTRIES-1:0]      probe_match;
  logic [3:0]              probe_with;
  logic                    probe_alone;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[group][entry] = leader[group] && entry_valid[entry] && !issuing[entry] && entry_word[entry] == lane_word[group];
      end
      probe_with[group] = probe_pending && leader[group] && lane_word[group] == probe_word;
    end
    probe_alone = probe_pending && !(|probe_with);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      probe_match[entry] = probe_alone && entry_valid[entry] && !issuing[entry] && entry_word[entry] == probe_word;
    end
  end

  // Groups without an entry take the free entries in order. A waiting probe
  // goes first, since lanes that fill the buffer every cycle would otherwise
  // keep it out, and the ring access behind it, for good.
  logic [4:0]              need;
  logic [4:0][2:0]         need_rank;
  logic [ENTRIES-1:0]      free;
  logic [ENTRIES-1:0][2:0] free_rank;
  logic [3:0]              free_count;

  always_comb begin
    logic [2:0] needed;
    logic [3:0] counted;

    for (int group = 0; group < 4; group++) begin
      need[group] = leader[group] && !(|match[group]);
    end
    need[4] = probe_alone && !(|probe_match);
    need_rank[4] = 3'd0;
    needed = 3'(need[4]);
    for (int group = 0; group < 4; group++) begin
      need_rank[group] = needed;
      needed = needed + 3'(need[group]);
    end
    free = ~entry_valid;
    counted = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_rank[entry] = counted[2:0];
      counted = counted + 4'(free[entry]);
    end
    free_count = counted;
  end

  logic [ENTRIES-1:0][4:0] allocate;
  logic [4:0]              placed;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int group = 0; group < 5; group++) begin
        allocate[entry][group] = free[entry] && need[group] && free_rank[entry] == need_rank[group];
      end
    end
    for (int group = 0; group < 4; group++) begin
      placed[group] = leader[group] && ((|match[group]) || {1'b0, need_rank[group]} < free_count);
    end
    placed[4] = probe_alone && ((|probe_match) || {1'b0, need_rank[4]} < free_count);
  end

  assign probe_taken = placed[4] || (|(probe_with & placed[3:0]));

  // what reaches each entry
  logic [ENTRIES-1:0]                 entry_allocated;
  logic [ENTRIES-1:0][7:0]            incoming_word;
  logic [ENTRIES-1:0]                 incoming_table;
  logic [ENTRIES-1:0]                 incoming_probe;
  group_change_t [ENTRIES-1:0][1:0]   incoming_change;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_allocated[entry] = |allocate[entry];
      incoming_word[entry] = allocate[entry][4] ? probe_word : 8'd0;
      incoming_table[entry] = allocate[entry][4] && probe_table;
      incoming_probe[entry] = allocate[entry][4] || probe_match[entry];
      incoming_change[entry] = '0;
      for (int group = 0; group < 4; group++) begin
        if (match[group][entry] || allocate[entry][group]) begin
          incoming_change[entry] = incoming_change[entry] | group_summary[group];
          incoming_probe[entry] = incoming_probe[entry] || probe_with[group];
        end
        if (allocate[entry][group]) begin
          incoming_word[entry] = incoming_word[entry] | lane_word[group];
          incoming_table[entry] = incoming_table[entry] | lane_table[group];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~issuing) | entry_allocated;
    end
  end

  // An entry's registers change only when it is taken or joined, and in the
  // next cycle, when the pending changes fold into the base. A pending half
  // without a change is all zero, so its change bit tells whether a fold is
  // due. The gate is open in reset, which flushes the pending changes as before.
  //
  // The exact allocation comes late, after the matches and the ranks, so the
  // gate opens instead for every free entry whose rank is below the number of
  // leaders and waiting probe, which covers every allocation.
  logic [2:0] claims;

  always_comb begin
    claims = 3'(probe_pending);
    for (int group = 0; group < 4; group++)
      claims = claims + 3'(leader[group]);
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic                joined;
    logic                load;
    logic                entry_clk;
    logic [7:0]          word;
    logic                parity;
    logic                probe;
    entry_change_t [1:0] base;
    group_change_t [1:0] pending;

    always_comb begin
      joined = probe_match[entry];
      for (int group = 0; group < 4; group++)
        joined = joined || match[group][entry];
    end

    assign load = reset || (free[entry] && free_rank[entry] < claims) || joined || pending[0].changed || pending[1].changed;

    bfc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pending <= incoming_change[entry];
      if (entry_allocated[entry]) begin
        word <= incoming_word[entry];
        parity <= incoming_table[entry];
        probe <= incoming_probe[entry];
        base <= '0;
      end else begin
        probe <= probe || incoming_probe[entry];
        base <= entry_folded[entry];
      end
    end

    assign entry_word[entry] = word;
    assign entry_table[entry] = parity;
    assign entry_probe[entry] = probe;
    assign entry_base[entry] = base;
    assign entry_pending[entry] = pending;
  end

  // Each table's next entry is picked a cycle ahead of its read. The word that
  // table read at the last edge is skipped, because its write-back falls on
  // the edge of this read.
  for (genvar table_number = 0; table_number < 2; table_number++) begin : gen_issue
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] grant;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        eligible[entry] = entry_valid[entry] && !issuing[entry] && entry_table[entry] == 1'(table_number)
                          && !(flight_valid[table_number] && flight_word[table_number] == entry_word[entry]);
      end
    end

    bfc_rotating_arbiter #(
      .WIDTH(ENTRIES)
    ) u_arbiter (
      .clk(clk),
      .reset(reset),
      .request(eligible),
      .grant(grant)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        pregrant[table_number] <= '0;
      end else begin
        pregrant[table_number] <= grant;
      end
    end

    // issue
    always_comb begin
      issue_word[table_number] = 8'd0;
      issue_probe[table_number] = 1'b0;
      issue_changed[table_number] = 2'b00;
      issue_net[table_number] = '0;
      issue_high[table_number] = '0;
      issue_end_from_zero[table_number] = '0;
      issue_peak_from_zero[table_number] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pregrant[table_number][entry]) begin
          issue_word[table_number] = issue_word[table_number] | entry_word[entry];
          issue_probe[table_number] = issue_probe[table_number] | entry_probe[entry];
          for (int half = 0; half < 2; half++) begin
            issue_changed[table_number][half] = issue_changed[table_number][half] | entry_folded[entry][half].changed;
            issue_net[table_number][half] = issue_net[table_number][half] | entry_folded[entry][half].net;
            issue_high[table_number][half] = issue_high[table_number][half] | entry_folded[entry][half].high;
            issue_end_from_zero[table_number][half] = issue_end_from_zero[table_number][half] | entry_folded[entry][half].end_from_zero;
            issue_peak_from_zero[table_number][half] = issue_peak_from_zero[table_number][half] | entry_folded[entry][half].peak_from_zero;
          end
        end
      end
    end

    assign issue_valid[table_number] = |pregrant[table_number];
  end

  // changes accepted and dropped
  logic [2:0] merged_sum;
  logic [2:0] dropped_sum;

  always_comb begin
    merged_sum = 3'd0;
    dropped_sum = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_change[lane]) begin
        if (placed[{1'b0, lane_group[lane]}]) begin
          merged_sum = merged_sum + 3'd1;
        end else begin
          dropped_sum = dropped_sum + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_merged <= 3'd0;
      count_dropped <= 3'd0;
    end else begin
      count_merged <= merged_sum;
      count_dropped <= dropped_sum;
    end
  end

endmodule
