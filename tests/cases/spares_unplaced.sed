# Fails the spare table, because the first NAND of cluster c00 is left unplaced.
/^ *- spare_c00_nand0 /s/+ \(PLACED\|FIXED\) ( -\?[0-9]* -\?[0-9]* ) [NSEWF]*/+ UNPLACED/
