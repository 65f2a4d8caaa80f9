# Fails the view comparison, because the M3 obstruction of the abstract stops short of the north edge.
/^  OBS$/,/^  END$/{/LAYER M3 ;/{n;s/RECT  0 0 89\.1 120\.42 ;/RECT  0 0 89.1 118.02 ;/}}
