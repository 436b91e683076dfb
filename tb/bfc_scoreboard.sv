// Scoreboard of the event stream against the reference model
package bfc_scoreboard_pkg;

  import bfc_pkg::*;
  import bfc_bench_pkg::*;
  import bfc_reference_model_pkg::*;

  class bfc_scoreboard;
    bfc_reference_model model;
    int errors;
    int messages;

    // records-lost and snoop-filter overflow records are accepted only where a test expects them
    bit losses_allowed;
    bit snoop_drops_allowed;

    longint taken;
    longint lost;
    longint snoop_drops;
    longint by_kind[16];
    longint first_overflow;

    // Flows that a core reset leaves running find their slots marked and raise
    // a record at every header, and their invalidations find sets of unknown
    // history, faster at times than the event port takes records. Records
    // lost at the banks' buffers are accepted until this cycle.
    longint loss_window_end;

    // The snoop-filter model reports the records that it loses at its one-record
    // slots, and those that its buffer loses, by records-lost records of source
    // 8. Only the second kind is in the records-lost counter. Lost records are
    // matched with predicted ones that have not come once these are old enough.
    localparam int SNOOP_SETTLE_CYCLES = 100;
    longint snoop_lost;
    int snoop_lost_open;

    // sources of the records taken, in port order, while a test asks for them
    bit keep_sources;
    int sources[$];

    // port latency of every bank record: shown cycle - pins cycle - 3
    int latency[$];
    logic [45:0] latency_address[$];

    function new(bfc_reference_model model);
      this.model = model;
      errors = 0;
      messages = 0;
      losses_allowed = 0;
      snoop_drops_allowed = 0;
      keep_sources = 0;
      loss_window_end = -1;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (messages < 40)
        $display("BENCH FAIL scoreboard: %s", text);
      messages++;
    endfunction

    function void core_reset();
      taken = 0;
      lost = 0;
      snoop_drops = 0;
      snoop_lost = 0;
      snoop_lost_open = 0;
      foreach (by_kind[i])
        by_kind[i] = 0;
      first_overflow = -1;
    endfunction

    // a record taken at the port
    function void take(logic [127:0] record, longint shown, longint cycle);
      logic [3:0] kind;
      logic [3:0] source;
      bfc_expected expected;
      int count;
      int set;
      bit found;

      taken++;
      kind = record_kind(record);
      source = record_source(record);
      if (keep_sources)
        sources.push_back(int'(source));
      if ($isunknown(record)) begin
        fail($sformatf("cycle %0d: record with unknown bits %h", cycle, record));
        return;
      end
      by_kind[kind]++;

      if (kind == KIND_LOST) begin
        count = int'(record[15:0]);
        if (record[119:16] != '0 || count == 0)
          fail($sformatf("cycle %0d: malformed records-lost record %s", cycle, record_text(record)));
        if (source == SOURCE_SNOOP_FILTER) begin
          if (model.snoop_expected.size() < snoop_lost_open + count)
            fail($sformatf("cycle %0d: %0d snoop-filter records lost, but only %0d predicted ones have not come: %s",
                           cycle, snoop_lost_open + count, model.snoop_expected.size(), record_text(record)));
          snoop_lost += count;
          snoop_lost_open += count;
          return;
        end
        if (!losses_allowed && cycle > loss_window_end)
          fail($sformatf("cycle %0d: records were lost where the test allows none: %s", cycle, record_text(record)));
        if (source > 4'd7) begin
          fail($sformatf("cycle %0d: records-lost record for source %0d, which the tests keep quiet", cycle, source));
          return;
        end
        repeat (count) begin
          if (model.bank_expected[source].size() == 0)
            fail($sformatf("cycle %0d: bank %0d reports more records lost than it raised", cycle, source));
          else
            void'(model.bank_expected[source].pop_front());
        end
        lost += count;
        return;
      end

      if (source <= 4'd7) begin
        if (model.bank_expected[source].size() == 0) begin
          fail($sformatf("cycle %0d: bank %0d sent a record that the model does not expect: %s", cycle, source, record_text(record)));
          return;
        end
        expected = model.bank_expected[source].pop_front();
        if (!expected.agrees(record)) begin
          fail($sformatf("cycle %0d: bank %0d record differs\n    expected %s\n    seen     %s", cycle, source, expected.text(), record_text(record)));
          return;
        end
        if (expected.pins_cycle >= 0) begin
          latency.push_back(int'(shown - expected.pins_cycle - 3));
          latency_address.push_back(record[99:54]);
        end
        return;
      end

      if (source == SOURCE_SNOOP_FILTER) begin
        if (kind == KIND_SNOOP_OVERFLOW) begin
          if (!snoop_drops_allowed)
            fail($sformatf("cycle %0d: snoop-filter overflow where the traffic stays within the loss-free rate: %s", cycle, record_text(record)));
          if (record[119:16] != '0 || record[15:0] == 16'd0)
            fail($sformatf("cycle %0d: malformed snoop-filter overflow record %s", cycle, record_text(record)));
          snoop_drops += longint'(record[15:0]);
          if (first_overflow < 0)
            first_overflow = cycle;
          return;
        end
        set = int'(record[62:54]);
        found = 0;
        for (int i = 0; i < model.snoop_expected.size(); i++) begin
          expected = model.snoop_expected[i];
          if (int'(expected.record[62:54]) != set || record_kind(expected.record) != kind)
            continue;
          if (!expected.agrees(record))
            fail($sformatf("cycle %0d: snoop-filter record for set %0d differs\n    expected %s\n    seen     %s", cycle, set, expected.text(), record_text(record)));
          model.snoop_expected.delete(i);
          found = 1;
          break;
        end
        if (!found)
          fail($sformatf("cycle %0d: snoop-filter record that the model does not expect: %s", cycle, record_text(record)));
        return;
      end

      fail($sformatf("cycle %0d: record from unknown source %0d: %s", cycle, source, record_text(record)));
    endfunction

    // Snoop-filter records still expected once they are old enough have been
    // lost or merged away. That stands when the losses reported cover those
    // that no merge can explain and none beyond them.
    function void settle_snoop_records();
      int optional;
      if (model.snoop_expected.size() == 0)
        return;
      optional = 0;
      foreach (model.snoop_expected[i]) begin
        if (model.snoop_expected[i].raised_edge > model.s1_cycle - SNOOP_SETTLE_CYCLES)
          return;
        if (model.snoop_expected[i].optional)
          optional++;
      end
      if (model.snoop_expected.size() - optional <= snoop_lost_open && snoop_lost_open <= model.snoop_expected.size()) begin
        model.snoop_expected.delete();
        snoop_lost_open = 0;
      end
    endfunction

    // every predicted record delivered
    function bit settled();
      for (int bank = 0; bank < 8; bank++)
        if (model.bank_expected[bank].size() > 0)
          return 0;
      settle_snoop_records();
      return model.snoop_expected.size() == 0 && snoop_lost_open == 0;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      for (int bank = 0; bank < 8; bank++)
        for (int i = 0; i < model.bank_expected[bank].size(); i++) begin
          if (shown < 12)
            fail($sformatf("missing record from bank %0d: %s", bank, model.bank_expected[bank][i].text()));
          else
            errors++;
          shown++;
        end
      foreach (model.snoop_expected[i]) begin
        if (shown < 12)
          fail($sformatf("missing snoop-filter record: %s", model.snoop_expected[i].text()));
        else
          errors++;
        shown++;
      end
      if (snoop_lost_open > 0)
        fail($sformatf("%0d snoop-filter records reported lost that the model cannot match", snoop_lost_open));
    endfunction

    function void forget_missing();
      for (int bank = 0; bank < 8; bank++)
        model.bank_expected[bank].delete();
      model.snoop_expected.delete();
      snoop_lost_open = 0;
    endfunction

    function int latency_of(logic [45:0] address);
      for (int i = latency.size() - 1; i >= 0; i--)
        if (latency_address[i] == address)
          return latency[i];
      return -1000;
    endfunction
  endclass

endpackage
