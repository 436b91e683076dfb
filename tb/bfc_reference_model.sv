// Reference model of the checker, cycle by cycle at the core clock.
// We follow the headers from the pins through the bank queues, the flow tables
// and the snoop-filter sets, and predict every record and counter from the
// interface specification alone. Where an outcome hangs on timing that the
// specification leaves open (a settings transfer, a step of the coarse time),
// the model reports the test as ambiguous rather than guess.
package bfc_reference_model_pkg;

  import bfc_pkg::*;
  import bfc_bench_pkg::*;

  // The bench cannot read the design's parameters, so this must equal the
  // default of QUEUE_DEPTH in the design.
  localparam int QUEUE_DEPTH = 2;
  localparam int COARSE_CYCLES = 1024;

  // The coarse clock's phase after a core reset is known only to within a few
  // cycles, so a coarse time is taken as a range this wide on either side.
  localparam int COARSE_MARGIN = 16;

  // snoop-filter counts stop here
  localparam int COUNT_LIMIT = 65535;

  class bfc_expected;
    logic [127:0] record;
    longint pins_cycle;
    longint raised_edge;

    // A snoop-filter record lists the counts and peaks allowed, because tests
    // that let changes to one set follow in consecutive cycles accept either merge.
    int count_options[$];
    int peak_options[$];

    // a snoop-filter record that a merge with the set's update just before may take away
    bit optional;

    function new(logic [127:0] record, longint pins_cycle, longint raised_edge);
      this.record = record;
      this.pins_cycle = pins_cycle;
      this.raised_edge = raised_edge;
    endfunction

    function bit agrees(logic [127:0] seen);
      bit count_found;
      bit peak_found;
      if (count_options.size() == 0)
        return seen === record;
      if (seen[127:32] !== record[127:32])
        return 0;
      count_found = 0;
      peak_found = 0;
      foreach (count_options[i])
        if (seen[15:0] === 16'(count_options[i]))
          count_found = 1;
      foreach (peak_options[i])
        if (seen[31:16] === 16'(peak_options[i]))
          peak_found = 1;
      return count_found && peak_found;
    endfunction

    function string text();
      string options;
      options = "";
      if (count_options.size() > 0) begin
        options = " counts";
        foreach (count_options[i])
          options = {options, $sformatf(" %0d", count_options[i])};
        options = {options, " peaks"};
        foreach (peak_options[i])
          options = {options, $sformatf(" %0d", peak_options[i])};
      end
      return {record_text(record), options};
    endfunction
  endclass

  typedef struct {
    bit valid;
    logic [35:0] tag;
    int reads;
    int writes;
    bit snoop_open;
    int snoop_type;
    int handshake;
    bit untracked;
    int mark_low;
    int mark_high;
  } flow_entry_t;

  typedef struct {
    logic [79:0] header;
    longint pins_cycle;
    longint inserted;
  } waiting_t;

  class bfc_reference_model;
    int errors;

    // core reset
    bit in_reset;
    longint reset_end;

    // Settings the core may be using: one entry when settled, more while a
    // transfer may land. A decision that differs between them is ambiguous.
    control_t candidates[$];

    // ingress registers
    logic [3:0] s1_valid;
    logic [3:0][79:0] s1_header;
    longint s1_cycle;

    // banks
    waiting_t queue[8][$];
    flow_entry_t flows[8][128];
    bit waiting[8][128];
    bfc_expected verdicts[8][$];
    int pending_overflow[8];
    bfc_expected bank_expected[8][$];

    // snoop filter
    int set_count[512];
    int set_peak[512];
    bit set_dirty[512];
    bit history_known;
    bit history_moving;
    bit drops_possible;
    bfc_expected snoop_expected[$];

    // The merge buffer may hold a change until the next change to its word
    // arrives, so an update of a set that comes a cycle or two after the set's
    // last one may be merged with it. Its records are then optional where the
    // last update raised the same kind, and both take the figures of the two
    // merged.
    localparam int MERGE_CYCLES = 2;
    longint last_update[512];
    int last_start[512];
    int last_deltas[512][$];
    bfc_expected last_records[512][$];

    // counters
    longint checked[8];
    longint violations[8];
    longint dropped[8];
    longint conflicts[8];
    longint untracked_records[8];
    longint changes;
    bit changes_uncertain;

    // every record predicted since the last reset, for the tests' own checks
    bfc_expected log[$];

    function new();
      errors = 0;
      core_reset(0);
      reset_end = 0;
    endfunction

    function void ambiguous(string what);
      errors++;
      $display("BENCH FAIL model: the test depends on timing that the specification leaves open: %s", what);
    endfunction

    static function control_t reset_settings();
      control_t settings;
      settings.rule_enable = RESET_RULE_ENABLE;
      settings.snoop_capacity = RESET_SNOOP_CAPACITY;
      settings.untracked_lifetime = RESET_UNTRACKED_LIFETIME;
      return settings;
    endfunction

    function flow_entry_t empty_entry();
      flow_entry_t entry;
      entry.valid = 0;
      entry.tag = '0;
      entry.reads = 0;
      entry.writes = 0;
      entry.snoop_open = 0;
      entry.snoop_type = 0;
      entry.handshake = 0;
      entry.untracked = 0;
      entry.mark_low = 0;
      entry.mark_high = 0;
      return entry;
    endfunction

    // resets
    function void core_reset(longint cycle);
      in_reset = 1;
      for (int bank = 0; bank < 8; bank++) begin
        queue[bank].delete();
        verdicts[bank].delete();
        bank_expected[bank].delete();
        pending_overflow[bank] = 0;
        checked[bank] = 0;
        violations[bank] = 0;
        dropped[bank] = 0;
        conflicts[bank] = 0;
        untracked_records[bank] = 0;
        for (int index = 0; index < 128; index++) begin
          flows[bank][index] = empty_entry();
          waiting[bank][index] = 1;
        end
      end
      for (int set = 0; set < 512; set++) begin
        set_count[set] = 0;
        set_peak[set] = 0;
        set_dirty[set] = 0;
        last_update[set] = -1000;
      end
      s1_valid = '0;
      s1_header = '0;
      s1_cycle = cycle;
      history_known = 0;
      history_moving = 0;
      drops_possible = 0;
      snoop_expected.delete();
      changes = 0;
      changes_uncertain = 0;
      log.delete();
      candidates.delete();
      candidates.push_back(reset_settings());
    endfunction

    function void core_reset_done(longint first_cycle);
      in_reset = 0;
      reset_end = first_cycle;
    endfunction

    // settings
    function void settings_moving(control_t next);
      candidates.push_back(next);
    endfunction

    function void settings_landed();
      control_t last;
      last = candidates[candidates.size() - 1];
      candidates.delete();
      candidates.push_back(last);
    endfunction

    function bit rule_enabled(int rule);
      bit first;
      first = candidates[0].rule_enable[rule];
      foreach (candidates[i])
        if (candidates[i].rule_enable[rule] != first)
          ambiguous($sformatf("rule %0d fails while its enable bit is changing", rule));
      return first;
    endfunction

    function bit above_capacity(int peak);
      bit first;
      first = peak > int'(candidates[0].snoop_capacity);
      foreach (candidates[i])
        if ((peak > int'(candidates[i].snoop_capacity)) != first)
          ambiguous($sformatf("a snoop-filter peak of %0d meets a changing capacity", peak));
      return first;
    endfunction

    // coarse time
    function void coarse_range(longint cycle, output int low, output int high);
      longint since;
      since = cycle - reset_end;
      if (since > 64'd200 * COARSE_CYCLES)
        ambiguous("run too long for the coarse time, which wraps at 256");
      low = (since - COARSE_MARGIN) < 0 ? 0 : int'((since - COARSE_MARGIN) / COARSE_CYCLES);
      high = (since + COARSE_MARGIN) < 0 ? 0 : int'((since + COARSE_MARGIN) / COARSE_CYCLES);
    endfunction

    function int coarse_phase(longint cycle);
      return int'((cycle - reset_end) % COARSE_CYCLES);
    endfunction

    function bit mark_expired(flow_entry_t entry, longint cycle);
      int low;
      int high;
      int lifetime;
      bit early;
      bit late;
      bit result;
      coarse_range(cycle, low, high);
      foreach (candidates[i]) begin
        lifetime = int'(candidates[i].untracked_lifetime);
        early = lifetime != 0 && (low - entry.mark_high) >= lifetime;
        late = lifetime != 0 && (high - entry.mark_low) >= lifetime;
        if (early != late)
          ambiguous($sformatf("an untracked mark is read next to a step of the coarse time (cycle %0d)", cycle));
        if (i > 0 && early != result)
          ambiguous("an untracked mark is read while the lifetime is changing");
        result = early;
      end
      return result;
    endfunction

    // one core cycle: the lanes are those on the pins in this cycle
    function void step(longint cycle, logic [3:0] valid, logic [3:0][79:0] header);
      if (in_reset || cycle < reset_end) begin
        s1_valid = '0;
        return;
      end
      for (int bank = 0; bank < 8; bank++)
        bank_step(bank, cycle);
      snoop_step(cycle);
      s1_valid = valid;
      s1_header = header;
      s1_cycle = cycle;
    endfunction

    // Work of one bank in this cycle: the head issues if it has waited a full
    // cycle, the record register is loaded, the ingress headers are sorted in
    // and the youngest beyond the depth are dropped.
    function void bank_step(int bank, longint cycle);
      waiting_t head;
      waiting_t gone;
      bfc_expected overflow;
      logic [127:0] record;
      if (queue[bank].size() > 0 && queue[bank][0].inserted <= cycle - 1) begin
        head = queue[bank].pop_front();
        apply(bank, head, cycle);
      end

      // The record register loads at the next edge. A queue-overflow record
      // carries the drops of earlier edges, so it asks for the register one edge
      // after a drop at the soonest and waits behind verdicts from there.
      if (verdicts[bank].size() > 0 && verdicts[bank][0].raised_edge == cycle + 1) begin
        emit_bank(bank, verdicts[bank].pop_front());
      end else if (pending_overflow[bank] > 0) begin
        record = make_record(KIND_QUEUE_OVERFLOW, 4'(bank), 4'd0, 16'd0, 46'd0, 3'd0, 4'd0, 47'(pending_overflow[bank]));
        overflow = new(record, -1, cycle + 1);
        emit_bank(bank, overflow);
        pending_overflow[bank] = 0;
      end

      for (int lane = 0; lane < 4; lane++)
        if (s1_valid[lane] && bank_of(header_address(s1_header[lane])) == bank)
          insert(bank, s1_header[lane], s1_cycle, cycle + 1);

      while (queue[bank].size() > QUEUE_DEPTH) begin
        gone = queue[bank].pop_back();
        mark_dropped(bank, gone.header);
        dropped[bank]++;
        pending_overflow[bank]++;
      end
    endfunction

    function void insert(int bank, logic [79:0] header, longint pins_cycle, longint at_edge);
      waiting_t arriving;
      int position;
      arriving.header = header;
      arriving.pins_cycle = pins_cycle;
      arriving.inserted = at_edge;
      position = queue[bank].size();
      for (int i = 0; i < queue[bank].size(); i++) begin
        if (older(header_timestamp(header), header_timestamp(queue[bank][i].header))) begin
          position = i;
          break;
        end
      end
      queue[bank].insert(position, arriving);
    endfunction

    function void emit_bank(int bank, bfc_expected expected);
      bank_expected[bank].push_back(expected);
      log.push_back(expected);
    endfunction

    // A call passed straight into a constructor arrived as zero in one simulator,
    // so every record is built into a variable first.
    function void schedule(int bank, logic [127:0] record, longint pins_cycle, longint at_edge);
      bfc_expected expected;
      expected = new(record, pins_cycle, at_edge);
      verdicts[bank].push_back(expected);
    endfunction

    // A dropped header's mark waits beside the table, without a time, for the
    // next header that reads the slot.
    function void mark_dropped(int bank, logic [79:0] header);
      waiting[bank][index_of(header_address(header))] = 1;
    endfunction

    // one header applied to its entry, by the rules of the specification
    function void apply(int bank, waiting_t waiting_header, longint cycle);
      logic [79:0] header;
      logic [2:0] channel;
      logic [3:0] opcode;
      logic [45:0] address;
      logic [15:0] timestamp;
      logic [35:0] tag;
      int index;
      header_class_t kind;
      flow_entry_t entry;
      flow_entry_t prior;
      int low;
      int high;
      int rule;
      bit saturated;
      logic [12:0] detail;
      logic [127:0] record;

      header = waiting_header.header;
      channel = header_channel(header);
      opcode = header_opcode(header);
      address = header_address(header);
      timestamp = header_timestamp(header);
      tag = address[45:10];
      index = index_of(address);
      kind = class_of(channel, opcode);
      entry = flows[bank][index];
      coarse_range(cycle + 1, low, high);
      checked[bank]++;

      // at the table read: expiry, then the fold of a waiting mark
      if (entry.valid && entry.untracked && mark_expired(entry, cycle + 1))
        entry = empty_entry();
      if (waiting[bank][index]) begin
        waiting[bank][index] = 0;
        if (!entry.valid) begin
          entry = empty_entry();
          entry.valid = 1;
          entry.tag = tag;
        end
        entry.untracked = 1;
        entry.mark_low = low;
        entry.mark_high = high;
      end

      if (kind == CLASS_NONE) begin
        flows[bank][index] = entry;
        return;
      end

      // table conflict: the slot holds a live flow of another address
      if (entry.valid && !entry.untracked && entry.tag != tag) begin
        record = make_record(KIND_TABLE_CONFLICT, 4'(bank), 4'd0, timestamp, address, channel, opcode, {11'd0, entry.tag});
        schedule(bank, record, waiting_header.pins_cycle, cycle + 3);
        entry.untracked = 1;
        entry.mark_low = low;
        entry.mark_high = high;
        flows[bank][index] = entry;
        conflicts[bank]++;
        return;
      end

      // takeover of a marked slot by another address
      if (entry.valid && entry.untracked && entry.tag != tag) begin
        entry = empty_entry();
        entry.valid = 1;
        entry.untracked = 1;
        entry.mark_low = low;
        entry.mark_high = high;
      end
      if (!entry.valid)
        entry = empty_entry();
      entry.tag = tag;
      prior = entry;

      rule = -1;
      saturated = 0;
      case (kind)
        CLASS_READ: begin
          if (entry.reads == 7) begin
            saturated = 1;
            entry.untracked = 1;
          end else begin
            entry.reads++;
          end
          if (entry.untracked) begin
            entry.mark_low = low;
            entry.mark_high = high;
          end
        end
        CLASS_WRITE: begin
          if (entry.writes == 7) begin
            saturated = 1;
            entry.untracked = 1;
          end else begin
            entry.writes++;
          end
          if (entry.untracked) begin
            entry.mark_low = low;
            entry.mark_high = high;
          end
        end
        CLASS_READ_DONE: begin
          if (entry.reads == 0)
            rule = RULE_DATA_WITHOUT_READ;
          else
            entry.reads--;
        end
        CLASS_WRITE_DONE: begin
          if (entry.writes == 0)
            rule = RULE_CMP_WITHOUT_WRITE;
          else
            entry.writes--;
        end
        CLASS_SNOOP: begin
          if (entry.untracked) begin
            entry.mark_low = low;
            entry.mark_high = high;
          end
          if (entry.snoop_open) begin
            rule = RULE_SECOND_SNOOP;
          end else begin
            entry.snoop_open = 1;
            entry.snoop_type = int'(opcode[1:0]);
            entry.handshake = entry.reads > 0 ? int'(HANDSHAKE_EXPECTED) : int'(HANDSHAKE_NONE);
          end
        end
        CLASS_SNOOP_RESPONSE: begin
          if (!entry.snoop_open) begin
            rule = RULE_RESPONSE_WITHOUT_SNOOP;
          end else begin
            if (entry.handshake == int'(HANDSHAKE_EXPECTED) || entry.handshake == int'(HANDSHAKE_CONFLICT))
              rule = RULE_RESPONSE_BEFORE_HANDSHAKE;
            entry.snoop_open = 0;
            entry.handshake = int'(HANDSHAKE_NONE);
          end
        end
        CLASS_CONFLICT: begin
          if (!entry.snoop_open || entry.handshake == int'(HANDSHAKE_CONFLICT) || entry.handshake == int'(HANDSHAKE_ACKED))
            rule = RULE_UNEXPECTED_CONFLICT;
          else
            entry.handshake = int'(HANDSHAKE_CONFLICT);
        end
        CLASS_CONFLICT_ACK: begin
          if (entry.handshake != int'(HANDSHAKE_CONFLICT)) begin
            rule = RULE_UNEXPECTED_ACK;
          end else begin
            if (entry.reads > 0)
              rule = RULE_ACK_BEFORE_DATA;
            entry.handshake = int'(HANDSHAKE_ACKED);
          end
        end
        default: ;
      endcase

      entry.valid = entry.reads != 0 || entry.writes != 0 || entry.snoop_open || entry.handshake != 0 || entry.untracked;
      flows[bank][index] = entry;

      detail = {prior.untracked, 3'(prior.handshake), 2'(prior.snoop_type), prior.snoop_open, 3'(prior.writes), 3'(prior.reads)};
      if (saturated) begin
        schedule(bank, make_record(KIND_SATURATED, 4'(bank), 4'd0, timestamp, address, channel, opcode, 47'(detail)),
                 waiting_header.pins_cycle, cycle + 3);
      end else if (rule >= 0 && rule_enabled(rule)) begin
        if (prior.untracked) begin
          untracked_records[bank]++;
          schedule(bank, make_record(KIND_UNTRACKED, 4'(bank), 4'(rule), timestamp, address, channel, opcode, 47'(detail)),
                   waiting_header.pins_cycle, cycle + 3);
        end else begin
          violations[bank]++;
          schedule(bank, make_record(KIND_VIOLATION, 4'(bank), 4'(rule), timestamp, address, channel, opcode, 47'(detail)),
                   waiting_header.pins_cycle, cycle + 3);
        end
      end
    endfunction

    // Snoop filter: the ingress headers of this cycle, in lane order. Changes to
    // one set in one cycle form one update, and each cycle is taken as its own
    // update. Tests that let changes to one set follow in consecutive cycles
    // widen the expected record, since the two may be merged.
    function void snoop_step(longint cycle);
      int sets[$];
      int change;
      int set;
      int deltas[$];
      bit seen;
      for (int lane = 0; lane < 4; lane++) begin
        if (!s1_valid[lane])
          continue;
        change = change_of(s1_header[lane]);
        if (change == 0)
          continue;
        changes++;
        set = set_of(header_address(s1_header[lane]));
        seen = 0;
        foreach (sets[i])
          if (sets[i] == set)
            seen = 1;
        if (!seen)
          sets.push_back(set);
      end
      foreach (sets[i]) begin
        deltas.delete();
        for (int lane = 0; lane < 4; lane++)
          if (s1_valid[lane] && change_of(s1_header[lane]) != 0 && set_of(header_address(s1_header[lane])) == sets[i])
            deltas.push_back(change_of(s1_header[lane]));
        update_set(sets[i], deltas, cycle);
        if (drops_possible)
          set_dirty[sets[i]] = 1;
      end
    endfunction

    function void add_option(ref int options[$], input int value);
      foreach (options[i])
        if (options[i] == value)
          return;
      options.push_back(value);
    endfunction

    // The changes of an update are applied in turn, with the count held at 0
    // rather than going below it. The peak is the highest count after a change.
    // Counts stop at 65,535: the update's count and peak go no higher, and the
    // capacity is compared with that peak.
    function void apply_changes(int start, int deltas[$], output int walk, output int peak, output bit emptied);
      walk = start;
      peak = 0;
      emptied = 0;
      foreach (deltas[i]) begin
        if (deltas[i] < 0 && walk == 0)
          emptied = 1;
        else
          walk += deltas[i];
        if (walk > peak)
          peak = walk;
      end
      if (walk > COUNT_LIMIT)
        walk = COUNT_LIMIT;
      if (peak > COUNT_LIMIT)
        peak = COUNT_LIMIT;
    endfunction

    function void update_set(int set, int deltas[$], longint cycle);
      int walk;
      int peak;
      bit emptied;
      bit over;
      bit mergeable;
      int merged[$];
      int merged_walk;
      int merged_peak;
      bit merged_emptied;
      logic [3:0] kinds[$];
      bfc_expected expected;
      bfc_expected raised[$];
      logic [127:0] record;

      apply_changes(set_count[set], deltas, walk, peak, emptied);

      over = above_capacity(peak);
      if (over)
        kinds.push_back(KIND_SNOOP_CAPACITY);
      if (emptied) begin
        if (history_moving)
          ambiguous($sformatf("set %0d empties while the history clear is on its way", set));
        kinds.push_back(history_known ? KIND_SNOOP_EMPTY : KIND_SNOOP_UNKNOWN);
      end
      if (over && emptied)
        ambiguous($sformatf("set %0d passes the capacity and empties in one update, which gives two records for one slot", set));

      mergeable = last_update[set] >= cycle - MERGE_CYCLES && last_update[set] < cycle;
      if (mergeable) begin
        merged = last_deltas[set];
        foreach (deltas[i])
          merged.push_back(deltas[i]);
        apply_changes(last_start[set], merged, merged_walk, merged_peak, merged_emptied);
        foreach (last_records[set][i]) begin
          add_option(last_records[set][i].count_options, merged_walk);
          add_option(last_records[set][i].peak_options, merged_peak);
        end
      end

      foreach (kinds[i]) begin
        record = make_record(kinds[i], SOURCE_SNOOP_FILTER, 4'd0, 16'd0, 46'(set), 3'd0, 4'd0, 47'd0);
        expected = new(record, -1, cycle);
        expected.count_options.push_back(walk);
        expected.peak_options.push_back(peak);
        if (mergeable) begin
          add_option(expected.peak_options, merged_peak);
          foreach (last_records[set][j])
            if (record_kind(last_records[set][j].record) == kinds[i])
              expected.optional = 1;
        end
        snoop_expected.push_back(expected);
        log.push_back(expected);
        raised.push_back(expected);
      end

      last_update[set] = cycle;
      last_start[set] = set_count[set];
      last_deltas[set] = deltas;
      last_records[set] = raised;

      set_count[set] = walk;
      if (peak > set_peak[set])
        set_peak[set] = peak;
    endfunction

    // the last predicted snoop-filter record of a set, for tests that widen it
    function bfc_expected last_snoop_record(int set);
      for (int i = snoop_expected.size() - 1; i >= 0; i--)
        if (int'(snoop_expected[i].record[62:54]) == set)
          return snoop_expected[i];
      return null;
    endfunction

    function bit probe(int set, output logic [31:0] value);
      value = {16'(set_peak[set]), 16'(set_count[set])};
      return !set_dirty[set];
    endfunction

    function void history_clear_sent();
      history_moving = 1;
    endfunction

    function void history_clear_done();
      history_moving = 0;
      history_known = 1;
    endfunction

    // queues and pipelines empty
    function bit idle();
      if (s1_valid != 0)
        return 0;
      for (int bank = 0; bank < 8; bank++)
        if (queue[bank].size() > 0 || verdicts[bank].size() > 0 || pending_overflow[bank] > 0)
          return 0;
      return 1;
    endfunction

    // records predicted since a point in the log
    function int logged(int from, int kind, int source);
      int count;
      count = 0;
      for (int i = from; i < log.size(); i++)
        if ((kind < 0 || int'(record_kind(log[i].record)) == kind) && (source < 0 || int'(record_source(log[i].record)) == source))
          count++;
      return count;
    endfunction

    function longint bank_counter(int bank, int which);
      case (which)
        0: return checked[bank];
        1: return violations[bank];
        2: return dropped[bank];
        3: return conflicts[bank];
        4: return untracked_records[bank];
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
