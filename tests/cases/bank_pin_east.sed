# Fails the floorplan check "signal pins west", because clk_core is moved to the bank's east edge.
/^    - clk_core + NET/,/FIXED/s/FIXED ( [0-9][0-9]* /FIXED ( 89004 /
