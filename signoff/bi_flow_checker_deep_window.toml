# Power and static drop of the deep-table derivative at the sustained rate: its design and layout, with
# power measured over the workload's traffic window alone (four headers in every cycle), from the
# times that the bench prints, and the drop judged at that power. The derivative's limits hold,
# without the bound on the power at the whole workload, which the window does not judge.
include = ["signoff/bi_flow_checker_deep_window.limits.toml", "signoff/bi_flow_checker_deep.layout.toml"]

[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
