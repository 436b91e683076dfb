# Sign-off of the 1.1 GHz speed grade of the low-power revision, in the compact outline with its spare cells
include = ["signoff/bi_flow_checker_fast.limits.toml", "signoff/bi_flow_checker_fast.layout.toml"]
