# Fails the spare table, because every spare cell is removed.
/^ *- spare_c[0-9][0-9]_/d
