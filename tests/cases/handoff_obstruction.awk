# Fails the hand-off check "lef obstructions", because the M3 obstruction shapes are dropped.
/^  OBS$/ { obstructions = 1 }
obstructions && /^    LAYER M3 ;$/ { getline; next }
{ print }
