# Asynchronous reset inputs

# Both resets assert at any time and release through their reset synchronizers, so they have no clock.
# The bound keeps the wire to the synchronizer within one period of its own clock. It also covers the
# arcs through the synchronizer's clear to event_valid and ring_out_valid, which each reset masks from
# its assertion.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
