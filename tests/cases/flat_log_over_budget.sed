# Fails the budget tables, because the inside figure of u_bank_3 sts_* becomes 400.0 ps, over its 325 ps budget.
s/^\(PASS  u_bank_3 sts_\* inside ps  *\)[0-9.][0-9.]*/\1400.0/
