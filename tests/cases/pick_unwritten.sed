# Deliberately wrong bench logs for the pick coverage check: bank 5's high register file is never written.
/^PICK bank 5 /s/ high reads \([0-9]*\) writes [0-9]*$/ high reads \1 writes 0/
