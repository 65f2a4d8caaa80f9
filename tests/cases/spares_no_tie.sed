# Fails the spare table, because cluster c00 loses its tie cell.
/^ *- spare_c00_tie /d
