# Turns on BREAK_PREPARED_VALUE in the pipeline model: S4 writes the entry prepared at S3, without the slot one ahead.
s/^\( *BREAK_PREPARED_VALUE: *\)false;/\1true; /
