# Low-power revision: the compact settings, read first, with these changes

# clock tree
# the register files' clocks come through clock gates of their own
set macro_clock_gates 1
