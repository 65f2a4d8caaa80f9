# Turns on BREAK_HOLD_RETRY in the messages model: home agent holds a retried request instead of bouncing it.
s/^\( *BREAK_HOLD_RETRY: *\)false;/\1true; /
