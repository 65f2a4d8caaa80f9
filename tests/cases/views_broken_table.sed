# Makes the fast corner unreadable, because one row of the first hold table of ctl_commit loses a value.
/^ *pin("ctl_commit")/,/^ *pin("ctl_inject_arm")/s/^ "73\.93,72\.46,/ "73.93,/
