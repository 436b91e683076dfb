Rule select ECO, bench part, written by make eco-patches and applied by make eco-src
diff -ruN base/tb/bfc_bench_pkg.sv src/tb/bfc_bench_pkg.sv
--- base/tb/bfc_bench_pkg.sv
+++ src/tb/bfc_bench_pkg.sv
@@ -9,6 +9,10 @@
   localparam logic [15:0] RESET_SNOOP_CAPACITY = 16'd16;
   localparam logic [7:0] RESET_UNTRACKED_LIFETIME = 8'd16;
   localparam logic [31:0] IDENTITY_VALUE = 32'hB1F0_0001;
+  localparam int RULE_SELECT_POSITION = 8;
+
+  // handshake code of a BISnp that met a pending read under the new rule
+  localparam int HANDSHAKE_CODE_UNTIL_DATA = 4;
 
   // header fields
   function automatic logic [79:0] make_header(logic [2:0] channel, logic [3:0] opcode, logic [45:0] address, logic [15:0] timestamp);
diff -ruN base/tb/bfc_reference_model.sv src/tb/bfc_reference_model.sv
--- base/tb/bfc_reference_model.sv
+++ src/tb/bfc_reference_model.sv
@@ -103,6 +103,12 @@
     // transfer may land. A decision that differs between them is ambiguous.
     control_t candidates[$];
 
+    // Rule select: the ring's flop, the synchronizer's first stage as sampled
+    // at the last core edge, and the value that the banks use at this edge.
+    bit select_ring;
+    bit select_first;
+    bit select_banks;
+
     // ingress registers
     logic [3:0] s1_valid;
     logic [3:0][79:0] s1_header;
@@ -150,6 +156,9 @@
 
     function new();
       errors = 0;
+      select_ring = 0;
+      select_first = 0;
+      select_banks = 0;
       core_reset(0);
       reset_end = 0;
     endfunction
@@ -290,8 +299,22 @@
       return result;
     endfunction
 
+    // rule select: the bench calls these at the ring's and the core's rising edges
+    function void ring_select_edge(bit written, bit value, bit clear);
+      if (written)
+        select_ring = value;
+      else if (clear)
+        select_ring = 0;
+    endfunction
+
+    function void core_select_edge();
+      select_first = select_ring;
+    endfunction
+
     // one core cycle: the lanes are those on the pins in this cycle
     function void step(longint cycle, logic [3:0] valid, logic [3:0][79:0] header);
+      // The synchronizer has no reset, and its second stage loads at this edge.
+      select_banks = select_first;
       if (in_reset || cycle < reset_end) begin
         s1_valid = '0;
         return;
@@ -484,6 +507,8 @@
             rule = RULE_DATA_WITHOUT_READ;
           else
             entry.reads--;
+          if (prior.reads == 1 && entry.handshake == HANDSHAKE_CODE_UNTIL_DATA)
+            entry.handshake = int'(HANDSHAKE_NONE);
         end
         CLASS_WRITE_DONE: begin
           if (entry.writes == 0)
@@ -501,14 +526,20 @@
           end else begin
             entry.snoop_open = 1;
             entry.snoop_type = int'(opcode[1:0]);
-            entry.handshake = entry.reads > 0 ? int'(HANDSHAKE_EXPECTED) : int'(HANDSHAKE_NONE);
+            if (entry.reads == 0)
+              entry.handshake = int'(HANDSHAKE_NONE);
+            else if (select_banks)
+              entry.handshake = HANDSHAKE_CODE_UNTIL_DATA;
+            else
+              entry.handshake = int'(HANDSHAKE_EXPECTED);
           end
         end
         CLASS_SNOOP_RESPONSE: begin
           if (!entry.snoop_open) begin
             rule = RULE_RESPONSE_WITHOUT_SNOOP;
           end else begin
-            if (entry.handshake == int'(HANDSHAKE_EXPECTED) || entry.handshake == int'(HANDSHAKE_CONFLICT))
+            if (entry.handshake == int'(HANDSHAKE_EXPECTED) || entry.handshake == int'(HANDSHAKE_CONFLICT)
+                || entry.handshake == HANDSHAKE_CODE_UNTIL_DATA)
               rule = RULE_RESPONSE_BEFORE_HANDSHAKE;
             entry.snoop_open = 0;
             entry.handshake = int'(HANDSHAKE_NONE);
diff -ruN base/tb/bfc_rule_select_tests.svh src/tb/bfc_rule_select_tests.svh
--- base/tb/bfc_rule_select_tests.svh
+++ src/tb/bfc_rule_select_tests.svh
@@ -0,0 +1,501 @@
+// Runs of the rule select (RULE_ENABLE bit 8), one task for each +test
+
+  typedef struct {
+    int step;
+    int rule;
+    logic [12:0] detail;
+  } failure_t;
+
+  function automatic logic [127:0] violation_at(int rule, int code, logic [45:0] address, longint stamp, logic [12:0] detail);
+    return bank_record(KIND_VIOLATION, rule, code, address, stamp, detail);
+  endfunction
+
+  // Host channels on host0, device channels on device0.
+  function automatic int lane_of(int code);
+    return (code >> 4) >= 3 ? DEVICE0 : HOST0;
+  endfunction
+
+  function automatic bit marks_left();
+    for (int bank = 0; bank < 8; bank++)
+      for (int index = 0; index < 128; index++)
+        if (model.flows[bank][index].untracked || model.waiting[bank][index])
+          return 1;
+    return 0;
+  endfunction
+
+  // The bank records for one address that the model predicts since a point in
+  // the log must be exactly those written out by the test, in order.
+  function automatic void expect_address_records(int from, logic [45:0] address, logic [127:0] expected[$], string what);
+    logic [127:0] predicted[$];
+    for (int i = from; i < model.log.size(); i++)
+      if (record_source(model.log[i].record) <= 4'd7 && model.log[i].record[99:54] == address)
+        predicted.push_back(model.log[i].record);
+    if (predicted.size() != expected.size()) begin
+      bench_fail($sformatf("%s: the model predicts %0d records for address %h, the test intends %0d", what, predicted.size(), address,
+                           expected.size()));
+      foreach (predicted[i])
+        note($sformatf("%s: predicted %s", what, record_text(predicted[i])));
+      return;
+    end
+    foreach (expected[i])
+      if (predicted[i] !== expected[i])
+        bench_fail($sformatf("%s: record %0d\n    intended  %s\n    predicted %s", what, i, record_text(expected[i]),
+                             record_text(predicted[i])));
+  endfunction
+
+  // a slot with no entry and no mark, whatever the queue holds
+  function automatic void expect_idle_slot(logic [45:0] address, string what);
+    if (model.flows[bank_of(address)][index_of(address)].valid || model.waiting[bank_of(address)][index_of(address)])
+      bench_fail($sformatf("%s: bank %0d slot %0d is in use or marked before the flow", what, bank_of(address), index_of(address)));
+  endfunction
+
+  function automatic void expect_closed(logic [45:0] address, string what);
+    if (model.flows[bank_of(address)][index_of(address)].valid && !model.flows[bank_of(address)][index_of(address)].untracked)
+      bench_fail($sformatf("%s: the flow is still open after the trace", what));
+  endfunction
+
+  // A core reset forgets the records still expected, so every one of them must
+  // have reached the port before it.
+  task automatic settle_records(string what);
+    int waited;
+    waited = 0;
+    while (!scoreboard.settled() && waited < 200) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (!scoreboard.settled()) begin
+      bench_fail($sformatf("%s: records still missing", what));
+      scoreboard.report_missing();
+    end
+  endtask
+
+  task automatic set_rule_select(bit value);
+    logic [31:0] read;
+    ring_write(REGISTER_RULE_ENABLE, {23'd0, value, station_rule_enable});
+    wait_settings();
+    ring_read(REGISTER_RULE_ENABLE, read);
+    if (read[RULE_SELECT_POSITION] != value)
+      bench_fail($sformatf("RULE_ENABLE reads %h after the rule select was written as %0d", read, value));
+    wait_cycles(8);
+  endtask
+
+  // One flow on an idle slot: the headers `spacing` cycles apart, each stamped
+  // with its own cycle, and the violations typed in from the rules.
+  task automatic rule_trace(string what, logic [45:0] address, int spacing, int codes[$], failure_t failures[$]);
+    logic [127:0] records[$];
+    longint start;
+    int mark;
+    expect_clean_slot(address, what);
+    start = core_cycle + 2;
+    mark = model.log.size();
+    foreach (codes[i])
+      send(2 + spacing * i, spacing == 1 ? HOST0 : lane_of(codes[i]), codes[i], address);
+    foreach (failures[i])
+      records.push_back(violation_at(failures[i].rule, codes[failures[i].step], address, start + spacing * failures[i].step,
+                                     failures[i].detail));
+    wait_cycles(spacing * codes.size() + 40);
+    expect_address_records(mark, address, records, what);
+    expect_closed(address, what);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // rule_select: the new rule's cases with the bit at 1
+  //--------------------------------------------------------------------------
+  task automatic test_rule_select();
+    failure_t none[$];
+    failure_t failures[$];
+    if (marks_left())
+      clear_marks();
+    set_rule_select(1);
+
+    rule_trace("BIConflict before the completion", slot_address(0, 64, 1), 10,
+               '{MEM_RD, BISNP_INV, BI_CONFLICT, MEM_DATA, BI_CONFLICT_ACK, BIRSP_I}, none);
+    rule_trace("BIConflict after the completion", slot_address(1, 64, 1), 10,
+               '{MEM_RD, BISNP_INV, MEM_DATA, BI_CONFLICT, BI_CONFLICT_ACK, BIRSP_I}, none);
+    rule_trace("no BIConflict, BIRsp after the completion", slot_address(2, 64, 1), 10,
+               '{MEM_RD, BISNP_INV, MEM_DATA, BIRSP_I}, none);
+    rule_trace("BISnp with no read pending", slot_address(3, 64, 1), 10,
+               '{BISNP_INV, MEM_RD, BIRSP_S, MEM_DATA}, none);
+
+    failures = '{'{2, 6, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("BIRsp before the completion", slot_address(4, 64, 1), 10,
+               '{MEM_RD, BISNP_INV, BIRSP_S, MEM_DATA}, failures);
+
+    // several reads pending: the BISnp waits for all of them, also for a read after it
+    failures = '{'{4, 6, entry_detail(1, 0, 1, 1, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("two reads, BIRsp after the first completion", slot_address(5, 64, 1), 10,
+               '{MEM_RD, MEM_RD, BISNP_DATA, MEM_DATA, BIRSP_S, MEM_DATA}, failures);
+    rule_trace("two reads, BIRsp after both completions", slot_address(6, 64, 1), 10,
+               '{MEM_RD, MEM_RD, BISNP_CUR, MEM_DATA, MEM_DATA, BIRSP_E}, none);
+    failures = '{'{4, 6, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("a read after the BISnp", slot_address(7, 64, 1), 10,
+               '{MEM_RD, BISNP_INV, MEM_RD, MEM_DATA, BIRSP_S, MEM_DATA}, failures);
+
+    // rules 2, 5 and 7 with the new code in the entry
+    failures = '{'{2, 5, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("BIConflictAck before the BIConflict", slot_address(0, 65, 1), 10,
+               '{MEM_RD, BISNP_INV, BI_CONFLICT_ACK, BI_CONFLICT, MEM_DATA, BI_CONFLICT_ACK, BIRSP_I}, failures);
+    failures = '{'{2, 2, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("second BISnp", slot_address(1, 65, 1), 10,
+               '{MEM_RD, BISNP_INV, BISNP_CUR, MEM_DATA, BIRSP_I}, failures);
+    failures = '{'{3, 7, entry_detail(1, 0, 1, 2, 2, 0)}};
+    rule_trace("BIConflictAck before the data", slot_address(2, 65, 1), 10,
+               '{MEM_RD, BISNP_INV, BI_CONFLICT, BI_CONFLICT_ACK, MEM_DATA, BIRSP_I}, failures);
+    failures = '{'{3, 0, entry_detail(0, 0, 1, 2, 0, 0)}};
+    rule_trace("second MemData after the completion", slot_address(3, 65, 1), 10,
+               '{MEM_RD, BISNP_INV, MEM_DATA, MEM_DATA, BIRSP_I}, failures);
+
+    // back-to-back headers to one address: forwarded from the update and the write register
+    rule_trace("back to back, BIRsp after the completion", slot_address(4, 65, 1), 1,
+               '{MEM_RD, BISNP_INV, MEM_DATA, BIRSP_I}, none);
+    failures = '{'{2, 6, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("back to back, BIRsp before the completion", slot_address(5, 65, 1), 1,
+               '{MEM_RD, BISNP_INV, BIRSP_S, MEM_DATA}, failures);
+    rule_trace("back to back, two reads", slot_address(6, 65, 1), 1,
+               '{MEM_RD, MEM_RD, BISNP_CUR, MEM_DATA, MEM_DATA, BIRSP_S}, none);
+    failures = '{'{4, 6, entry_detail(1, 0, 1, 0, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("back to back, two reads, BIRsp after one", slot_address(7, 65, 1), 1,
+               '{MEM_RD, MEM_RD, BISNP_CUR, MEM_DATA, BIRSP_S, MEM_DATA}, failures);
+    rule_trace("two cycles apart, BIRsp after the completion", slot_address(0, 66, 1), 2,
+               '{MEM_RD, BISNP_INV, MEM_DATA, BIRSP_I}, none);
+    failures = '{'{2, 6, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 0)}};
+    rule_trace("two cycles apart, BIRsp before the completion", slot_address(1, 66, 1), 2,
+               '{MEM_RD, BISNP_INV, BIRSP_S, MEM_DATA}, failures);
+    set_rule_select(0);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // rule_select_skew: BIConflict, BIRsp or BIConflictAck and the MemData one
+  // cycle apart in both orders and at equal stamps, under both rules
+  //--------------------------------------------------------------------------
+  task automatic test_rule_select_skew();
+    logic [45:0] address;
+    logic [127:0] records[$];
+    longint start;
+    int mark;
+    int handshake;
+    int first;
+    int second;
+    int order;
+    string what;
+    if (marks_left())
+      clear_marks();
+    for (int rule = 1; rule >= 0; rule--) begin
+      set_rule_select(rule[0]);
+      handshake = rule == 1 ? HANDSHAKE_CODE_UNTIL_DATA : 1;
+      for (int which = 0; which < 9; which++) begin
+        address = slot_address(which % 8, 80 + 2 * rule + which / 8, 1);
+        expect_clean_slot(address, "skew");
+        records.delete();
+        order = which % 3;
+        start = core_cycle + 2;
+        mark = model.log.size();
+        send(2, HOST0, MEM_RD, address);
+        send(12, DEVICE0, BISNP_INV, address);
+        case (which / 3)
+          0: begin
+            what = "BIConflict and MemData";
+            first = BI_CONFLICT;
+            second = MEM_DATA;
+          end
+          1: begin
+            what = "BIRsp and MemData";
+            first = BIRSP_S;
+            second = MEM_DATA;
+          end
+          default: begin
+            what = "BIConflictAck and MemData";
+            first = BI_CONFLICT_ACK;
+            second = MEM_DATA;
+            send(22, HOST0, BI_CONFLICT, address);
+          end
+        endcase
+
+        // order 0: the first header is older and arrives a cycle after the
+        // second; order 1: the second is older and arrives a cycle after the
+        // first; order 2: equal stamps in one cycle, in lane order
+        case (order)
+          0: begin
+            send(32, which / 3 == 2 ? DEVICE1 : DEVICE0, second, address, 1);
+            send(33, lane_of(first), first, address, -1);
+          end
+          1: begin
+            send(32, lane_of(first), first, address, 1);
+            send(33, which / 3 == 2 ? DEVICE1 : DEVICE0, second, address, -1);
+          end
+          default: begin
+            send(32, lane_of(first), first, address);
+            send(32, which / 3 == 2 ? DEVICE1 : DEVICE0, second, address);
+          end
+        endcase
+        what = $sformatf("%s, %s, rule select %0d", what, order == 0 ? "first older" : order == 1 ? "MemData older" : "equal stamps", rule);
+
+        case (which / 3)
+          0: begin
+            send(50, DEVICE0, BI_CONFLICT_ACK, address);
+            send(60, HOST0, BIRSP_I, address);
+          end
+          1: begin
+            if (order != 1)
+              records.push_back(violation_at(6, BIRSP_S, address, start + 30, entry_detail(1, 0, 1, 2, handshake, 0)));
+            else if (rule == 0)
+              records.push_back(violation_at(6, BIRSP_S, address, start + 31, entry_detail(0, 0, 1, 2, 1, 0)));
+          end
+          default: begin
+            if (order != 1)
+              records.push_back(violation_at(7, BI_CONFLICT_ACK, address, start + 30, entry_detail(1, 0, 1, 2, 2, 0)));
+            send(60, HOST0, BIRSP_I, address);
+          end
+        endcase
+        wait_cycles(100);
+        expect_address_records(mark, address, records, what);
+        expect_closed(address, what);
+      end
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
+  // rule_select_change: the bit changed under traffic with BISnps open under
+  // both codes, then BISnps swept across the synchronizer's window
+  //--------------------------------------------------------------------------
+
+  // Opens a flow with a read pending and a BISnp.
+  task automatic open_flow(logic [45:0] address, string what);
+    expect_idle_slot(address, what);
+    send(2, HOST0, MEM_RD, address);
+    send(12, DEVICE0, BISNP_INV, address);
+    wait_cycles(30);
+  endtask
+
+  // Completes the read and answers with no BIConflict: rule 6 under the base
+  // rule only.
+  task automatic close_flow(logic [45:0] address, bit base_rule, string what);
+    logic [127:0] records[$];
+    int mark;
+    mark = model.log.size();
+    send(2, DEVICE0, MEM_DATA, address);
+    send(12, HOST0, BIRSP_I, address, 0);
+    if (base_rule)
+      records.push_back(violation_at(6, BIRSP_I, address, core_cycle + 12, entry_detail(0, 0, 1, 2, 1, 0)));
+    wait_cycles(40);
+    expect_address_records(mark, address, records, what);
+    expect_closed(address, what);
+  endtask
+
+  // BISnps to twelve flows in consecutive cycles while a write changes the
+  // bit, or while a ring reset returns it to 0. The ring edge that takes the
+  // write, or the assertion of the reset, falls in cycle m, so the first core
+  // edge after it is the edge m. A BISnp sampled in cycle n is applied at the
+  // edge n + 4. The specification gives the old rule to a BISnp applied at the
+  // first core edge after the ring edge or earlier, either rule at the second
+  // and third, and the new rule from the fourth on. So n <= m - 4 takes the old
+  // rule, n >= m - 1 the new one, and n = m - 3 or m - 2 either.
+  task automatic sweep_rule_select(bit value, int round, bit by_ring_reset = 0);
+    logic [45:0] addresses[12];
+    longint snoop_cycle[12];
+    longint edge_cycle;
+    int marks[12];
+    int id;
+    int records;
+    bit old_rule;
+    int old_flows;
+    string how;
+    for (int k = 0; k < 12; k++) begin
+      addresses[k] = slot_address(k % 8, 100 + 2 * round + k / 8, 1);
+      expect_clean_slot(addresses[k], "sweep");
+      send(2 + k, HOST0, MEM_RD, addresses[k]);
+    end
+    wait_cycles(30);
+    if (by_ring_reset) begin
+      // the reset is asserted at the next falling ring edge, ten core cycles on
+      @(ring_tick);
+      ring_reset_request = 3;
+      for (int k = 0; k < 12; k++) begin
+        snoop_cycle[k] = core_cycle + 4 + k;
+        send(4 + k, DEVICE0, BISNP_INV, addresses[k]);
+      end
+    end else begin
+      id = ring_post(make_packet(COMMAND_WRITE, ring_station_id, REGISTER_RULE_ENABLE, {23'd0, value, station_rule_enable}));
+      while (!ring_sent.sent || ring_sent.id != id)
+        @(ring_tick);
+
+      // the slot is sampled at the next ring edge, about five core cycles on
+      for (int k = 0; k < 12; k++) begin
+        snoop_cycle[k] = core_cycle + 1 + k;
+        send(1 + k, DEVICE0, BISNP_INV, addresses[k]);
+      end
+    end
+    wait_cycles(40);
+    edge_cycle = select_edge_cycle;
+    if (edge_cycle < snoop_cycle[0] || edge_cycle > snoop_cycle[11])
+      bench_fail($sformatf("sweep: the ring edge at cycle %0d misses the BISnps of cycles %0d to %0d", edge_cycle, snoop_cycle[0], snoop_cycle[11]));
+    while (ring_reset_active)
+      @(ring_tick);
+    wait_settings();
+    old_flows = 0;
+    for (int k = 0; k < 12; k++) begin
+      marks[k] = model.log.size();
+      send(2, DEVICE0, MEM_DATA, addresses[k]);
+      send(12, HOST0, BIRSP_I, addresses[k]);
+      wait_cycles(2);
+    end
+    wait_cycles(40);
+    for (int k = 0; k < 12; k++) begin
+      records = 0;
+      for (int i = marks[k]; i < model.log.size(); i++)
+        if (record_source(model.log[i].record) <= 4'd7 && model.log[i].record[99:54] == addresses[k])
+          records++;
+      // the BIRsp after the completion fails rule 6 only under the base rule
+      old_rule = value ? records != 0 : records == 0;
+      if (records > 1)
+        bench_fail($sformatf("sweep: %0d records for one flow", records));
+      if (snoop_cycle[k] <= edge_cycle - 4 && !old_rule)
+        bench_fail($sformatf("sweep: a BISnp of cycle %0d, ring edge at %0d, takes the new rule", snoop_cycle[k], edge_cycle));
+      if (snoop_cycle[k] >= edge_cycle - 1 && old_rule)
+        bench_fail($sformatf("sweep: a BISnp of cycle %0d, ring edge at %0d, takes the old rule", snoop_cycle[k], edge_cycle));
+      if (old_rule)
+        old_flows++;
+      expect_closed(addresses[k], "sweep");
+    end
+    how = by_ring_reset ? " by a ring reset" : "";
+    note($sformatf("sweep to %0d%s: ring edge at cycle %0d, BISnps from cycle %0d, %0d of 12 under the old rule", value, how,
+                   edge_cycle, snoop_cycle[0], old_flows));
+  endtask
+
+  task automatic test_rule_select_change();
+    logic [45:0] flow_a;
+    logic [45:0] flow_b;
+    logic [45:0] flow_c;
+    if (marks_left())
+      clear_marks();
+    flow_a = slot_address(2, 96, 1);
+    flow_b = slot_address(3, 96, 1);
+    flow_c = slot_address(4, 96, 1);
+
+    // Under legal traffic both rules give the same records, so the generated
+    // BISnps may fall anywhere around a change.
+    background(40, 8);
+    set_rule_select(0);
+    open_flow(flow_a, "flow opened under the base rule");
+    set_rule_select(1);
+    open_flow(flow_b, "flow opened under the new rule");
+    close_flow(flow_a, 1, "base flow closed after a change to the new rule");
+    set_rule_select(0);
+    open_flow(flow_c, "flow opened under the base rule again");
+    close_flow(flow_b, 0, "new-rule flow closed after a change to the base rule");
+    close_flow(flow_c, 1, "base flow opened after the change back");
+    stop_traffic();
+    drain(); // the sweep starts on empty queues, so the generated headers are served first
+
+    sweep_rule_select(1, 0);
+    sweep_rule_select(0, 1);
+    set_rule_select(1);
+    sweep_rule_select(0, 2, 1);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // rule_select_reset: a ring reset and a core reset in mid-traffic with
+  // BISnps open under the new rule (R9), and the first access after each
+  //--------------------------------------------------------------------------
+  task automatic test_rule_select_reset();
+    logic [45:0] flow_d;
+    logic [45:0] flow_e;
+    logic [45:0] flow_f;
+    logic [45:0] flow_g;
+    logic [45:0] flow_h;
+    logic [45:0] flow_j;
+    logic [127:0] records[$];
+    logic [47:0] answer;
+    longint start;
+    int enables;
+    int mark;
+    if (marks_left())
+      clear_marks();
+    flow_d = slot_address(0, 112, 1);
+    flow_e = slot_address(1, 112, 1);
+    flow_f = slot_address(2, 112, 1);
+    flow_g = slot_address(3, 112, 1);
+    flow_h = slot_address(4, 112, 1);
+    flow_j = slot_address(5, 112, 1);
+
+    // ring reset with two flows in the new code and one read pending
+    background(30, 6);
+    set_rule_select(1);
+    open_flow(flow_d, "ring reset, flow d");
+    open_flow(flow_e, "ring reset, flow e");
+    expect_idle_slot(flow_f, "ring reset, flow f");
+    send(2, HOST0, MEM_RD, flow_f);
+    wait_cycles(20);
+    ring_reset_request = 3;
+    wait_ring_cycles(1);
+
+    // A write of the bit during the reset is ignored, and a read sampled at
+    // the fourth ring edge after the release finds the reset value.
+    void'(ring_post(make_packet(COMMAND_WRITE, ring_station_id, REGISTER_RULE_ENABLE, 32'h0000_01FF), 1));
+    while (ring_cycle < ring_reset_end - 2)
+      @(ring_tick);
+    void'(ring_post(make_packet(COMMAND_WRITE, ring_station_id, REGISTER_RULE_ENABLE, 32'h0000_01FF), 1));
+    enables = ring_post(make_packet(COMMAND_READ, ring_station_id, REGISTER_RULE_ENABLE, 32'd0));
+    ring_await(enables, answer);
+    if (answer[31:0] != {23'd0, 1'b0, RESET_RULE_ENABLE})
+      bench_fail($sformatf("RULE_ENABLE reads %h in the first ring cycle after the ring reset", answer[31:0]));
+    wait_settings();
+    wait_cycles(20);
+
+    // the open flows end under the new rule, the read now meets the base rule
+    close_flow(flow_d, 0, "new-rule flow without BIConflict after the ring reset");
+    mark = model.log.size();
+    send(2, HOST0, BI_CONFLICT, flow_e);
+    send(12, DEVICE0, MEM_DATA, flow_e);
+    send(22, DEVICE0, BI_CONFLICT_ACK, flow_e);
+    send(32, HOST0, BIRSP_I, flow_e);
+    wait_cycles(60);
+    expect_address_records(mark, flow_e, records, "new-rule flow with BIConflict after the ring reset");
+    expect_closed(flow_e, "new-rule flow with BIConflict after the ring reset");
+    send(2, DEVICE0, BISNP_INV, flow_f);
+    wait_cycles(20);
+    close_flow(flow_f, 1, "BISnp after the ring reset");
+
+    // core reset with a flow in the new code; the ring keeps the bit at 1
+    set_rule_select(1);
+    open_flow(flow_g, "core reset, flow g");
+    settle_records("before the core reset");
+    core_reset_request = 20;
+    wait_cycles(1);
+    mark = model.log.size();
+
+    // The first header served after the release: a read and a BISnp behind
+    // it, both on a slot that the reset has marked, which the new rule lets
+    // end without a BIConflict.
+    put_header(core_reset_end, HOST0, make_header(CHANNEL_REQ, OPCODE_MEM_RD, flow_h, 16'(core_reset_end)));
+    put_header(core_reset_end + 1, DEVICE0, make_header(CHANNEL_BISNP, OPCODE_BISNP_INV, flow_h, 16'(core_reset_end + 1)));
+    while (core_cycle < core_reset_end + 2)
+      wait_cycles(1);
+    send(10, DEVICE0, MEM_DATA, flow_h);
+    send(20, HOST0, BIRSP_I, flow_h);
+
+    // the forgotten flow: its completion and response meet a marked, empty slot
+    start = core_cycle + 30;
+    send(30, DEVICE0, MEM_DATA, flow_g);
+    send(40, HOST0, BIRSP_S, flow_g);
+    records.push_back(bank_record(KIND_UNTRACKED, 0, MEM_DATA, flow_g, start, entry_detail(0, 0, 0, 0, 0, 1)));
+    records.push_back(bank_record(KIND_UNTRACKED, 3, BIRSP_S, flow_g, start + 10, entry_detail(0, 0, 0, 0, 0, 1)));
+    wait_cycles(80);
+    expect_address_records(mark, flow_g, records, "flow forgotten by the core reset");
+    records.delete();
+    expect_address_records(mark, flow_h, records, "first headers after the core reset");
+    expect_closed(flow_h, "first headers after the core reset");
+
+    // the new code in an untracked-flow record
+    start = core_cycle + 2;
+    mark = model.log.size();
+    send(2, HOST0, MEM_RD, flow_j);
+    send(12, DEVICE0, BISNP_INV, flow_j);
+    send(22, HOST0, BIRSP_S, flow_j);
+    send(32, DEVICE0, MEM_DATA, flow_j);
+    records.push_back(bank_record(KIND_UNTRACKED, 6, BIRSP_S, flow_j, start + 20, entry_detail(1, 0, 1, 2, HANDSHAKE_CODE_UNTIL_DATA, 1)));
+    wait_cycles(60);
+    expect_address_records(mark, flow_j, records, "BIRsp before the completion after the core reset");
+    stop_traffic();
+    set_rule_select(0);
+  endtask
diff -ruN base/tb/bi_flow_checker_tb.sv src/tb/bi_flow_checker_tb.sv
--- base/tb/bi_flow_checker_tb.sv
+++ src/tb/bi_flow_checker_tb.sv
@@ -159,6 +159,7 @@
 
   // station registers as the ring holds them
   logic [7:0] station_rule_enable = RESET_RULE_ENABLE;
+  bit station_rule_select = 0;
   logic [15:0] station_capacity = RESET_SNOOP_CAPACITY;
   logic [7:0] station_lifetime = RESET_UNTRACKED_LIFETIME;
   longint settings_deadline = 0;
@@ -413,6 +414,7 @@
       ring_reset_end = ring_reset_release + RELEASE_CYCLES;
       ring_reset_request = 0;
       station_rule_enable = RESET_RULE_ENABLE;
+      station_rule_select = 0;
       station_capacity = RESET_SNOOP_CAPACITY;
       station_lifetime = RESET_UNTRACKED_LIFETIME;
       outstanding = 0;
@@ -614,9 +616,12 @@
     if (address <= REGISTER_STATUS) begin
       case (address)
         REGISTER_RULE_ENABLE: begin
-          if (write)
+          if (write) begin
             station_rule_enable = value[7:0];
-          expected = answer_of(slot.data, write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER, write ? value : {24'd0, station_rule_enable});
+            station_rule_select = value[RULE_SELECT_POSITION];
+          end
+          expected = answer_of(slot.data, write ? COMMAND_WRITE_ANSWER : COMMAND_READ_ANSWER,
+                               write ? value : {23'd0, station_rule_select, station_rule_enable});
         end
         REGISTER_SNOOP_CAPACITY: begin
           if (write)
@@ -663,6 +668,36 @@
     expect_own(slot, valid, data, answer_of(slot.data, COMMAND_ERROR, value), 1);
   endtask
 
+  // The model's rule select follows the ring's flop and the synchronizer's first
+  // stage edge by edge. A write takes effect at the ring edge that samples its
+  // slot, and a ring reset clears the flop at once and holds it while it lasts.
+  longint select_edge_cycle = 0;
+
+  always @(posedge ring_clk) begin
+    bit written;
+    bit previous;
+    if (started) begin
+      written = ring_sent.sent && ring_sent.valid && !ring_sent.ignored && ring_sent.data[47:44] == COMMAND_WRITE
+                && ring_sent.data[43:40] == ring_station_id && ring_sent.data[39:32] == REGISTER_RULE_ENABLE;
+      previous = model.select_ring;
+      model.ring_select_edge(written, ring_sent.data[RULE_SELECT_POSITION], !ring_rst_n);
+      if (model.select_ring != previous)
+        select_edge_cycle = core_cycle;
+    end
+  end
+
+  always @(negedge ring_rst_n) begin
+    if (started && model.select_ring) begin
+      model.ring_select_edge(0, 0, 1);
+      select_edge_cycle = core_cycle;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (started)
+      model.core_select_edge();
+  end
+
   // requests from the tests
   function automatic int ring_post(logic [47:0] packet, bit during_reset = 0);
     slot_t slot;
@@ -741,7 +776,7 @@
 
   task automatic program_settings(logic [7:0] rule_enable, logic [15:0] capacity, logic [7:0] lifetime);
     if (rule_enable != station_rule_enable)
-      ring_write(REGISTER_RULE_ENABLE, {24'd0, rule_enable});
+      ring_write(REGISTER_RULE_ENABLE, {23'd0, station_rule_select, rule_enable});
     if (capacity != station_capacity)
       ring_write(REGISTER_SNOOP_CAPACITY, {16'd0, capacity});
     if (lifetime != station_lifetime)
@@ -1013,6 +1048,7 @@
   //--------------------------------------------------------------------------
 
   `include "bfc_tests.svh"
+  `include "bfc_rule_select_tests.svh"
 
   initial begin
     int station;
@@ -1050,6 +1086,16 @@
       "ring_reset": test_ring_reset();
       "backpressure": test_backpressure();
       "random": test_random();
+      "rule_select": test_rule_select();
+      "rule_select_skew": test_rule_select_skew();
+      "rule_select_change": test_rule_select_change();
+      "rule_select_reset": test_rule_select_reset();
+      "rule_select_all": begin
+        test_rule_select();
+        test_rule_select_skew();
+        test_rule_select_change();
+        test_rule_select_reset();
+      end
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
