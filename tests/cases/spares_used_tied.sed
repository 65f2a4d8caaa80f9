# Fails the spare table, because spare_c00_nand0 takes a functional net on A and leaves B on the tie net.
/^    - spare_c00_tie_lo /,/+ USE /s/ ( spare_c00_nand0 A )//
s/^\(    - _0001_ \)/\1( spare_c00_nand0 A ) /
