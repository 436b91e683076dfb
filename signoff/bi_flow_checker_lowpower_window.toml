# Power and static drop of the low-power revision at the sustained rate: its design and layout, with
# power measured over the workload's traffic window alone (254 to 3,254 ns, four headers in every
# cycle) and the drop judged at that power. The compact derivative's limits hold: the low-power bound
# of 65 mW judges the whole workload, not the window.
include = ["signoff/bi_flow_checker_compact.limits.toml", "signoff/bi_flow_checker_lowpower.layout.toml"]

[power]
from_ns = 254.0
to_ns = 3254.0
