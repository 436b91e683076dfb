# Deliberately wrong ECO layout for the frozen macros and grid check: one flow table moves by one
# grid step, and one M5 strap of VDD goes.
s/^\(    - u_bank_4\.u_table\.u_ram fakeregfile_128x64 + FIXED ( \)1080 /\11081 /
/NEW M5 216 + SHAPE STRIPE ( 185268 1488 ) ( 185268 126639 )/d
