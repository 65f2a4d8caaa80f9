# Passes the spare table with a larger largest distance, because every gate of cluster c01 leaves the tie net.
s/^\(    - spare_c01_tie_lo ( spare_c01_tie L )\) /\1 ;\n    - eco_c01_inputs /
