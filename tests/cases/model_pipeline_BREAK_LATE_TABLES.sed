# Turns on BREAK_LATE_TABLES in the pipeline model: flags, pseudo-LRU bits and log count change at S5.
s/^\( *BREAK_LATE_TABLES: *\)false;/\1true; /
