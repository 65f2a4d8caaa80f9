# Fails the spare table, because the tie cell of cluster c00 becomes a TIEHI.
/^ *- spare_c00_tie /s/ TIELOx1_/ TIEHIx1_/
