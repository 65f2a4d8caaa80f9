# Fails the spare table on distance, because every gate of cluster c00 leaves the tie net, so c00 no longer counts.
s/^\(    - spare_c00_tie_lo ( spare_c00_tie L )\) /\1 ;\n    - eco_c00_inputs /
