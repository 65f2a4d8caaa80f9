# Fails the hand-off checks "def blockages" and "signoff run", because the top's DEF loses the TSV field's blockages on M1 to M4.
/^ *- LAYER M[1-4] /d
