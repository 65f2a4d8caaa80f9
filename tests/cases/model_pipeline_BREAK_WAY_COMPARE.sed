# Turns on BREAK_WAY_COMPARE in the pipeline model: forwarding matches the way and ignores the set.
s/^\( *BREAK_WAY_COMPARE: *\)false;/\1true; /
