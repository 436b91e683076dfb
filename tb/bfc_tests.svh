// Runs of the testbench, one task for each +test

  // let the live flows finish, then stop the generator
  task automatic stop_traffic();
    int waited;
    traffic.new_flows = 0;
    traffic.fault_percent = 0;
    traffic.hot_percent = 0;
    waited = 0;
    while (!traffic.idle() && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (!traffic.idle())
      bench_fail("generated flows did not finish");
    traffic.enabled = 0;
    traffic.new_flows = 1;
  endtask

  // lines of a set granted one at a time: MemRd, then MemData, 12 cycles apart
  task automatic grant_lines(int set, int first, int count);
    for (int i = 0; i < count; i++) begin
      send(2 + 12 * i, HOST0, MEM_RD, set_address(set, first + i));
      send(8 + 12 * i, DEVICE0, MEM_DATA, set_address(set, first + i));
    end
    wait_cycles(12 * count + 24);
  endtask

  // lines of a set given up one at a time: MemClnEvct, then its Cmp
  task automatic evict_lines(int set, int first, int count);
    for (int i = 0; i < count; i++) begin
      send(2 + 12 * i, HOST1, MEM_CLN_EVCT, set_address(set, first + i));
      send(8 + 12 * i, DEVICE1, CMP, set_address(set, first + i));
    end
    wait_cycles(12 * count + 24);
  endtask

  function automatic void background(int lane_percent, int max_set_count);
    traffic.lane_percent = lane_percent;
    traffic.distinct_banks = 1;
    traffic.bank_limit = 1;
    traffic.one_change_per_table = 1;
    traffic.max_set_count = max_set_count;
    traffic.fault_percent = 0;
    traffic.hot_percent = 0;
    traffic.device_skew = 0;
    traffic.delay_low = 2;
    traffic.delay_high = 24;
    traffic.noop_filler = 0;
    traffic.enabled = 1;
  endfunction

  //--------------------------------------------------------------------------
  // workload: four headers in every cycle; throughput and the power activity
  //--------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] value;
    longint checked;
    real start_ns;
    real end_ns;
    real rate;
    int mark;
    mark = model.log.size();
    background(100, 10);
    traffic.noop_filler = 1;
    counting = 1;
    start_ns = $realtime + core_period_ns;
    wait_cycles(3000);
    traffic.enabled = 0;
    counting = 0;
    end_ns = $realtime + core_period_ns;
    drain();
    checked = 0;
    for (int bank = 0; bank < 8; bank++) begin
      ring_read(bank_counter_address(bank, 0), value);
      checked += value;
    end
    rate = real'(checked) / real'(counted_cycles);
    note($sformatf("workload: %0d cycles, %0d with all lanes valid, %0d headers sent, %0d checked, %0d snoop-filter changes",
                   counted_cycles, full_cycles, counted_headers, checked, model.changes));
    $display("FIGURE headers_per_cycle %0.2f", rate);
    $display("FIGURE traffic_start_ns %0d", longint'(start_ns));
    $display("FIGURE traffic_end_ns %0d", longint'(end_ns));
    if (full_cycles != counted_cycles)
      bench_fail("the workload left a lane idle");
    if (checked != counted_headers)
      bench_fail($sformatf("%0d headers checked of %0d sent", checked, counted_headers));
    expect_logged(mark, -1, -1, 0, 0, "legal workload");
  endtask

  //--------------------------------------------------------------------------
  // latency: four same-cycle violations (R1) and the lone-record latency
  //--------------------------------------------------------------------------
  task automatic test_latency();
    logic [45:0] address;
    logic [45:0] other;
    int mark;
    int value;
    int worst;
    int seen[$];
    clear_marks();

    // four violations in one cycle to four idle banks
    mark = model.log.size();
    send(4, HOST0, BIRSP_S, slot_address(0, 70, 1));
    send(4, HOST1, BIRSP_S, slot_address(1, 70, 1));
    send(4, DEVICE0, CMP, slot_address(2, 70, 1));
    send(4, DEVICE1, MEM_DATA, slot_address(3, 70, 1));
    wait_cycles(60);
    expect_logged(mark, KIND_VIOLATION, -1, 4, 4, "four violations in one cycle");
    for (int bank = 0; bank < 4; bank++)
      seen.push_back(scoreboard.latency_of(slot_address(bank, 70, 1)));
    seen.sort();
    note($sformatf("four same-cycle records reach the port at latencies %0d %0d %0d %0d", seen[0], seen[1], seen[2], seen[3]));
    if (seen[0] != 7 || seen[3] > 10)
      bench_fail("the first of four same-cycle records must show 10 cycles after its header, the last by 13");

    // one violation of every rule, a table conflict and a saturation, each alone
    worst = 0;
    for (int bank = 0; bank < 10; bank++) begin
      address = slot_address(bank % 8, 72, 2);
      mark = model.log.size();
      case (bank)
        0: send(2, DEVICE0, MEM_DATA, address);
        1: send(2, DEVICE0, CMP, address);
        2: begin
          send(2, DEVICE0, BISNP_CUR, address);
          wait_cycles(30);
          send(2, DEVICE1, BISNP_DATA, address);
        end
        3: send(2, HOST1, BIRSP_S, address);
        4: send(2, HOST0, BI_CONFLICT, address);
        5: send(2, DEVICE1, BI_CONFLICT_ACK, address);
        6: begin
          send(2, HOST0, MEM_RD, address);
          send(6, DEVICE0, BISNP_INV, address);
          wait_cycles(30);
          send(2, HOST1, BIRSP_S, address);
        end
        7: begin
          send(2, HOST0, MEM_RD, address);
          send(6, DEVICE0, BISNP_INV, address);
          send(10, HOST0, BI_CONFLICT, address);
          wait_cycles(30);
          send(2, DEVICE1, BI_CONFLICT_ACK, address);
        end
        8: begin
          other = slot_address(1, 74, 3);
          address = slot_address(1, 74, 4);
          send(2, HOST0, MEM_RD, other);
          wait_cycles(30);
          send(2, HOST1, MEM_RD, address);
        end
        default: begin
          address = slot_address(6, 74, 3);
          for (int i = 0; i < 7; i++)
            send(2 + i, HOST0, MEM_RD, address);
          wait_cycles(30);
          send(2, HOST1, MEM_RD, address);
        end
      endcase
      wait_cycles(40);
      expect_logged(mark, -1, -1, 1, 1, $sformatf("lone record %0d", bank));
      value = scoreboard.latency_of(address);
      note($sformatf("lone record %0d (bank %0d): latency %0d", bank, bank_of(address), value));
      if (value != 7)
        bench_fail($sformatf("lone record %0d: header-to-record latency %0d, the specification gives 7", bank, value));
      if (value > worst)
        worst = value;
    end
    protocol_traces(worst);
    $display("FIGURE verdict_latency_cycles %0d", worst);
  endtask

  // The counterexamples of the protocol model, each on its own slot of bank 1
  // with its headers ten cycles apart: rule 6 on a BIRsp after the read's data
  // (protocol_base_data_first), rule 7 on an ack ahead of the data
  // (protocol_early_ack), and two late BIConflicts that rule 4 accepts
  // (protocol_rule_four_no_read, and a read served during the BISnp).
  task automatic protocol_traces(inout int worst);
    logic [45:0] address;
    logic [127:0] records[$];
    logic [127:0] snoop_records[$];
    longint start;
    int mark;
    int value;
    string what;
    for (int trace = 0; trace < 4; trace++) begin
      address = slot_address(1, 96 + trace, 1);
      expect_clean_slot(address, "protocol trace");
      records.delete();
      snoop_records.delete();
      start = core_cycle + 2;
      mark = model.log.size();
      case (trace)
        0: begin
          what = "protocol_base_data_first";
          send(2, HOST0, MEM_RD, address);
          send(12, DEVICE0, BISNP_INV, address);
          send(22, DEVICE0, MEM_DATA, address);
          send(32, HOST0, BIRSP_I, address);
          records.push_back(bank_record(KIND_VIOLATION, 6, BIRSP_I, address, start + 30, entry_detail(0, 0, 1, 2, 1, 0)));
        end
        1: begin
          what = "protocol_early_ack";
          send(2, DEVICE0, BISNP_INV, address);
          send(12, HOST0, MEM_RD, address);
          send(22, HOST0, BI_CONFLICT, address);
          send(32, DEVICE0, BI_CONFLICT_ACK, address);
          send(42, HOST0, BIRSP_I, address);
          send(52, DEVICE0, MEM_DATA, address);
          records.push_back(bank_record(KIND_VIOLATION, 7, BI_CONFLICT_ACK, address, start + 30, entry_detail(1, 0, 1, 2, 2, 0)));

          // The BIRspI takes a line off a set that the MemData has not yet
          // granted, and the run never clears the history.
          snoop_records.push_back(make_record(KIND_SNOOP_UNKNOWN, SOURCE_SNOOP_FILTER, 4'd0, 16'd0, 46'(set_of(address)), 3'd0, 4'd0, 47'd0));
        end
        2: begin
          what = "protocol_rule_four_no_read";
          send(2, HOST0, MEM_RD, address);
          send(12, DEVICE0, MEM_DATA, address);
          send(22, DEVICE0, BISNP_INV, address);
          send(32, HOST0, BI_CONFLICT, address);
          send(42, DEVICE0, BI_CONFLICT_ACK, address);
          send(52, HOST0, BIRSP_I, address);
        end
        default: begin
          what = "read served during the BISnp";
          send(2, DEVICE0, BISNP_INV, address);
          send(12, HOST0, MEM_RD, address);
          send(22, DEVICE0, MEM_DATA, address);
          send(32, HOST0, BI_CONFLICT, address);
          send(42, DEVICE0, BI_CONFLICT_ACK, address);
          send(52, HOST0, BIRSP_I, address);
        end
      endcase
      wait_cycles(90);
      expect_records(mark, 1, records, what);
      expect_records(mark, 8, snoop_records, what);
      expect_logged(mark, -1, -1, records.size() + snoop_records.size(), records.size() + snoop_records.size(), what);
      if (model.flows[1][index_of(address)].valid)
        bench_fail($sformatf("%s: the flow is still open after the trace", what));
      if (records.size() > 0) begin
        value = scoreboard.latency_of(address);
        note($sformatf("%s: latency %0d", what, value));
        if (value != 7)
          bench_fail($sformatf("%s: header-to-record latency %0d, the specification gives 7", what, value));
        if (value > worst)
          worst = value;
      end
    end
  endtask

  // One case of insertion into the sorted queue of a bank, as two cycles of
  // BIRspS headers that each raise a record, so the order and the drops show.
  // Cases 0 to 3: one arrival on lane 0 to 3, older than the waiting head.
  // Cases 4 to 7: one arrival older than the second waiting header only.
  // Cases 8 to 19: two arrivals (lanes o < l) stamped half the range apart, so
  // that l is older than a waiting header that o stays behind, while neither
  // of o and l is older than the other. Only the insertion one at a time in
  // lane order decides that l ends up ahead of o.
  // Cases 20 to 27: three arrivals to an empty queue, in the same way, where
  // the header that l is older than is a third arrival, before o in lane
  // order (20 to 23) or between o and l (24 to 27).
  function automatic void queue_case(int bank, int which, int delay, int serial);
    int pairs[6][2];
    int triples[4][3];
    int early;
    int late;
    int place;
    logic [15:0] base;
    pairs = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
    triples = '{'{0, 1, 2}, '{0, 1, 3}, '{0, 2, 3}, '{1, 2, 3}};
    base = 16'(core_cycle + delay);
    if (which >= 20) begin
      send_stamped(delay, triples[which % 4][0], BIRSP_S, slot_address(bank, 100 + serial % 28, 1000 + 4 * serial),
                   which < 24 ? base + 16'h4000 : base + 16'h8000);
      send_stamped(delay, triples[which % 4][1], BIRSP_S, slot_address(bank, 100 + (serial + 7) % 28, 1001 + 4 * serial),
                   which < 24 ? base + 16'h8000 : base + 16'h4000);
      send_stamped(delay, triples[which % 4][2], BIRSP_S, slot_address(bank, 100 + (serial + 14) % 28, 1002 + 4 * serial), base);
      return;
    end
    if (which < 4) begin
      send_stamped(delay, HOST0, BIRSP_S, slot_address(bank, 100 + serial % 28, 1000 + 4 * serial), base + 16'h4000);
      send_stamped(delay + 1, which, BIRSP_S, slot_address(bank, 100 + (serial + 7) % 28, 1001 + 4 * serial), base);
      return;
    end
    if (which < 8) begin
      send_stamped(delay, HOST0, BIRSP_S, slot_address(bank, 100 + serial % 28, 1000 + 4 * serial), base);
      send_stamped(delay, HOST1, BIRSP_S, slot_address(bank, 100 + (serial + 7) % 28, 1001 + 4 * serial), base + 16'h4000);
      send_stamped(delay + 1, which - 4, BIRSP_S, slot_address(bank, 100 + (serial + 14) % 28, 1002 + 4 * serial), base);
      return;
    end
    place = (which - 8) / 6;
    early = pairs[(which - 8) % 6][0];
    late = pairs[(which - 8) % 6][1];
    if (place == 0) begin
      send_stamped(delay, HOST0, BIRSP_S, slot_address(bank, 100 + serial % 28, 1000 + 4 * serial), base + 16'h4000);
    end else begin
      send_stamped(delay, HOST0, BIRSP_S, slot_address(bank, 100 + serial % 28, 1000 + 4 * serial), base);
      send_stamped(delay, HOST1, BIRSP_S, slot_address(bank, 100 + (serial + 7) % 28, 1001 + 4 * serial), base + 16'h4000);
    end
    send_stamped(delay + 1, early, BIRSP_S, slot_address(bank, 100 + (serial + 14) % 28, 1002 + 4 * serial), base + 16'h8000);
    send_stamped(delay + 1, late, BIRSP_S, slot_address(bank, 100 + (serial + 21) % 28, 1003 + 4 * serial), base);
  endfunction

  //--------------------------------------------------------------------------
  // order: timestamp order across the directions (R11, C1), ties, wrap, forwarding
  //--------------------------------------------------------------------------
  task automatic test_order();
    logic [45:0] address;
    logic [45:0] other;
    logic [45:0] writes[4];
    logic [45:0] pool[6];
    int codes[15];
    int fill;
    int mark;
    int code;
    int lane;
    int serial;
    longint drops[8];
    logic [45:0] target;
    clear_marks();

    // A BIConflict stamped one before a MemData that arrived a cycle earlier, with
    // a snoop and then a read pending: no rule 4 in either order.
    address = slot_address(5, 80, 1);
    mark = model.log.size();
    send(2, DEVICE0, BISNP_INV, address);
    send(6, HOST0, MEM_RD, address);
    send(20, DEVICE0, MEM_DATA, address, 1);
    send(21, HOST0, BI_CONFLICT, address, -1);
    send(40, DEVICE0, BI_CONFLICT_ACK, address);
    send(50, HOST0, BIRSP_I, address);
    wait_cycles(80);
    expect_logged(mark, -1, -1, 0, 0, "BIConflict one cycle behind an older-stamped completion, empty queue");

    // The same skew where the order shows: a BIConflictAck stamped after the
    // BIConflict arrives a cycle before it, and would fail rule 5 if applied first.
    address = slot_address(5, 81, 1);
    mark = model.log.size();
    send(2, DEVICE0, BISNP_INV, address);
    send(6, HOST0, MEM_RD, address);
    send(10, DEVICE0, MEM_DATA, address);
    send(20, DEVICE0, BI_CONFLICT_ACK, address, 1);
    send(21, HOST0, BI_CONFLICT, address, -1);
    send(40, HOST0, BIRSP_I, address);
    wait_cycles(70);
    expect_logged(mark, -1, -1, 0, 0, "BIConflict one cycle behind an older-stamped BIConflictAck, empty queue");

    // the same skew behind as many other headers as the queue holds
    address = slot_address(6, 80, 1);
    for (int i = 0; i < 4; i++)
      writes[i] = slot_address(6, 81 + i, 1);
    fill = QUEUE_DEPTH - 1 < 3 ? QUEUE_DEPTH - 1 : 3;
    mark = model.log.size();
    for (int i = 0; i < fill; i++)
      send(2, 1 + i, MEM_WR, writes[i]);
    send(3, HOST0, MEM_RD, address);
    send(4, DEVICE0, BISNP_INV, address, -2);
    send(30, HOST0, BIRSP_S, address);
    for (int i = 0; i < fill; i++)
      send(31 + i, DEVICE1, CMP, writes[i]);
    send(40, DEVICE0, MEM_DATA, address);
    wait_cycles(80);
    expect_logged(mark, -1, -1, 0, 0, "BISnp one cycle behind a younger MemRd in a contended queue");

    // same cycle: the older device header goes first
    address = slot_address(7, 80, 1);
    mark = model.log.size();
    send(2, HOST0, MEM_RD, address);
    send(2, DEVICE0, BISNP_INV, address, -1);
    send(20, HOST1, BIRSP_S, address);
    send(30, DEVICE1, MEM_DATA, address);
    wait_cycles(60);
    expect_logged(mark, -1, -1, 0, 0, "older device header in the same cycle");

    // equal stamps keep lane order, so the snoop meets the read: rule 6
    address = slot_address(4, 80, 1);
    mark = model.log.size();
    send(2, HOST0, MEM_RD, address);
    send(2, DEVICE0, BISNP_INV, address);
    send(20, HOST1, BIRSP_S, address);
    send(30, DEVICE1, MEM_DATA, address);
    wait_cycles(60);
    expect_logged(mark, KIND_VIOLATION, 4, 1, 1, "equal stamps in lane order");

    // two cycles late is checked in arrival order: rule 6
    address = slot_address(3, 80, 1);
    mark = model.log.size();
    send(2, HOST0, MEM_RD, address);
    send(4, DEVICE0, BISNP_INV, address, -3);
    send(20, HOST1, BIRSP_S, address);
    send(30, DEVICE1, MEM_DATA, address);
    wait_cycles(60);
    expect_logged(mark, KIND_VIOLATION, 3, 1, 1, "older header two cycles late");

    // serial order across the wrap of the timestamp
    address = slot_address(2, 80, 1);
    mark = model.log.size();
    send_stamped(2, HOST0, MEM_RD, address, 16'h0000);
    send_stamped(3, DEVICE0, BISNP_INV, address, 16'hFFFF);
    send(20, HOST1, BIRSP_S, address);
    send(30, DEVICE1, MEM_DATA, address);
    wait_cycles(60);
    expect_logged(mark, -1, -1, 0, 0, "stamps across the wrap");

    // back-to-back headers to one address, then to two addresses in turn
    codes = '{MEM_RD, MEM_RD, MEM_DATA, MEM_DATA, MEM_DATA, BISNP_INV, BI_CONFLICT, BIRSP_S, BISNP_CUR, BISNP_CUR, BIRSP_E, MEM_WR,
              CMP, CMP, BI_CONFLICT_ACK};
    address = slot_address(1, 82, 1);
    other = slot_address(1, 83, 1);
    mark = model.log.size();
    for (int i = 0; i < 15; i++)
      send(2 + i, HOST0, codes[i], address);
    for (int i = 0; i < 15; i++) begin
      send(30 + 2 * i, HOST1, codes[i], address);
      send(31 + 2 * i, HOST1, codes[i], other);
    end
    wait_cycles(100);
    expect_logged(mark, KIND_VIOLATION, 1, 15, 15, "back-to-back headers to one bank");

    bank_order_traces();

    // Every insertion case in every bank, five cycles apart so that no record is
    // lost. Each bank drops 30 headers: one in each case with a second waiting
    // header or three arrivals, and the younger arrival of each pair.
    mark = model.log.size();
    for (int bank = 0; bank < 8; bank++)
      drops[bank] = model.bank_counter(bank, 2);
    serial = 0;
    for (int which = 0; which < 28; which++)
      for (int bank = 0; bank < 8; bank++) begin
        queue_case(bank, which, 2 + 5 * serial, serial);
        serial++;
      end
    wait_cycles(5 * serial + 60);
    for (int bank = 0; bank < 8; bank++)
      if (model.bank_counter(bank, 2) - drops[bank] != 30)
        bench_fail($sformatf("insertion cases: the model drops %0d headers in bank %0d, the test intends 30",
                             model.bank_counter(bank, 2) - drops[bank], bank));
    expect_logged(mark, KIND_QUEUE_OVERFLOW, -1, 192, 192, "insertion cases");

    // Random headers to six addresses in two banks, two of them on one slot,
    // with the device lanes up to a cycle late: sorting, forwarding, drops.
    pool[0] = slot_address(0, 90, 1);
    pool[1] = slot_address(0, 90, 2);
    pool[2] = slot_address(0, 91, 1);
    pool[3] = slot_address(3, 90, 1);
    pool[4] = slot_address(3, 91, 1);
    pool[5] = slot_address(3, 92, 1);
    mark = model.log.size();
    for (int cycle = 0; cycle < 400; cycle++) begin
      for (lane = 0; lane < 4; lane++) begin
        if (!random.chance(15))
          continue;
        target = pool[random.below(6)];
        case (random.below(11))
          0: code = MEM_RD;
          1: code = MEM_WR;
          2: code = MEM_DATA;
          3: code = CMP;
          4: code = BISNP_CUR;
          5: code = BISNP_INV;
          6: code = BIRSP_S;
          7: code = BIRSP_E;
          8: code = BI_CONFLICT;
          9: code = BI_CONFLICT_ACK;
          default: code = NO_OPERATION;
        endcase
        if (code == MEM_DATA && model.set_count[set_of(target)] > 8)
          code = MEM_RD;
        send(1, lane, code, target, lane >= 2 ? -random.below(2) : 0);
      end
      wait_cycles(1);
    end
    wait_cycles(60);
    expect_logged(mark, -1, -1, 40, 1000, "random headers on six addresses");
    note($sformatf("random order phase: %0d records predicted, %0d queue overflows", model.log.size() - mark,
                   model.logged(mark, KIND_QUEUE_OVERFLOW, -1)));
  endtask

  // Two counterexamples of the bank model on idle slots of bank 1. A MemData
  // stamped one before a MemRd that arrived a cycle earlier is checked first
  // and raises rule 0, and the read stays pending (bank_no_wait). A MemData two
  // cycles behind its MemRd completes it, so only a second MemData raises rule 0
  // (bank_no_forward_two).
  task automatic bank_order_traces();
    logic [45:0] address;
    logic [127:0] records[$];
    longint start;
    int mark;

    address = slot_address(1, 96, 1);
    expect_clean_slot(address, "bank_no_wait");
    start = core_cycle + 2;
    mark = model.log.size();
    send(2, HOST0, MEM_RD, address);
    send(3, DEVICE0, MEM_DATA, address, -2);
    wait_cycles(40);
    records.push_back(bank_record(KIND_VIOLATION, 0, MEM_DATA, address, start - 1, entry_detail(0, 0, 0, 0, 0, 0)));
    expect_records(mark, 1, records, "bank_no_wait");
    expect_logged(mark, -1, -1, 1, 1, "bank_no_wait");

    // the pending read completes without a record
    mark = model.log.size();
    send(2, DEVICE0, MEM_DATA, address);
    wait_cycles(40);
    expect_logged(mark, -1, -1, 0, 0, "completion of the read left by bank_no_wait");

    address = slot_address(1, 97, 1);
    expect_clean_slot(address, "bank_no_forward_two");
    start = core_cycle + 2;
    mark = model.log.size();
    records.delete();
    send(2, HOST0, MEM_RD, address);
    send(4, DEVICE0, MEM_DATA, address);
    send(22, DEVICE0, MEM_DATA, address);
    wait_cycles(60);
    records.push_back(bank_record(KIND_VIOLATION, 0, MEM_DATA, address, start + 20, entry_detail(0, 0, 0, 0, 0, 0)));
    expect_records(mark, 1, records, "bank_no_forward_two");
    expect_logged(mark, -1, -1, 1, 1, "bank_no_forward_two");
  endtask

  // Two counterexamples of the bank model that lose an untracked mark. Both
  // are written for a queue depth of 2, with the rules and the lifetime at
  // their reset values, on slots of bank 1 that hold no entry and no mark.
  // bank_clear_wins: the MemData dropped at cycle 2 marks the slot while the
  // MemData of cycle 1 reads it. bank_clear_at_write: the MemData dropped at
  // cycle 3 marks the slot while the MemRd of that cycle waits, and the mark
  // must outlive the MemRd's write-back until the MemData of cycle 20.
  task automatic bank_mark_traces();
    logic [45:0] address;
    logic [45:0] other;
    logic [127:0] records[$];
    longint start;
    int mark;
    if (QUEUE_DEPTH != 2)
      bench_fail($sformatf("the mark traces are written for a queue depth of 2, the bench has %0d", QUEUE_DEPTH));
    program_settings(RESET_RULE_ENABLE, station_capacity, RESET_UNTRACKED_LIFETIME);

    address = slot_address(1, 96, 1);
    expect_clean_slot(address, "bank_clear_wins");
    start = core_cycle + 2;
    mark = model.log.size();
    send(2, DEVICE0, MEM_DATA, address);
    send(3, DEVICE0, MEM_DATA, address);
    send(4, HOST0, MEM_RD, address);
    send(4, DEVICE0, MEM_DATA, address);
    wait_cycles(40);
    records.push_back(overflow_record(1, 1));
    records.push_back(bank_record(KIND_VIOLATION, 0, MEM_DATA, address, start, entry_detail(0, 0, 0, 0, 0, 0)));
    records.push_back(bank_record(KIND_UNTRACKED, 0, MEM_DATA, address, start + 1, entry_detail(0, 0, 0, 0, 0, 1)));
    expect_records(mark, 1, records, "bank_clear_wins");
    expect_logged(mark, -1, -1, 3, 3, "bank_clear_wins");

    address = slot_address(1, 98, 1);
    other = slot_address(1, 99, 1);
    expect_clean_slot(address, "bank_clear_at_write");
    expect_clean_slot(other, "bank_clear_at_write");
    start = core_cycle + 2;
    mark = model.log.size();
    records.delete();
    send(2, DEVICE0, MEM_DATA, address);
    send(4, DEVICE0, MEM_DATA, other);
    send(5, HOST0, MEM_RD, address);
    send(5, DEVICE0, MEM_DATA, address);
    send(12, DEVICE0, MEM_DATA, address);
    send(22, DEVICE0, MEM_DATA, address);
    wait_cycles(60);
    records.push_back(bank_record(KIND_VIOLATION, 0, MEM_DATA, address, start, entry_detail(0, 0, 0, 0, 0, 0)));
    records.push_back(overflow_record(1, 1));
    records.push_back(bank_record(KIND_VIOLATION, 0, MEM_DATA, other, start + 2, entry_detail(0, 0, 0, 0, 0, 0)));
    records.push_back(bank_record(KIND_UNTRACKED, 0, MEM_DATA, address, start + 20, entry_detail(0, 0, 0, 0, 0, 1)));
    expect_records(mark, 1, records, "bank_clear_at_write");
    expect_logged(mark, -1, -1, 4, 4, "bank_clear_at_write");
  endtask

  // A flow waits on a slot while another flow opens and closes on the slot
  // with the same low four index bits one group of 16 slots further on. The
  // waiting flow must still be found when its MemData comes. This runs in
  // every bank with the waiting slot in each of the four upper groups.
  task automatic slot_group_traces();
    logic [45:0] waiting[8];
    logic [45:0] passing[8];
    int mark;
    for (int group = 4; group < 8; group++) begin
      mark = model.log.size();
      for (int bank = 0; bank < 8; bank++) begin
        waiting[bank] = slot_address(bank, 16 * group + 13, 1);
        passing[bank] = slot_address(bank, 16 * (4 + (group - 3) % 4) + 13, 1);
        expect_clean_slot(waiting[bank], "slot groups");
        expect_clean_slot(passing[bank], "slot groups");
        send(2 + bank / 2, HOST0 + bank % 2, MEM_RD, waiting[bank]);
        send(12 + bank / 2, HOST0 + bank % 2, MEM_RD, passing[bank]);
        send(22 + bank / 2, DEVICE0 + bank % 2, MEM_DATA, passing[bank]);
        send(32 + bank / 2, DEVICE0 + bank % 2, MEM_DATA, waiting[bank]);
      end
      wait_cycles(60);
      expect_logged(mark, -1, -1, 0, 0, $sformatf("slot groups, waiting flows in group %0d", group));
    end
  endtask

  //--------------------------------------------------------------------------
  // untracked: drops, conflicts and saturation (R7), and the mark's lifetime (C2)
  //--------------------------------------------------------------------------
  task automatic test_untracked();
    logic [45:0] address;
    logic [45:0] other;
    logic [45:0] third;
    logic [45:0] fourth;
    logic [45:0] writes[4];
    logic [45:0] fillers[3];
    int mark;
    int found;
    int fill;
    clear_marks();
    bank_mark_traces();
    slot_group_traces();

    // A MemData dropped by a full queue; the legal BIRspI that follows is
    // untracked. The MemData is the youngest header, on the last lane.
    address = slot_address(2, 90, 1);
    for (int i = 0; i < 4; i++)
      writes[i] = slot_address(2, 91 + i, 1);
    for (int i = 0; i < 3; i++)
      fillers[i] = slot_address(2, 95 + i, 1);
    fill = QUEUE_DEPTH < 4 ? QUEUE_DEPTH : 4;
    mark = model.log.size();
    send(2, HOST0, MEM_RD, address);
    for (int i = 0; i < fill; i++)
      send(20, i, MEM_WR, writes[i]);
    send(21, HOST0, NO_OPERATION, fillers[0]);
    send(21, HOST1, NO_OPERATION, fillers[1]);
    send(21, DEVICE0, NO_OPERATION, fillers[2]);
    send(21, DEVICE1, MEM_DATA, address);
    send(50, DEVICE0, BISNP_INV, address);
    send(60, HOST0, BIRSP_I, address);
    for (int i = 0; i < fill; i++)
      send(70 + i, DEVICE0, CMP, writes[i]);
    wait_cycles(110);
    expect_logged(mark, KIND_QUEUE_OVERFLOW, 2, 1, 1, "a full queue and four more headers to bank 2");
    found = 0;
    for (int i = mark; i < model.log.size(); i++)
      if (record_kind(model.log[i].record) == KIND_QUEUE_OVERFLOW && model.log[i].record[15:0] == 16'(fill + 4 - QUEUE_DEPTH))
        found++;
    if (found != 1)
      bench_fail("the burst should drop the youngest headers of its second cycle, the MemData among them");
    expect_logged(mark, KIND_UNTRACKED, 2, 1, 1, "BIRspI after the dropped MemData");
    expect_logged(mark, KIND_VIOLATION, -1, 0, 0, "legal traffic after a drop");

    // a table conflict, then the completions of both flows
    address = slot_address(3, 90, 1);
    other = slot_address(3, 90, 2);
    third = slot_address(3, 90, 3);
    mark = model.log.size();
    send(2, HOST0, MEM_RD, address);
    send(10, HOST0, MEM_RD, other);
    send(20, DEVICE0, MEM_DATA, other);
    send(30, DEVICE0, MEM_DATA, address);
    send(40, HOST0, MEM_WR, third);
    send(50, DEVICE0, CMP, third);
    wait_cycles(80);
    expect_logged(mark, KIND_TABLE_CONFLICT, 3, 1, 1, "second address on an occupied slot");
    expect_logged(mark, KIND_UNTRACKED, 3, 2, 2, "completions of the refused and the displaced flow");
    expect_logged(mark, KIND_VIOLATION, -1, 0, 0, "legal traffic after a table conflict");

    // saturated read and write counts
    address = slot_address(6, 90, 1);
    other = slot_address(7, 90, 1);
    mark = model.log.size();
    for (int i = 0; i < 8; i++) begin
      send(2 + i, HOST0, MEM_RD, address);
      send(2 + i, HOST1, MEM_WR, other);
      send(20 + i, DEVICE0, MEM_DATA, address);
      send(20 + i, DEVICE1, CMP, other);
    end
    wait_cycles(60);
    expect_logged(mark, KIND_SATURATED, -1, 2, 2, "eighth read and eighth write");
    expect_logged(mark, KIND_UNTRACKED, -1, 2, 2, "eighth MemData and eighth Cmp");
    expect_logged(mark, KIND_VIOLATION, -1, 0, 0, "legal traffic on saturated counts");

    // A burst drops a header to a slot whose read is in flight at every stage.
    // The mark waits for the next header to the slot, so the BIRspS is untracked.
    for (int distance = 0; distance < 5; distance++) begin
      address = slot_address(1, 100 + distance, 1);
      mark = model.log.size();
      send(10 - distance, HOST0, MEM_RD, address);
      for (int lane = distance == 0 ? 1 : 0; lane < 4; lane++)
        send(10, lane, NO_OPERATION, slot_address(1, 110 + lane, 1));
      for (int lane = 0; lane < 3; lane++)
        send(11, lane, NO_OPERATION, slot_address(1, 114 + lane, 1));
      send(11, DEVICE1, BISNP_CUR, address);
      send(40, HOST1, BIRSP_S, address);
      wait_cycles(80);
      expect_logged(mark, KIND_VIOLATION, -1, 0, 0, $sformatf("drop %0d cycles behind a read to its slot", distance));
      expect_at(mark, address, 1, 1, $sformatf("drop %0d cycles behind a read to its slot", distance));
      expect_logged(mark, KIND_UNTRACKED, 1, 1, 1, $sformatf("drop %0d cycles behind a read to its slot", distance));
    end

    // Drops at every edge while violations issue from the same bank: each drop
    // marks only its own slot, so they stay violations.
    mark = model.log.size();
    for (int lane = 0; lane < fill; lane++)
      send(2, lane, BIRSP_S, slot_address(3, 100 + lane, 1));
    for (int step = 1; step <= 4; step++)
      for (int lane = 0; lane < 4; lane++)
        send(2 + step, lane, NO_OPERATION, slot_address(3, 104 + 4 * step + lane, 1));
    wait_cycles(60);
    expect_logged(mark, KIND_VIOLATION, 3, fill, fill, "violations issued while the queue drops");
    expect_logged(mark, KIND_UNTRACKED, 3, 0, 0, "violations issued while the queue drops");
    expect_logged(mark, KIND_QUEUE_OVERFLOW, 3, 1, 8, "violations issued while the queue drops");

    // The mark's time restarts on a read and on a takeover (lifetime 2 coarse steps).
    program_settings(station_rule_enable, station_capacity, 8'd2);
    address = slot_address(4, 100, 1);
    other = slot_address(4, 100, 2);
    third = slot_address(5, 100, 1);
    fourth = slot_address(5, 100, 2);
    for (int step = 0; step < 4; step++) begin
      while (model.coarse_phase(core_cycle) != 400)
        wait_cycles(1);
      mark = model.log.size();
      case (step)
        0: begin
          send(1, HOST0, MEM_RD, address);
          send(10, HOST0, MEM_RD, other);
          send(1, HOST1, MEM_RD, third);
          send(10, HOST1, MEM_RD, fourth);
        end
        1: begin
          send(1, HOST0, MEM_RD, address);
          send(1, HOST1, BIRSP_S, fourth);
        end
        default: begin
          send(1, DEVICE0, MEM_DATA, address);
          send(1, HOST1, BIRSP_S, fourth);
        end
      endcase
      wait_cycles(40);
      case (step)
        0: expect_logged(mark, KIND_TABLE_CONFLICT, -1, 2, 2, "conflicts that mark two slots");
        1: expect_logged(mark, KIND_UNTRACKED, 5, 1, 1, "takeover of a marked slot");
        2: begin
          expect_logged(mark, KIND_VIOLATION, -1, 0, 0, "one coarse step after the renewal");
          expect_logged(mark, KIND_UNTRACKED, 5, 1, 1, "one coarse step after the takeover");
        end
        default: expect_logged(mark, KIND_VIOLATION, -1, 2, 2, "two coarse steps after the renewal: the marks have expired");
      endcase
    end
    program_settings(station_rule_enable, station_capacity, RESET_UNTRACKED_LIFETIME);
  endtask

  // a word for a merge burst that the burst does not use yet
  function automatic int unused_word(int words[$]);
    int word;
    bit taken;
    word = random.between(128, 199);
    for (int step = 0; step < 72; step++) begin
      taken = 0;
      foreach (words[i])
        if (words[i] == word)
          taken = 1;
      if (!taken)
        return word;
      word = word == 199 ? 128 : word + 1;
    end
    return word;
  endfunction

  // One burst of grants through the snoop-filter merge buffer, then the same
  // lines given up again with BIRspI. A burst holds one to three cycles of
  // grants and at most eight words, so the buffer never fills. A lane either
  // leads a new word or joins a word that was new in the cycle before, which
  // adds changes to an entry that is still waiting. Up to two sets, of words
  // on different tables, get a second grant, and with the capacity at 1 each
  // gives one capacity record, merged or not. Each header of a cycle goes to
  // its own bank, so no queue drops.
  //
  // With a target of 0 to 15, the burst instead aims a second grant at entry
  // target / 2 and set half target % 2 of the buffer, which fills from entry 0
  // in lane order: the target word is new after target / 2 others, and a lane
  // joins its set in the next cycle.
  task automatic merge_burst(int target, output int doubled);
    int words[$];
    int fresh[$];
    int previous[$];
    int grants[int];
    int given[$];
    int plan_cycle[$];
    int plan_lane[$];
    int plan_set[$];
    int cycles;
    int word;
    int set;
    int lane;
    int delay;
    int double_table;
    int ahead;
    doubled = 0;
    double_table = -1;

    if (target >= 0) begin
      ahead = target / 2;
      for (int i = 0; i <= ahead; i++) begin
        word = unused_word(words);
        words.push_back(word);
        set = i == ahead ? 2 * word + target % 2 : 2 * word + random.below(2);
        plan_cycle.push_back(i / 4);
        plan_lane.push_back(i % 4);
        plan_set.push_back(set);
      end
      plan_cycle.push_back(ahead / 4 + 1);
      plan_lane.push_back(0);
      plan_set.push_back(set);
      doubled = 1;
    end else begin
      cycles = random.between(1, 3);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        previous = fresh;
        fresh.delete();
        for (lane = 0; lane < 4; lane++) begin
          if (!random.chance(85))
            continue;
          if (previous.size() > 0 && random.chance(50)) begin
            word = previous[random.below(previous.size())];
            set = 2 * word + random.below(2);
            if (grants.exists(set) && (grants[set] >= 2 || doubled >= 2 || double_table == int'(^8'(word))))
              set = set ^ 1;
            if (grants.exists(set) && (grants[set] >= 2 || doubled >= 2 || double_table == int'(^8'(word))))
              continue;
          end else begin
            if (words.size() >= 8)
              continue;
            word = unused_word(words);
            words.push_back(word);
            fresh.push_back(word);
            set = 2 * word + random.below(2);
          end
          if (grants.exists(set)) begin
            grants[set]++;
            doubled++;
            double_table = int'(^8'(word));
          end else begin
            grants[set] = 1;
          end
          plan_cycle.push_back(cycle);
          plan_lane.push_back(lane);
          plan_set.push_back(set);
        end
      end
    end

    delay = 0;
    foreach (plan_set[i]) begin
      send(2 + plan_cycle[i], plan_lane[i], MEM_DATA, set_bank_address(plan_set[i], (2 * plan_lane[i] + plan_cycle[i]) % 8));
      given.push_back(plan_set[i]);
      if (plan_cycle[i] > delay)
        delay = plan_cycle[i];
    end
    wait_cycles(delay + 24);

    // The same lines given up, one word in a cycle. A word's changes spread over
    // cycles could find its entry leaving and take a second one, and so fill
    // the buffer with fewer than eight words.
    delay = 2;
    foreach (words[i]) begin
      lane = 0;
      foreach (given[j])
        if (given[j] / 2 == words[i]) begin
          send(delay, lane, BIRSP_I, set_bank_address(given[j], (2 * lane + delay) % 8));
          lane++;
        end
      delay++;
    end
    wait_cycles(delay + 20);
  endtask

  //--------------------------------------------------------------------------
  // snoop: R3, R4, C5 probes, R5 capacity under traffic, R2 strided reads
  //--------------------------------------------------------------------------
  task automatic test_snoop();
    bfc_expected widened;
    int mark;
    int lines[$];
    int rate;
    int stride;
    int words;
    longint grant_start;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] value;
    logic [7:0] enables;
    int doubles;
    int doubled;
    logic [45:0] saturating[4];
    logic [7:0] lifetime;

    // the two sets of one word granted in the first two cycles after a core reset
    core_reset_request = 20;
    wait_cycles(1);
    put_header(core_reset_end, DEVICE0, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, set_address(400, 0), 16'(core_reset_end)));
    put_header(core_reset_end + 1, DEVICE0, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, set_address(401, 0), 16'(core_reset_end + 1)));
    put_header(core_reset_end + 3, DEVICE0, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, set_address(402, 0), 16'(core_reset_end + 3)));
    put_header(core_reset_end + 3, DEVICE1, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, set_address(403, 0), 16'(core_reset_end + 3)));
    wait_cycles(60);
    wait_settings();
    for (int set = 400; set < 404; set++)
      probe(set);

    // empty set before and after the history clear
    mark = model.log.size();
    evict_lines(410, 0, 1);
    expect_logged(mark, KIND_SNOOP_UNKNOWN, 8, 1, 1, "invalidation of an empty set after a core reset");
    ring_write(REGISTER_SNOOP_HISTORY_CLEAR, 32'd0);
    mark = model.log.size();
    evict_lines(412, 0, 1);
    expect_logged(mark, KIND_SNOOP_EMPTY, 8, 1, 1, "invalidation of an empty set after the history clear");

    // an invalidation and then a grant on an empty set, in one cycle and in consecutive cycles
    mark = model.log.size();
    send(2, HOST0, MEM_RD, set_address(416, 1));
    send(12, HOST0, MEM_CLN_EVCT, set_address(416, 0));
    send(12, DEVICE0, MEM_DATA, set_address(416, 1));
    send(20, DEVICE1, CMP, set_address(416, 0));
    wait_cycles(40);
    expect_logged(mark, KIND_SNOOP_EMPTY, 8, 1, 1, "invalidation then grant in one cycle");
    mark = model.log.size();
    send(2, HOST0, MEM_RD, set_address(414, 1));
    send(12, HOST0, MEM_CLN_EVCT, set_address(414, 0));
    send(13, DEVICE0, MEM_DATA, set_address(414, 1));
    send(20, DEVICE1, CMP, set_address(414, 0));
    wait_cycles(15);
    widened = model.last_snoop_record(414);
    if (widened == null) begin
      bench_fail("no empty-set record predicted for set 414");
    end else begin
      model.add_option(widened.count_options, 1);
      model.add_option(widened.peak_options, 1);
    end
    wait_cycles(30);
    expect_logged(mark, KIND_SNOOP_EMPTY, 8, 1, 1, "invalidation then grant in consecutive cycles");

    // capacity 4: a grant and an invalidation of a set at capacity
    program_settings(station_rule_enable, 16'd4, station_lifetime);
    grant_lines(420, 0, 4);
    mark = model.log.size();
    send(2, HOST0, MEM_RD, set_address(420, 4));
    send(20, HOST0, MEM_DATA, set_address(420, 4));
    send(20, HOST1, MEM_CLN_EVCT, set_address(420, 0));
    send(30, DEVICE1, CMP, set_address(420, 0));
    wait_cycles(60);
    expect_logged(mark, KIND_SNOOP_CAPACITY, 8, 1, 1, "grant and invalidation of a full set in one cycle");
    probe(420);

    // the same in consecutive cycles, where the two may or may not be merged
    grant_lines(424, 0, 4);
    mark = model.log.size();
    send(2, HOST0, MEM_RD, set_address(424, 4));
    send(20, DEVICE0, MEM_DATA, set_address(424, 4));
    send(21, HOST1, MEM_CLN_EVCT, set_address(424, 0));
    send(30, DEVICE1, CMP, set_address(424, 0));
    wait_cycles(23);
    foreach (model.snoop_expected[i])
      if (int'(model.snoop_expected[i].record[62:54]) == 424)
        model.add_option(model.snoop_expected[i].count_options, 4);
    wait_cycles(40);
    expect_logged(mark, KIND_SNOOP_CAPACITY, 8, 1, 1, "grant and invalidation of a full set in consecutive cycles");
    probe(424);

    // a fifth grant alone, then an invalidation back to the capacity
    grant_lines(422, 0, 5);
    evict_lines(422, 0, 1);
    probe(422);

    // high-water mark through the probe: up to 12, down to 3
    program_settings(station_rule_enable, RESET_SNOOP_CAPACITY, station_lifetime);
    for (int i = 0; i < 12; i++)
      send(2 + i, HOST0, MEM_RD, set_address(430, i));
    for (int group = 0; group < 4; group++)
      for (int lane = 0; lane < 3; lane++)
        send(20 + 6 * group, lane, MEM_DATA, set_address(430, 3 * group + lane));
    wait_cycles(70);
    probe(430);
    for (int group = 0; group < 3; group++)
      for (int lane = 0; lane < 3; lane++) begin
        send(2 + 6 * group, lane, MEM_CLN_EVCT, set_address(430, 3 * group + lane));
        send(30 + 6 * group, lane, CMP, set_address(430, 3 * group + lane));
      end
    wait_cycles(70);
    probe(430);

    // Merge-buffer bursts with the rules off, so that only the snoop filter
    // raises records, and a capacity of 1, so that a wrong peak shows.
    enables = station_rule_enable;
    program_settings(8'h00, 16'd1, station_lifetime);
    for (int set = 256; set < 400; set++)
      if (model.set_count[set] != 0)
        bench_fail($sformatf("set %0d is not empty before the merge-buffer bursts", set));
    mark = model.log.size();
    doubles = 0;
    for (int burst = 0; burst < 166; burst++) begin
      merge_burst(burst < 16 ? burst : -1, doubled);
      doubles += doubled;
    end
    drain();
    expect_logged(mark, KIND_SNOOP_CAPACITY, 8, doubles, doubles, "merge-buffer bursts");
    expect_logged(mark, -1, -1, doubles, doubles, "merge-buffer bursts");
    program_settings(enables, RESET_SNOOP_CAPACITY, station_lifetime);

    // capacity rewritten under traffic, 0x0100 to 0x00FF and back: no capacity record
    program_settings(station_rule_enable, 16'h0100, station_lifetime);
    mark = model.log.size();
    background(60, 10);
    wait_cycles(300);
    ring_write(REGISTER_SNOOP_CAPACITY, 32'h00FF);
    wait_cycles(300);
    ring_write(REGISTER_SNOOP_CAPACITY, 32'h0100);
    wait_cycles(200);
    ring_write(REGISTER_SNOOP_CAPACITY, 32'h00FF);
    wait_cycles(300);
    stop_traffic();
    drain();
    expect_logged(mark, KIND_SNOOP_CAPACITY, -1, 0, 0, "capacity rewritten under traffic");
    ring_read(REGISTER_SNOOP_CAPACITY, value);

    // Strided grants. Two words per cycle spread over both tables must not drop:
    // two per cycle on every other line or four lines apart, four per cycle on
    // consecutive lines. Two per cycle three lines apart drops about one change in
    // six by the specification, and three or four words per cycle are beyond
    // the loss-free rate.
    program_settings(station_rule_enable, RESET_SNOOP_CAPACITY, station_lifetime);
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin rate = 2; stride = 2; end
        1: begin rate = 4; stride = 1; end
        2: begin rate = 2; stride = 4; end
        3: begin rate = 2; stride = 3; end
        4: begin rate = 3; stride = 2; end
        default: begin rate = 4; stride = 2; end
      endcase
      lines.delete();
      for (int group = 0; group < 48; group++)
        for (int i = 0; i < rate; i++)
          lines.push_back(stride * (rate * group + i));
      words = 0;
      for (int i = 0; i < rate; i++)
        if (i == 0 || lines[i] / 2 != lines[i - 1] / 2)
          words++;
      ring_read(8'h81, drops_before);
      foreach (lines[i])
        send(1 + i / rate, i % rate, MEM_RD, address_of(36'd0, 10'(lines[i])));
      wait_cycles(lines.size() / rate + 12);
      if (phase >= 3) begin
        scoreboard.snoop_drops_allowed = 1;
        model.drops_possible = 1;
        model.changes_uncertain = 1;
      end
      scoreboard.first_overflow = -1;
      grant_start = core_cycle + 1;
      foreach (lines[i])
        send(1 + i / rate, i % rate, MEM_DATA, address_of(36'd0, 10'(lines[i])));
      wait_cycles(48 + 80);
      drain();
      model.drops_possible = 0;
      ring_read(8'h81, drops_after);
      note($sformatf("snoop filter, %0d grants per cycle %0d lines apart, %0d words per cycle: %0d of %0d changes dropped, first overflow record %0d cycles after the first grant",
                     rate, stride, words, drops_after - drops_before, lines.size(),
                     scoreboard.first_overflow < 0 ? -1 : scoreboard.first_overflow - grant_start));
      if (phase >= 4 && drops_after == drops_before)
        bench_fail($sformatf("no snoop-filter overflow at %0d words per cycle", words));
    end

    // A set granted past the stop at 65,535, four grants in every cycle, with
    // the capacity at 65,535: no peak is above it, so no capacity record. The
    // rules are off, so that the banks raise nothing, and marks never expire
    // during the 16,400 cycles.
    enables = station_rule_enable;
    lifetime = station_lifetime;
    program_settings(8'h00, 16'hFFFF, 8'd0);
    for (int lane = 0; lane < 4; lane++)
      saturating[lane] = set_bank_address(470, lane);
    mark = model.log.size();
    for (int i = 0; i < 16400; i++)
      for (int lane = 0; lane < 4; lane++)
        send(2 + i, lane, MEM_DATA, saturating[lane]);
    wait_cycles(16400 + 20);
    drain();
    expect_logged(mark, KIND_SNOOP_CAPACITY, -1, 0, 0, "grants past the stop at 65,535 with the capacity at 65,535");
    probe(470);
    program_settings(enables, RESET_SNOOP_CAPACITY, lifetime);
  endtask

  //--------------------------------------------------------------------------
  // ring: registers, back-to-back and mixed requests, a full ring (R10)
  //--------------------------------------------------------------------------
  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] answer;
    logic [3:0] other;
    logic [7:0] unknown[8];
    int first;
    int second;
    int busy;
    background(50, 10);
    other = ring_station_id ^ 4'h3;

    // ring-domain registers
    ring_read(REGISTER_RULE_ENABLE, value);
    ring_read(REGISTER_SNOOP_CAPACITY, value);
    ring_read(REGISTER_UNTRACKED_LIFETIME, value);
    ring_write(REGISTER_RULE_ENABLE, 32'h0000_01FF);
    ring_read(REGISTER_RULE_ENABLE, value);
    ring_write(REGISTER_SNOOP_CAPACITY, 32'h0000_0020);
    ring_write(REGISTER_UNTRACKED_LIFETIME, 32'h0000_0030);
    ring_read(REGISTER_SNOOP_CAPACITY, value);
    ring_read(REGISTER_UNTRACKED_LIFETIME, value);
    wait_settings();
    expect_status(32'd0);
    program_settings(RESET_RULE_ENABLE, RESET_SNOOP_CAPACITY, RESET_UNTRACKED_LIFETIME);
    ring_request(COMMAND_WRITE, REGISTER_IDENTITY, 32'd1, answer);
    ring_request(COMMAND_WRITE, REGISTER_STATUS, 32'd1, answer);
    unknown = '{8'h05, 8'h3F, 8'h45, 8'h7D, 8'h84, 8'h8F, 8'h92, 8'hFF};
    foreach (unknown[i]) begin
      ring_request(COMMAND_READ, unknown[i], 32'd0, answer);
      if (answer[47:44] != COMMAND_ERROR)
        bench_fail($sformatf("unknown address %h answered %s", unknown[i], packet_text(answer)));
    end

    // back-to-back counter reads: the second is busy
    first = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h40, 32'd0));
    second = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h41, 32'd0));
    ring_await(second, answer);
    if (answer[47:44] != COMMAND_BUSY)
      bench_fail($sformatf("second counter read answered %s, expected busy", packet_text(answer)));
    ring_await(first, answer);

    // a counter read among packets for other stations
    first = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h48, 32'd0));
    void'(ring_post(make_packet(COMMAND_READ, other, 8'h40, 32'd0)));
    void'(ring_post(make_packet(COMMAND_WRITE, other, 8'h00, 32'd5)));
    void'(ring_post(make_packet(COMMAND_READ_ANSWER, other, 8'h41, 32'd77)));
    void'(ring_post(make_packet(COMMAND_READ_ANSWER, ring_station_id, 8'h42, 32'd88)));
    void'(ring_post(make_packet(COMMAND_BUSY, other, 8'h43, 32'd0)));
    void'(ring_post(make_packet(COMMAND_EMPTY, ring_station_id, 8'h00, 32'd0)));
    ring_post_empty(4);
    ring_await(first, answer);

    // A full ring: the answer must wait for the first empty slot. Requests for
    // this station in the meantime are served in their own slots.
    first = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h50, 32'd0));
    busy = 0;
    for (int i = 0; i < 25; i++) begin
      case (i % 5)
        0: void'(ring_post(make_packet(COMMAND_READ, other, 8'(i), 32'(i))));
        1: void'(ring_post(make_packet(COMMAND_READ, ring_station_id, REGISTER_IDENTITY, 32'd0)));
        2: void'(ring_post(make_packet(COMMAND_WRITE_ANSWER, other, 8'h01, 32'(i))));
        3: busy = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h58, 32'd0));
        default: void'(ring_post(make_packet(COMMAND_ERROR, other, 8'hFF, 32'(i))));
      endcase
    end
    ring_post_empty(3);
    ring_await(busy, answer);
    if (answer[47:44] != COMMAND_BUSY)
      bench_fail($sformatf("counter read while one is outstanding answered %s", packet_text(answer)));
    ring_await(first, answer);
    if (answer[47:44] != COMMAND_READ_ANSWER)
      bench_fail($sformatf("counter read on a full ring answered %s", packet_text(answer)));

    // probe, history clear, a write to a counter
    probe(300);
    ring_write(REGISTER_SNOOP_HISTORY_CLEAR, 32'h0000_0000);
    ring_request(COMMAND_WRITE, 8'h40, 32'd1, answer);
    if (answer[47:44] != COMMAND_ERROR)
      bench_fail($sformatf("write to a counter answered %s", packet_text(answer)));

    // every counter under traffic
    for (int bank = 0; bank < 8; bank++)
      for (int which = 0; which < 5; which++)
        ring_read(bank_counter_address(bank, which), value);
    for (int i = 0; i < 4; i++)
      ring_read(8'(8'h80 + i), value);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------
  // core reset alone: reset values until the reload (C3), untracked slots and
  // unknown history (C4), counters, accesses around the reset
  //--------------------------------------------------------------------------
  task automatic test_core_reset();
    logic [47:0] answer;
    logic [31:0] value;
    int id;
    int mark;

    program_settings(8'hF7, 16'd4, RESET_UNTRACKED_LIFETIME);
    ring_write(REGISTER_SNOOP_HISTORY_CLEAR, 32'd0);
    grant_lines(440, 0, 2);
    background(25, 3);
    wait_cycles(300);

    // reset in mid-traffic with the ring clock stopped, so that no reload can come
    wait_ring_cycles(1);
    ring_paused = 1;
    wait_cycles(30);
    mark = model.log.size();
    core_reset_request = 40;
    wait_cycles(1);
    send(5, HOST0, BIRSP_S, slot_address(0, 100, 1));
    send(6, DEVICE0, CMP, slot_address(1, 100, 1));
    put_header(core_reset_end - 1, HOST1, make_header(CHANNEL_NDR, OPCODE_CMP, slot_address(6, 100, 1), 16'(core_reset_end - 1)));
    put_header(core_reset_end, DEVICE0, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, set_address(450, 0), 16'(core_reset_end)));
    put_header(core_reset_end + 1, DEVICE0, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, set_address(451, 0), 16'(core_reset_end + 1)));
    while (core_cycle < core_reset_end + 2)
      wait_cycles(1);
    stop_traffic();
    drain();
    expect_at(mark, slot_address(0, 100, 1), 0, 0, "header during the reset");
    expect_at(mark, slot_address(1, 100, 1), 0, 0, "header during the reset");
    expect_at(mark, slot_address(6, 100, 1), 0, 0, "header sampled at the third edge after the release");
    expect_at(mark, set_address(450, 0), 1, 1, "header sampled at the fourth edge after the release");
    expect_logged(mark, KIND_UNTRACKED, -1, 2, 1000, "completions after the reset");
    expect_logged(mark, KIND_VIOLATION, -1, 0, 0, "completions after the reset");

    // reset values: rule 3 enabled, capacity 16
    mark = model.log.size();
    send(2, HOST0, BIRSP_S, slot_address(2, 100, 1));
    wait_cycles(40);
    expect_at(mark, slot_address(2, 100, 1), 1, 1, "response without snoop with the reset rule enables");
    mark = model.log.size();
    grant_lines(444, 0, 5);
    expect_logged(mark, KIND_SNOOP_CAPACITY, -1, 0, 0, "five grants with the reset capacity");

    // a line granted before the reset, given up after it: unknown history
    mark = model.log.size();
    evict_lines(440, 0, 1);
    expect_logged(mark, KIND_SNOOP_UNKNOWN, 8, 1, 1, "invalidation of a line granted before the reset");
    expect_logged(mark, KIND_SNOOP_EMPTY, 8, 0, 0, "invalidation of a line granted before the reset");

    // the ring runs again and reloads the programmed settings
    ring_paused = 0;
    wait_ring_cycles(2);
    wait_settings();
    expect_status(32'd0);
    mark = model.log.size();
    send(2, HOST0, BIRSP_S, slot_address(3, 100, 1));
    wait_cycles(40);
    expect_at(mark, slot_address(3, 100, 1), 0, 0, "response without snoop with rule 3 disabled again");
    grant_lines(446, 0, 5);
    expect_logged(mark, KIND_SNOOP_CAPACITY, 8, 1, 1, "fifth grant with capacity 4 again");
    for (int set = 450; set < 452; set++)
      probe(set);

    // One-cycle resets after an odd and an even number of further transfers.
    for (int round = 0; round < 2; round++) begin
      ring_write(REGISTER_SNOOP_CAPACITY, 32'(5 + round));
      wait_settings();
      core_reset_request = 1;
      wait_cycles(8);
      wait_settings();
      expect_status(32'd0);
      mark = model.log.size();
      send(2, HOST0, BIRSP_S, slot_address(4, 100 + round, 1));
      wait_cycles(40);
      grant_lines(452 + round, 0, 6 + round);
      expect_logged(mark, KIND_SNOOP_CAPACITY, 8, 1, 1, $sformatf("capacity %0d after a one-cycle core reset", 5 + round));
      expect_at(mark, slot_address(4, 100 + round, 1), 0, 0, "rule 3 stays disabled after a one-cycle core reset");
    end

    // a counter read outstanding when the core is reset is answered with error
    id = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h40, 32'd0));
    while (!ring_sent.sent || ring_sent.id != id)
      @(ring_tick);
    #(ring_period_ns / 2.0 + 0.1);
    core_reset_request = 400;
    ring_await(id, answer);
    if (answer[47:44] != COMMAND_ERROR)
      bench_fail($sformatf("request outstanding at the core reset answered %s", packet_text(answer)));

    // during the reset: error for core-domain requests, STATUS shows the reset
    wait_ring_cycles(4);
    ring_request(COMMAND_READ, 8'h48, 32'd0, answer);
    if (answer[47:44] != COMMAND_ERROR)
      bench_fail($sformatf("counter read during the core reset answered %s", packet_text(answer)));
    ring_read(REGISTER_STATUS, value);
    if (value[0] != 1'b1)
      bench_fail($sformatf("STATUS reads %h during the core reset", value));

    // the first cycle after the reset: a header and ring requests
    mark = model.log.size();
    put_header(core_reset_end, HOST0, make_header(CHANNEL_DRS, OPCODE_MEM_DATA, slot_address(5, 100, 1), 16'(core_reset_end)));
    while (core_cycle < core_reset_end)
      wait_cycles(1);
    id = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h82, 32'd0));
    ring_read(REGISTER_IDENTITY, value);
    ring_await(id, answer);
    wait_cycles(40);
    expect_at(mark, slot_address(5, 100, 1), 1, 1, "header in the first cycle after the core reset");
    wait_settings();
    expect_status(32'd0);
    note($sformatf("request in the first ring cycle after the core reset: %s", packet_text(answer)));
  endtask

  //--------------------------------------------------------------------------
  // ring reset alone: reset values reach the core (R5), requests around it
  //--------------------------------------------------------------------------
  task automatic test_ring_reset();
    logic [47:0] answer;
    logic [31:0] value;
    int id;
    int mark;
    int identity;
    int enables;

    for (int round = 0; round < 2; round++) begin
      program_settings(8'hF7, 16'h0100, RESET_UNTRACKED_LIFETIME);
      background(40, 8);
      wait_cycles(200);
      mark = model.log.size();
      send(2, HOST0, BIRSP_S, slot_address(0, 100 + round, 1));
      wait_cycles(40);
      expect_at(mark, slot_address(0, 100 + round, 1), 0, 0, "response without snoop with rule 3 disabled");

      // A counter read in flight when the ring is reset is dropped, and a write
      // in the slot that the reset's first ring edge samples is ignored.
      id = ring_post(make_packet(COMMAND_READ, ring_station_id, 8'h40, 32'd0));
      while (!outstanding || outstanding_id != id)
        @(ring_tick);
      void'(ring_post(make_packet(COMMAND_WRITE, ring_station_id, REGISTER_SNOOP_CAPACITY, 32'h0000_0002), 1));
      ring_reset_request = round == 0 ? 5 : 1;
      wait_ring_cycles(1);

      // Slots during the reset are ignored, up to the one sampled at the third
      // edge after the release; the next is served.
      void'(ring_post(make_packet(COMMAND_WRITE, ring_station_id, REGISTER_RULE_ENABLE, 32'h0000_0000), 1));
      while (ring_cycle < ring_reset_end - 2)
        @(ring_tick);
      void'(ring_post(make_packet(COMMAND_WRITE, ring_station_id, REGISTER_SNOOP_CAPACITY, 32'h0000_0001), 1));
      identity = ring_post(make_packet(COMMAND_READ, ring_station_id, REGISTER_IDENTITY, 32'd0));
      enables = ring_post(make_packet(COMMAND_READ, ring_station_id, REGISTER_RULE_ENABLE, 32'd0));
      ring_await(identity, answer);
      if (answer[31:0] != IDENTITY_VALUE)
        bench_fail("IDENTITY_VALUE in the first ring cycle after the reset");
      ring_await(enables, answer);
      if (answer[7:0] != RESET_RULE_ENABLE)
        bench_fail($sformatf("RULE_ENABLE reads %h after the ring reset", answer[31:0]));
      ring_read(REGISTER_SNOOP_CAPACITY, value);
      wait_settings();
      expect_status(32'd0);
      wait_ring_cycles(20);
      if (ring_answers.exists(id))
        bench_fail("a request dropped by the ring reset was answered");

      // the reset values are in the core: rule 3 raises a record again
      mark = model.log.size();
      send(2, HOST0, BIRSP_S, slot_address(1, 100 + round, 1));
      wait_cycles(40);
      expect_at(mark, slot_address(1, 100 + round, 1), 1, 1, "response without snoop after the ring reset");
      stop_traffic();
    end
  endtask

  //--------------------------------------------------------------------------
  // backpressure: event_ready toggled at random (R6), then a stall that loses records
  //--------------------------------------------------------------------------
  task automatic test_backpressure();
    longint taken;
    background(60, 10);
    traffic.fault_percent = 10;
    for (int phase = 0; phase < 10; phase++) begin
      ready_mode = phase % 4;
      ready_percent = phase == 1 ? 50 : 20;
      wait_cycles(300);
    end
    stop_traffic();
    ready_mode = 0;
    drain();
    taken = scoreboard.taken;
    note($sformatf("%0d records taken under random ready, %0d fault headers sent", taken, traffic.faults));
    if (taken < 100)
      bench_fail("too few records to exercise the ready handshake");

    // the port held for 400 cycles while bank 5 raises a record every other cycle
    scoreboard.losses_allowed = 1;
    ready_mode = 4;
    for (int i = 0; i < 200; i++)
      send(1 + 2 * i, HOST0, BIRSP_S, slot_address(5, 64 + i % 64, 100 + i));
    wait_cycles(420);
    ready_mode = 0;
    drain();
    note($sformatf("%0d records lost while the port was held", scoreboard.lost));
    if (scoreboard.lost == 0)
      bench_fail("no records lost with the port held for 400 cycles");
    for (int i = 0; i < 5; i++)
      send(1 + 4 * i, HOST1, BIRSP_S, slot_address(5, 64 + i, 400 + i));
    wait_cycles(60);

    // Four banks raise a record in every cycle with the port open. The round
    // robin serves them in turn, so between two records of one of them at most
    // eight records of other sources pass. The rest are lost and counted.
    for (int group = 0; group < 2; group++) begin
      scoreboard.sources.delete();
      scoreboard.keep_sources = 1;
      for (int i = 0; i < 150; i++)
        for (int lane = 0; lane < 4; lane++)
          send(1 + i, lane, BIRSP_S, slot_address(4 * group + lane, 64 + i % 64, 600 + i));
      wait_cycles(160);
      drain();
      scoreboard.keep_sources = 0;
      for (int bank = 4 * group; bank < 4 * group + 4; bank++)
        check_turns(bank);
    end

    // A core reset while every bank loses records at the held port, then more
    // losses after it: the lost counts start again from zero.
    ready_mode = 4;
    for (int i = 0; i < 60; i++)
      for (int lane = 0; lane < 4; lane++)
        send(1 + i, lane, BIRSP_S, slot_address((2 * i + lane) % 8, 64 + i % 64, 800 + i));
    wait_cycles(62);
    core_reset_request = 8;
    wait_cycles(1);
    while (core_cycle < core_reset_end + 2)
      wait_cycles(1);
    for (int i = 0; i < 60; i++)
      for (int lane = 0; lane < 4; lane++)
        send(1 + i, lane, BIRSP_S, slot_address((2 * i + lane + 1) % 8, 64 + i % 64, 900 + i));
    wait_cycles(80);
    ready_mode = 0;
    drain();
    note($sformatf("%0d records lost after the core reset", scoreboard.lost));
    if (scoreboard.lost == 0)
      bench_fail("no records lost at the held port after the core reset");
  endtask

  // the longest run of other sources' records between two records of a bank
  function automatic void check_turns(int bank);
    int last;
    int longest;
    int count;
    last = -1;
    longest = 0;
    count = 0;
    foreach (scoreboard.sources[i])
      if (scoreboard.sources[i] == bank) begin
        if (last >= 0 && i - last - 1 > longest)
          longest = i - last - 1;
        last = i;
        count++;
      end
    note($sformatf("bank %0d: %0d records taken, at most %0d others between two of them", bank, count, longest));
    if (count < 10 || longest > 8)
      bench_fail($sformatf("bank %0d was not served in turn: %0d records, up to %0d of other sources between two", bank, count, longest));
  endfunction

  //--------------------------------------------------------------------------
  // random: generated traffic with faults, bursts, skew and random ready
  //--------------------------------------------------------------------------
  task automatic test_random();
    logic [31:0] value;
    logic [7:0] enables;
    clear_marks();

    // With contended banks and a slow port the buffers may fill; every record
    // lost must then be accounted for by a records-lost record.
    scoreboard.losses_allowed = 1;
    for (int phase = 0; phase < 4; phase++) begin
      enables = 8'(random.next()) | 8'h81;
      program_settings(enables, 16'(random.between(16, 64)), RESET_UNTRACKED_LIFETIME);
      traffic.distinct_banks = random.chance(50);
      traffic.lane_percent = traffic.distinct_banks ? random.between(40, 100) : random.between(40, 80);
      traffic.bank_limit = 2;
      traffic.hot_percent = random.chance(50) ? random.between(1, 6) : 0;
      traffic.device_skew = 1;
      traffic.fault_percent = random.between(0, 4);
      traffic.delay_low = 1;
      traffic.delay_high = random.between(8, 40);
      traffic.one_change_per_table = 1;
      traffic.max_set_count = 10;
      traffic.noop_filler = random.chance(50);
      traffic.enabled = 1;
      ready_mode = random.below(4);
      ready_percent = random.between(40, 100);
      note($sformatf("phase %0d: rule enables %h, lanes %0d%%, distinct banks %0d, bursts %0d%%, faults %0d%%, ready mode %0d",
                     phase, enables, traffic.lane_percent, traffic.distinct_banks, traffic.hot_percent, traffic.fault_percent, ready_mode));
      for (int i = 0; i < 3; i++) begin
        wait_cycles(300);
        ring_read(bank_counter_address(random.below(8), random.below(5)), value);
      end
      stop_traffic();
      ready_mode = 0;
      drain();
    end
  endtask
