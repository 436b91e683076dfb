# Power and static drop of the compact base with spare cells at the sustained rate: the compact
# configuration, with power measured over the workload's traffic window alone (254 to 3,254 ns, four
# headers in every cycle) and the drop judged at that power. The compact derivative's limits hold.
include = "signoff/bi_flow_checker_compact.toml"

[power]
from_ns = 254.0
to_ns = 3254.0
