# one flop of chain 3 is left out: its scan input is tied low and the next flop takes its scan input
/ \\u_bank_4\.u_queue\.drop_index\[5\]\$_DFF_P_  (/,/;$/s/\.SI([^)]*)/.SI(1'b0)/
/ \\u_bank_5\.u_queue\.drop_index\[12\]\$_DFF_P_  (/,/;$/s/\.SI([^)]*)/.SI(_011463_)/
