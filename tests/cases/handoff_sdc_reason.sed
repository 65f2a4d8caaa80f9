# Fails the hand-off check "sdc", because the reason line of the standalone shift-mode SDC is dropped.
/^# Shift mode is defined by scan_en held high\.$/d
