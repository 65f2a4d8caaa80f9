# Turns on BREAK_COMMIT_OPEN in the messages model: commit taken while transactions are open.
s/^\( *BREAK_COMMIT_OPEN: *\)false;/\1true; /
