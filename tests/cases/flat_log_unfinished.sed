# Fails the budget tables, because the closing lines are removed, as if the timing run had not finished.
/^flat_timing.tcl: /d
