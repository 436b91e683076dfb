# Sign-off of the deep-table derivative's ECO (the rule select by the all-layer ECO), on the derivative's routed database
include = "signoff/bi_flow_checker_deep.limits.toml"
design = "build/deep_eco_src/src/design.json"

[files]
synth = "build/deep_eco/synth/bi_flow_checker.v"
def = "build/deep_eco/routed.def"
gds = "build/deep_eco/bi_flow_checker.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, "ICGx*_ASAP7_75t_L/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; synthesis leaves the scan outputs tied low; every clock gate's test enable is scan_en"

# scan ports in func, on the clock of their chain
[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.4]

# shift: the tester's ports at 2 ns, the others as in func
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["host*", "device*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["event_ready"]
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["event_valid", "event_data"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in*", "ring_station_id"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# clock-domain crossings, named by their source registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.access_request", "u_core_access.access_acknowledge", "u_core_access.access_busy"]
reason = "four-phase handshake of a counter read, one level each way into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.core_in_reset"]
reason = "level that tells the ring that the core is in reset, held for the whole reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.u_control_sender.settings_request", "u_control_shadow.settings_acknowledge", "u_control_shadow.settings_loaded"]
reason = "toggles of the settings transfer: the request loads the core's shadow copy, the acknowledge and loaded levels return"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.u_control_sender.settings"]
to = ["u_control_shadow.rule_enable", "u_control_shadow.snoop_capacity", "u_control_shadow.untracked_lifetime"]
reason = "held bundle: the ring side keeps the settings stable until the synchronized request has loaded the shadow copy"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.access_address", "u_ring_station.request_data"]
to = ["u_core_access.counter_address", "u_core_access.probe_set"]
reason = "held with the counter read's request, which the core samples only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.access_value"]
to = ["u_ring_station.answer_value"]
reason = "held by the core until the synchronized acknowledge has been returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.rule_select"]
to = ["u_rule_select_sync.stage_1"]
reason = "rule select, a level that changes only on a ring write or a ring reset. A flow keeps the rule that its BISnp met, so the cycle in which the banks see a change is free"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "u_reset_sync_ring.stage_2"]
to = ["u_rule_select_sync.stage_1"]
reason = "the ring reset masks the rule select on its way into the synchronizer from its assertion, so its 0 crosses as a written 0 does; the reset leaves at the ring edge that releases the synchronizer, when the flop it masks is still cleared"

# resets: release through two stages, assertion at once
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync_core.stage_1", "u_reset_sync_core.stage_2"]
modes = ["func"]
reason = "active-low core reset into its synchronizer, released on the second core edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.stage_1", "u_reset_sync_ring.stage_2"]
modes = ["func"]
reason = "active-low ring reset into its synchronizer, released on the second ring edge"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_station.*"]
modes = ["func"]
reason = "assertion through the synchronizer's clear: the ring station's registers see a level that stays high for the whole reset, so a register that samples its edge late is cleared at the next edge by the registered copy, and ring_out_valid is masked by the level itself"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_bank_*.reset", "u_control_shadow.reset", "u_core_access.reset", "u_counters.reset", "u_ingress.reset",
      "u_reporter.reset", "u_snoop_filter.reset", "u_reporter.u_output.*"]
modes = ["func"]
reason = "assertion through the synchronizer's clear: the distribution registers and the event port's valid see a level that stays low for the whole reset, so a register that samples its edge late still holds reset in the next cycle"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester drives both resets as data on the scan clocks, timed by the shift constraints"

[[allow]]
what = "unread_input"
names = [
  "host0_header[69]", "host0_header[70]", "host0_header[71]", "host0_header[72]",
  "host0_header[73]", "host0_header[74]", "host0_header[75]", "host0_header[76]",
  "host0_header[77]", "host0_header[78]", "host0_header[79]", "host1_header[69]",
  "host1_header[70]", "host1_header[71]", "host1_header[72]", "host1_header[73]",
  "host1_header[74]", "host1_header[75]", "host1_header[76]", "host1_header[77]",
  "host1_header[78]", "host1_header[79]", "device0_header[69]", "device0_header[70]",
  "device0_header[71]", "device0_header[72]", "device0_header[73]", "device0_header[74]",
  "device0_header[75]", "device0_header[76]", "device0_header[77]", "device0_header[78]",
  "device0_header[79]", "device1_header[69]", "device1_header[70]", "device1_header[71]",
  "device1_header[72]", "device1_header[73]", "device1_header[74]", "device1_header[75]",
  "device1_header[76]", "device1_header[77]", "device1_header[78]", "device1_header[79]",
]
reason = "header bits 79 to 69 are reserved in every lane format and no rule reads them"

[power]
workload = "test=workload"
# Feed points of the chip above: for each rail five M9 straps, 43.2 um apart except the last VSS
# strap (32.4 um from its neighbour), at four heights 32 um apart, each fed over 12 um of the strap
# as a bump would be. That leaves about a third of the 3% for the drop of the levels above.
sources.VDD = [
  ["M9", 8.28, 10.00],
  ["M9", 8.28, 16.00],
  ["M9", 8.28, 22.00],
  ["M9", 8.28, 42.00],
  ["M9", 8.28, 48.00],
  ["M9", 8.28, 54.00],
  ["M9", 8.28, 74.00],
  ["M9", 8.28, 80.00],
  ["M9", 8.28, 86.00],
  ["M9", 8.28, 106.00],
  ["M9", 8.28, 112.00],
  ["M9", 8.28, 118.00],
  ["M9", 51.48, 10.00],
  ["M9", 51.48, 16.00],
  ["M9", 51.48, 22.00],
  ["M9", 51.48, 42.00],
  ["M9", 51.48, 48.00],
  ["M9", 51.48, 54.00],
  ["M9", 51.48, 74.00],
  ["M9", 51.48, 80.00],
  ["M9", 51.48, 86.00],
  ["M9", 51.48, 106.00],
  ["M9", 51.48, 112.00],
  ["M9", 51.48, 118.00],
  ["M9", 94.68, 10.00],
  ["M9", 94.68, 16.00],
  ["M9", 94.68, 22.00],
  ["M9", 94.68, 42.00],
  ["M9", 94.68, 48.00],
  ["M9", 94.68, 54.00],
  ["M9", 94.68, 74.00],
  ["M9", 94.68, 80.00],
  ["M9", 94.68, 86.00],
  ["M9", 94.68, 106.00],
  ["M9", 94.68, 112.00],
  ["M9", 94.68, 118.00],
  ["M9", 137.88, 10.00],
  ["M9", 137.88, 16.00],
  ["M9", 137.88, 22.00],
  ["M9", 137.88, 42.00],
  ["M9", 137.88, 48.00],
  ["M9", 137.88, 54.00],
  ["M9", 137.88, 74.00],
  ["M9", 137.88, 80.00],
  ["M9", 137.88, 86.00],
  ["M9", 137.88, 106.00],
  ["M9", 137.88, 112.00],
  ["M9", 137.88, 118.00],
  ["M9", 181.08, 10.00],
  ["M9", 181.08, 16.00],
  ["M9", 181.08, 22.00],
  ["M9", 181.08, 42.00],
  ["M9", 181.08, 48.00],
  ["M9", 181.08, 54.00],
  ["M9", 181.08, 74.00],
  ["M9", 181.08, 80.00],
  ["M9", 181.08, 86.00],
  ["M9", 181.08, 106.00],
  ["M9", 181.08, 112.00],
  ["M9", 181.08, 118.00],
]
sources.VSS = [
  ["M9", 26.68, 10.00],
  ["M9", 26.68, 16.00],
  ["M9", 26.68, 22.00],
  ["M9", 26.68, 42.00],
  ["M9", 26.68, 48.00],
  ["M9", 26.68, 54.00],
  ["M9", 26.68, 74.00],
  ["M9", 26.68, 80.00],
  ["M9", 26.68, 86.00],
  ["M9", 26.68, 106.00],
  ["M9", 26.68, 112.00],
  ["M9", 26.68, 118.00],
  ["M9", 69.88, 10.00],
  ["M9", 69.88, 16.00],
  ["M9", 69.88, 22.00],
  ["M9", 69.88, 42.00],
  ["M9", 69.88, 48.00],
  ["M9", 69.88, 54.00],
  ["M9", 69.88, 74.00],
  ["M9", 69.88, 80.00],
  ["M9", 69.88, 86.00],
  ["M9", 69.88, 106.00],
  ["M9", 69.88, 112.00],
  ["M9", 69.88, 118.00],
  ["M9", 113.08, 10.00],
  ["M9", 113.08, 16.00],
  ["M9", 113.08, 22.00],
  ["M9", 113.08, 42.00],
  ["M9", 113.08, 48.00],
  ["M9", 113.08, 54.00],
  ["M9", 113.08, 74.00],
  ["M9", 113.08, 80.00],
  ["M9", 113.08, 86.00],
  ["M9", 113.08, 106.00],
  ["M9", 113.08, 112.00],
  ["M9", 113.08, 118.00],
  ["M9", 156.28, 10.00],
  ["M9", 156.28, 16.00],
  ["M9", 156.28, 22.00],
  ["M9", 156.28, 42.00],
  ["M9", 156.28, 48.00],
  ["M9", 156.28, 54.00],
  ["M9", 156.28, 74.00],
  ["M9", 156.28, 80.00],
  ["M9", 156.28, 86.00],
  ["M9", 156.28, 106.00],
  ["M9", 156.28, 112.00],
  ["M9", 156.28, 118.00],
  ["M9", 188.68, 10.00],
  ["M9", 188.68, 16.00],
  ["M9", 188.68, 22.00],
  ["M9", 188.68, 42.00],
  ["M9", 188.68, 48.00],
  ["M9", 188.68, 54.00],
  ["M9", 188.68, 74.00],
  ["M9", 188.68, 80.00],
  ["M9", 188.68, 86.00],
  ["M9", 188.68, 106.00],
  ["M9", 188.68, 112.00],
  ["M9", 188.68, 118.00],
]

# The ECO starts at the base revision's routed layout and keeps its pins, their order, the outline
# and the clock tree, and the wires of M8, V8 and M9, which carry only the power grid. Macro places
# and the M5 and M6 straps, which share their layers with signal wires, are held by the project's
# own check (scripts/check_frozen.py).
[frozen]
start = "build/deep/routed.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_ring_station.rule_select*", "u_rule_select_sync.stage_*"]
reason = "the rule select's ring flop and its two synchronizer flops are new sinks, placed on existing ring_clk and core_clk leaves"

# goals of the ECO alone: cells added, resized and moved, at most 400 in all (the sum is held by the
# targets check)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_resized"
max = 400

[[goal]]
figure = "cells_moved"
max = 400

# release 1.0's outline, 3:2
[[goal]]
figure = "die_width_um"
max = 190.674

[[goal]]
figure = "die_height_um"
max = 127.71
