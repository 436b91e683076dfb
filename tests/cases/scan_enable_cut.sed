# Deliberately wrong netlist for the scan shift check: one counter flop loses its scan enable, so its
# chain keeps its structure but no longer shifts through that flop.
/ \\u_counters\.read_data\[18\]\$_DFF_P_  (/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
