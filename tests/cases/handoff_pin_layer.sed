# Fails the hand-off check "lef pins", because ctl_commit goes to M3 instead of M4.
/^  PIN ctl_commit$/,/^  END ctl_commit$/s/LAYER M4 ;/LAYER M3 ;/
