# Fails the hand-off check "lef pins", because the bank's clock pin moves from the west edge to the east edge.
/^  PIN clk_core$/,/^  END clk_core$/s/RECT  0 \([0-9.]*\) 0.192 /RECT  88.908 \1 89.1 /
