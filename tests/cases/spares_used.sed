# Passes the spare table and lists spare_c00_nand0 as used, because both its inputs move from the tie net to functional nets.
/^    - spare_c00_tie_lo /,/+ USE /s/ ( spare_c00_nand0 [AB] )//g
s/^\(    - _0001_ \)/\1( spare_c00_nand0 A ) /
s/^\(    - _0002_ \)/\1( spare_c00_nand0 B ) /
