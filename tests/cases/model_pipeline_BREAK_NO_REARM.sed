# Turns on BREAK_NO_REARM in the pipeline model: rollback leaves the high-water report disarmed.
s/^\( *BREAK_NO_REARM: *\)false;/\1true; /
