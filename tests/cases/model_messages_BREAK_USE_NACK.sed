# Turns on BREAK_USE_NACK in the messages model: home agent takes a nack as allocated.
s/^\( *BREAK_USE_NACK: *\)false;/\1true; /
