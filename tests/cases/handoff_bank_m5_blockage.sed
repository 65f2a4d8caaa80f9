# Fails the hand-off checks "def blockages" and "signoff run", because the bank's DEF loses its twelve M5 routing blockages.
/^ *- LAYER M5 /d
