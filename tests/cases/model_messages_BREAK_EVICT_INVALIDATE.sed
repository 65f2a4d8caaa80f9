# Turns on BREAK_EVICT_INVALIDATE in the messages model: eviction ends with one invalidate, not a clean evict per sharer.
s/^\( *BREAK_EVICT_INVALIDATE: *\)false;/\1true; /
