# Turns on BREAK_NOTHING in the tiny model, which gives no counterexample.
s/^\( *BREAK_NOTHING: *\)false;/\1true; /
