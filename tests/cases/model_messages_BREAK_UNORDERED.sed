# Turns on BREAK_UNORDERED in the messages model: messages to one core may pass each other.
s/^\( *BREAK_UNORDERED: *\)false;/\1true; /
