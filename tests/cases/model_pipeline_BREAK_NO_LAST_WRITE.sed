# Turns on BREAK_NO_LAST_WRITE in the pipeline model: S2 flop ignores the last-write register.
s/^\( *BREAK_NO_LAST_WRITE: *\)false;/\1true; /
