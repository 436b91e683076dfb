# Sign-off of the low-power revision's metal-only ECO (the rule select on spare cells), on the low-power routed database
include = "signoff/bi_flow_checker_lowpower.limits.toml"
design = "build/lowpower_eco_src/src/design.json"

[files]
synth = "build/lowpower_metal_eco/synth/bi_flow_checker.v"
def = "build/lowpower_metal_eco/routed.def"
gds = "build/lowpower_metal_eco/bi_flow_checker.gds"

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
from = ["spares.ring.flop_0"]
to = ["spares.sync_0.stage_1"]
reason = "rule select, held in a spare ring flop and brought in by the spare synchronizer at the centre; a level that changes only on a ring write or a ring reset. A flow keeps the rule that its BISnp met, so the cycle in which the banks see a change is free"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "u_reset_sync_ring.stage_2"]
to = ["spares.sync_0.stage_1"]
reason = "the ring reset masks the rule select on its way into the spare synchronizer from its assertion, so its 0 crosses as a written 0 does; the reset leaves at the ring edge that releases the synchronizer, when the flop it masks is still cleared"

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
to = ["u_ring_station.*", "spares.ring.flop_0"]
modes = ["func"]
reason = "assertion through the synchronizer's clear: the ring station's registers (the rule select's spare flop among them) see a level that stays high for the whole reset, so a register that samples its edge late is cleared at the next edge by the registered copy, and ring_out_valid is masked by the level itself"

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
# Feed points of the chip above: four VSS and five VDD straps on M9, 43.2 um apart except the VDD
# strap at the east edge (32.4 um from its neighbour), at four heights 32 um apart, each fed over
# 12 um of the strap as a bump would be.
sources.VDD = [
  ["M9", 8.28, 3.78],
  ["M9", 8.28, 9.78],
  ["M9", 8.28, 15.78],
  ["M9", 8.28, 35.78],
  ["M9", 8.28, 41.78],
  ["M9", 8.28, 47.78],
  ["M9", 8.28, 67.78],
  ["M9", 8.28, 73.78],
  ["M9", 8.28, 79.78],
  ["M9", 8.28, 99.78],
  ["M9", 8.28, 105.78],
  ["M9", 8.28, 111.78],
  ["M9", 51.48, 3.78],
  ["M9", 51.48, 9.78],
  ["M9", 51.48, 15.78],
  ["M9", 51.48, 35.78],
  ["M9", 51.48, 41.78],
  ["M9", 51.48, 47.78],
  ["M9", 51.48, 67.78],
  ["M9", 51.48, 73.78],
  ["M9", 51.48, 79.78],
  ["M9", 51.48, 99.78],
  ["M9", 51.48, 105.78],
  ["M9", 51.48, 111.78],
  ["M9", 94.68, 3.78],
  ["M9", 94.68, 9.78],
  ["M9", 94.68, 15.78],
  ["M9", 94.68, 35.78],
  ["M9", 94.68, 41.78],
  ["M9", 94.68, 47.78],
  ["M9", 94.68, 67.78],
  ["M9", 94.68, 73.78],
  ["M9", 94.68, 79.78],
  ["M9", 94.68, 99.78],
  ["M9", 94.68, 105.78],
  ["M9", 94.68, 111.78],
  ["M9", 137.88, 3.78],
  ["M9", 137.88, 9.78],
  ["M9", 137.88, 15.78],
  ["M9", 137.88, 35.78],
  ["M9", 137.88, 41.78],
  ["M9", 137.88, 47.78],
  ["M9", 137.88, 67.78],
  ["M9", 137.88, 73.78],
  ["M9", 137.88, 79.78],
  ["M9", 137.88, 99.78],
  ["M9", 137.88, 105.78],
  ["M9", 137.88, 111.78],
  ["M9", 170.28, 3.78],
  ["M9", 170.28, 9.78],
  ["M9", 170.28, 15.78],
  ["M9", 170.28, 35.78],
  ["M9", 170.28, 41.78],
  ["M9", 170.28, 47.78],
  ["M9", 170.28, 67.78],
  ["M9", 170.28, 73.78],
  ["M9", 170.28, 79.78],
  ["M9", 170.28, 99.78],
  ["M9", 170.28, 105.78],
  ["M9", 170.28, 111.78],
]
sources.VSS = [
  ["M9", 26.68, 3.78],
  ["M9", 26.68, 9.78],
  ["M9", 26.68, 15.78],
  ["M9", 26.68, 35.78],
  ["M9", 26.68, 41.78],
  ["M9", 26.68, 47.78],
  ["M9", 26.68, 67.78],
  ["M9", 26.68, 73.78],
  ["M9", 26.68, 79.78],
  ["M9", 26.68, 99.78],
  ["M9", 26.68, 105.78],
  ["M9", 26.68, 111.78],
  ["M9", 69.88, 3.78],
  ["M9", 69.88, 9.78],
  ["M9", 69.88, 15.78],
  ["M9", 69.88, 35.78],
  ["M9", 69.88, 41.78],
  ["M9", 69.88, 47.78],
  ["M9", 69.88, 67.78],
  ["M9", 69.88, 73.78],
  ["M9", 69.88, 79.78],
  ["M9", 69.88, 99.78],
  ["M9", 69.88, 105.78],
  ["M9", 69.88, 111.78],
  ["M9", 113.08, 3.78],
  ["M9", 113.08, 9.78],
  ["M9", 113.08, 15.78],
  ["M9", 113.08, 35.78],
  ["M9", 113.08, 41.78],
  ["M9", 113.08, 47.78],
  ["M9", 113.08, 67.78],
  ["M9", 113.08, 73.78],
  ["M9", 113.08, 79.78],
  ["M9", 113.08, 99.78],
  ["M9", 113.08, 105.78],
  ["M9", 113.08, 111.78],
  ["M9", 156.28, 3.78],
  ["M9", 156.28, 9.78],
  ["M9", 156.28, 15.78],
  ["M9", 156.28, 35.78],
  ["M9", 156.28, 41.78],
  ["M9", 156.28, 47.78],
  ["M9", 156.28, 67.78],
  ["M9", 156.28, 73.78],
  ["M9", 156.28, 79.78],
  ["M9", 156.28, 99.78],
  ["M9", 156.28, 105.78],
  ["M9", 156.28, 111.78],
]

# The metal-only ECO starts at the low-power base's own routed layout and changes only wires and vias. It
# keeps every cell in its place with its master, fill too, the pins, their order, the outline and the
# clock tree, whose spare flops were sinks from the start. Of the metal and via layers it holds V7 and
# the power grid's M8, V8 and M9; it routes on M1 to M7 with V1 to V6, the layers of the nets whose pins
# change. Macro places and the M5 and M6 straps are held by the project's own check
# (scripts/check_frozen.py).
[frozen]
start = "build/lowpower/routed.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# a metal-only change adds, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# outline of the compact derivative, 3:2
[[goal]]
figure = "die_width_um"
max = 171.666

[[goal]]
figure = "die_height_um"
max = 115.56
