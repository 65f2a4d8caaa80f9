# Turns on BREAK_NO_HISTORY in the pipeline model: S3 merge ignores the write history.
s/^\( *BREAK_NO_HISTORY: *\)false;/\1true; /
