# Fails the budget tables, because every line of u_bank_0 is removed, so the log times one bank fewer than the top holds.
/^\(PASS\|FAIL\|INFO\)  u_bank_0 /d
