# Sign-off of the deep-table derivative: 256 flow-table entries per bank in two register files each,
# in release 1.0's outline with its pins and straps
include = ["signoff/bi_flow_checker_deep.limits.toml", "signoff/bi_flow_checker_deep.layout.toml"]
