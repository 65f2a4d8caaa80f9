# Fails the missing_bank run at four banks, because the arm compares only the low two bits of the bank field (rtl/csr_block.sv), so a write naming bank 4 to 7 plants its error in bank 0 to 3.
s/held_wdata\[2:0\] == 3'(b);/held_wdata[1:0] == 2'(b);/
