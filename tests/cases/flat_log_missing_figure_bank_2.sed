# Fails the budget tables of the four-bank derivative, because the inside figure of u_bank_2 ctl_* is removed.
/^PASS  u_bank_2 ctl_\* inside ps/d
