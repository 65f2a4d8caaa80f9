# Fails the spare table on distance, because every cluster is moved to the
# origin, so the far corner of the level is left without a spare in reach.
/^ *- spare_c[0-9][0-9]_/s/+ \(PLACED\|FIXED\) ( -\?[0-9]* -\?[0-9]* )/+ \1 ( 0 0 )/
