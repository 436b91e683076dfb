# Low-power revision: the compact settings, read first, with these changes

# clock tree
# the register files' clocks come through clock gates of their own
set macro_clock_gates 1
# The gates hang at the compact base's levels, because an ICGx5 driving one clock pin is about as fast
# as the buffer that drove both pins there (57 against 66 ps at the slow corner by the Liberty tables).

# metal-only ECO
set eco_keep_wires 1
