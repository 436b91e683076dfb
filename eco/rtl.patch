Rule select ECO, RTL part, written by make eco-patches and applied by make eco-src
diff -ruN base/rtl/bfc_bank.sv src/rtl/bfc_bank.sv
--- base/rtl/bfc_bank.sv
+++ src/rtl/bfc_bank.sv
@@ -15,6 +15,7 @@
   input  logic [3:0]       lane_valid,
   input  logic [3:0][79:0] lane_header,
   input  logic [7:0]       rule_enable,
+  input  logic             rule_select,
   input  logic [7:0]       untracked_lifetime,
   input  logic [7:0]       coarse_time,
   output logic             record_valid,
@@ -193,6 +194,7 @@
     .time_low(time_low),
     .time_wrap(time_wrap),
     .never_expire(never_expire),
+    .rule_select(rule_select),
     .next_entry(next_entry),
     .next_valid(next_valid),
     .rule_failed(rule_failed),
diff -ruN base/rtl/bfc_flow_update.sv src/rtl/bfc_flow_update.sv
--- base/rtl/bfc_flow_update.sv
+++ src/rtl/bfc_flow_update.sv
@@ -24,6 +24,7 @@
   input  logic [7:0]             time_low,
   input  logic                   time_wrap,
   input  logic                   never_expire,
+  input  logic                   rule_select,
   output bfc_pkg::entry_t        next_entry,
   output logic                   next_valid,
   output logic                   rule_failed,
@@ -47,24 +48,28 @@
 
   // One header applied to one entry. A read, write or snoop on a marked entry
   // renews the mark's time, and so does a saturated count.
-  function automatic result_t apply(entry_t checked, action_t kind, logic [1:0] opcode_type, logic [7:0] now);
+  function automatic result_t apply(entry_t checked, action_t kind, logic [1:0] opcode_type, logic [7:0] now, logic new_rule);
     result_t result;
     logic    reads_idle;
+    logic    reads_last;
     logic    reads_full;
     logic    writes_idle;
     logic    writes_full;
     logic    handshake_expected;
     logic    handshake_conflict;
     logic    handshake_acked;
+    logic    handshake_until_data;
     logic    renews;
 
     reads_idle = checked.reads == 3'd0;
+    reads_last = checked.reads == 3'd1;
     reads_full = checked.reads == 3'd7;
     writes_idle = checked.writes == 3'd0;
     writes_full = checked.writes == 3'd7;
     handshake_expected = checked.handshake == HANDSHAKE_EXPECTED;
     handshake_conflict = checked.handshake == HANDSHAKE_CONFLICT;
     handshake_acked = checked.handshake == HANDSHAKE_ACKED;
+    handshake_until_data = checked.handshake == HANDSHAKE_UNTIL_DATA;
 
     result.entry = checked;
     result.failed = 1'b0;
@@ -92,6 +97,9 @@
         result.rule = 3'(RULE_DATA_WITHOUT_READ);
         if (!reads_idle)
           result.entry.reads = checked.reads - 3'd1;
+        // Under the new rule the BISnp is ordered after the last pending read, so the handshake ends here.
+        if (handshake_until_data && reads_last)
+          result.entry.handshake = HANDSHAKE_NONE;
       end
       ACTION_WRITE_DONE: begin
         result.failed = writes_idle;
@@ -106,7 +114,7 @@
         if (!checked.snoop_open) begin
           result.entry.snoop_open = 1'b1;
           result.entry.snoop_type = opcode_type;
-          result.entry.handshake = reads_idle ? HANDSHAKE_NONE : HANDSHAKE_EXPECTED;
+          result.entry.handshake = reads_idle ? HANDSHAKE_NONE : new_rule ? HANDSHAKE_UNTIL_DATA : HANDSHAKE_EXPECTED;
         end
       end
       ACTION_SNOOP_RESPONSE: begin
@@ -114,7 +122,7 @@
           result.failed = 1'b1;
           result.rule = 3'(RULE_RESPONSE_WITHOUT_SNOOP);
         end else begin
-          result.failed = handshake_expected || handshake_conflict;
+          result.failed = handshake_expected || handshake_conflict || handshake_until_data;
           result.rule = 3'(RULE_RESPONSE_BEFORE_HANDSHAKE);
           result.entry.snoop_open = 1'b0;
           result.entry.handshake = HANDSHAKE_NONE;
@@ -172,8 +180,8 @@
     taken.tag = header_tag;
     taken.untracked = 1'b1;
     taken.untracked_time = time_now;
-    empty_result = apply(empty, action, snoop_type, time_now);
-    taken_result = apply(taken, action, snoop_type, time_now);
+    empty_result = apply(empty, action, snoop_type, time_now, rule_select);
+    taken_result = apply(taken, action, snoop_type, time_now, rule_select);
   end
 
   // the found entry with a drop mark folded in
@@ -188,7 +196,7 @@
       held.untracked = 1'b1;
       held.untracked_time = time_now;
     end
-    held_result = apply(held, action, snoop_type, time_now);
+    held_result = apply(held, action, snoop_type, time_now, rule_select);
     occupied = held;
     occupied.untracked = 1'b1;
     occupied.untracked_time = time_now;
diff -ruN base/rtl/bfc_pkg.sv src/rtl/bfc_pkg.sv
--- base/rtl/bfc_pkg.sv
+++ src/rtl/bfc_pkg.sv
@@ -118,12 +118,13 @@
     return (channel == CHANNEL_BIRSP && opcode == OPCODE_BIRSP_I) || (channel == CHANNEL_REQ && opcode == OPCODE_MEM_CLN_EVCT);
   endfunction
 
-  // BIConflict handshake codes; 4 to 7 are spare
+  // BIConflict handshake codes; 5 to 7 are spare
   typedef enum logic [2:0] {
     HANDSHAKE_NONE = 3'd0,
     HANDSHAKE_EXPECTED = 3'd1,
     HANDSHAKE_CONFLICT = 3'd2,
-    HANDSHAKE_ACKED = 3'd3
+    HANDSHAKE_ACKED = 3'd3,
+    HANDSHAKE_UNTIL_DATA = 3'd4
   } handshake_t;
 
   typedef struct packed {
@@ -214,6 +215,7 @@
 
   localparam logic [31:0] IDENTITY = 32'hB1F0_0001;
   localparam logic [7:0] RULE_ENABLE_RESET = 8'hFF;
+  localparam int RULE_SELECT_BIT = 8;
   localparam logic [15:0] SNOOP_CAPACITY_RESET = 16'd16;
   localparam logic [7:0] UNTRACKED_LIFETIME_RESET = 8'd16;
 
diff -ruN base/rtl/bfc_ring_station.sv src/rtl/bfc_ring_station.sv
--- base/rtl/bfc_ring_station.sv
+++ src/rtl/bfc_ring_station.sv
@@ -14,6 +14,7 @@
   output logic                ring_out_valid,
   output logic [47:0]         ring_out_data,
   output bfc_pkg::control_t   settings,
+  output logic                rule_select,
   output logic                settings_request,
   input  logic                settings_acknowledge,
   input  logic                settings_loaded,
@@ -109,12 +110,21 @@
     .settings_loaded(settings_loaded)
   );
 
+  // A single bit needs no bundle, so the rule select stays out of the settings
+  // transfer and crosses on a synchronizer of its own.
+  always_ff @(posedge clk) begin
+    if (in_reset)
+      rule_select <= 1'b0;
+    else if (addressed && write && slot.address == REGISTER_RULE_ENABLE)
+      rule_select <= slot.data[RULE_SELECT_BIT];
+  end
+
   // ring register read
   logic [31:0] register_value;
 
   always_comb begin
     case (slot.address[2:0])
-      REGISTER_RULE_ENABLE[2:0]: register_value = {24'b0, current.rule_enable};
+      REGISTER_RULE_ENABLE[2:0]: register_value = {23'b0, rule_select, current.rule_enable};
       REGISTER_SNOOP_CAPACITY[2:0]: register_value = {16'b0, current.snoop_capacity};
       REGISTER_UNTRACKED_LIFETIME[2:0]: register_value = {24'b0, current.untracked_lifetime};
       REGISTER_IDENTITY[2:0]: register_value = IDENTITY;
diff -ruN base/rtl/bi_flow_checker.sv src/rtl/bi_flow_checker.sv
--- base/rtl/bi_flow_checker.sv
+++ src/rtl/bi_flow_checker.sv
@@ -77,6 +77,7 @@
 
   // settings in the core
   logic [7:0] rule_enable;
+  logic rule_select;
   logic [15:0] snoop_capacity;
   logic [7:0] untracked_lifetime;
   logic [7:0] coarse_time;
@@ -100,6 +101,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[0]),
@@ -121,6 +123,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[1]),
@@ -142,6 +145,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[2]),
@@ -163,6 +167,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[3]),
@@ -184,6 +189,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[4]),
@@ -205,6 +211,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[5]),
@@ -226,6 +233,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[6]),
@@ -247,6 +255,7 @@
     .lane_valid(lane_valid),
     .lane_header(lane_header),
     .rule_enable(rule_enable),
+    .rule_select(rule_select),
     .untracked_lifetime(untracked_lifetime),
     .coarse_time(coarse_time),
     .record_valid(source_valid[7]),
@@ -325,6 +334,7 @@
 
   // register ring
   control_t settings;
+  logic rule_select_ring;
   logic settings_request;
   logic settings_acknowledge;
   logic settings_loaded;
@@ -346,6 +356,7 @@
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
     .settings(settings),
+    .rule_select(rule_select_ring),
     .settings_request(settings_request),
     .settings_acknowledge(settings_acknowledge),
     .settings_loaded(settings_loaded),
@@ -372,6 +383,14 @@
     .untracked_lifetime(untracked_lifetime)
   );
 
+  // The ring reset clears the bit on its way to the core from its assertion, so
+  // the 0 starts across at once, not at the ring edge that clears the flop.
+  bfc_sync u_rule_select_sync (
+    .clk(core_clk),
+    .data_in(rule_select_ring && !ring_reset),
+    .data_out(rule_select)
+  );
+
   bfc_core_access u_core_access (
     .clk(core_clk),
     .reset_in(core_reset),
