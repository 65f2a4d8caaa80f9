# Fails the view comparison, because the pin ctl_commit of the abstract moves one track up.
/^  PIN ctl_commit$/,/^  END ctl_commit$/s/RECT  0 60\.576 0\.192 60\.6 ;/RECT  0 60.6 0.192 60.624 ;/
