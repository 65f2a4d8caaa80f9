# Fails the budget tables, because the inside figure of u_bank_5 ctl_* is removed.
/^PASS  u_bank_5 ctl_\* inside ps/d
