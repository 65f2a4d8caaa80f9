# Fails the macro views, because the first hold arc becomes a recovery arc, which the generator does not read.
0,/hold_rising/s/hold_rising/recovery_rising/
