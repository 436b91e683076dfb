# the reporter's high FIFO macro is left out of the netlist
/ \\u_reporter\.u_fifo_high\.u_ram  (/,/;$/d
