# Fails the spare table, because cluster c00 loses its XOR.
/^ *- spare_c00_xor0 /d
