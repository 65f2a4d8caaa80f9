# Fails the scan flush, because the SI pin of the netlist's first scan flop is tied low, which cuts its chain.
0,/\.SI([^)]*)/s//.SI(1'b0)/
