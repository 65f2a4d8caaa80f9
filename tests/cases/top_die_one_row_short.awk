# Fails the outline check of utilization, because the top's die loses one row (0.27 um) at the north edge.
/^DIEAREA / { $(NF - 2) -= 270 }

{ print }
