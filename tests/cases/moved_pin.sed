# Deliberately wrong drop-in: host0_header[5] moves three M4 tracks (0.144 um) up the west edge.
/^    - host0_header\[5\] + NET /,/PLACED/s/+ PLACED ( 42 73740 ) N ;/+ PLACED ( 42 73884 ) N ;/
