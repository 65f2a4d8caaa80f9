# Turns on BREAK_LOG_ARRAY in the pipeline model: record takes the S2 flop value, not the forwarded one.
s/^\( *BREAK_LOG_ARRAY: *\)false;/\1true; /
