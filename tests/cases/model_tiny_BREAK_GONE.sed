# Names BREAK_GONE, a flag that the tiny model does not have.
s/^\( *BREAK_GONE: *\)false;/\1true; /
