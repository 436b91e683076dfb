# Low-power revision: the compact settings, read first, with these changes

# clock tree
# the register files' clocks come through clock gates of their own
set macro_clock_gates 1
# The gates hang at the compact base's levels, because an ICGx5 driving one clock pin is about as fast
# as the buffer that drove both pins there (57 against 66 ps at the slow corner by the Liberty tables).
# The register tree is built to a 15 ps skew bound. At 25 ps it left 71 of the ingress lane registers
# about 45 ps ahead of the rest, 30.2 ps from the port registers' mean at the slow corner.
set clock_skew_bound 15

# metal-only ECO
set eco_keep_wires 1
