# Fails the missing_bank run at four banks, because ERR_INJECT keeps bit 31 set after a write that names a missing bank (rtl/csr_block.sv), which no bank ever clears.
s/inject_armed <= held_wdata\[31\] && inject_bank_valid;/inject_armed <= held_wdata[31];/
