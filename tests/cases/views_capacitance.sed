# Fails the view comparison in the slow corner, because the capacitance of ctl_commit rises by 0.3 fF.
/^ *pin("ctl_commit")/,/^ *timing()/s/^\( *capacitance : \)0\.5602;/\10.8602;/
