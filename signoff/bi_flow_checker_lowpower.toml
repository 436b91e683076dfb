# Sign-off of the low-power revision of the compact derivative: the register files' clocks gated by their
# accesses, in the compact outline with its spare cells
include = ["signoff/bi_flow_checker_lowpower.limits.toml", "signoff/bi_flow_checker_lowpower.layout.toml"]
