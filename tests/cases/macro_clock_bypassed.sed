# the read clock of bank 3's flow table is taken from the gate's clock input, so the gate is bypassed
/ \\u_bank_3\.u_table\.u_ram  (/,/;$/s/\.rclk([^)]*)/.rclk(core_clk)/
