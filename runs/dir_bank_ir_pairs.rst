.. ============================================================================
.. dir_bank_ir_pairs.rst   bank IR drop from the feed of each pair
.. ============================================================================

===================================
dir_bank, IR drop fed by each pair
===================================

The bank's IR run had been fed at the crossings of u_bank_0 alone. The four
pairs stand 126.432 µm apart, which is not a multiple of the top's 2.7 µm M6
pitch, so each pair's M6 straps cross the bank's M5 straps at other places
and in a different number. The two banks of a pair have the same crossings
in their own coordinates, since the west bank is the mirrored copy.

1. Runs
=======

The feed of each pair was written by the top's floorplan script
(bank_sources.py) from the top's floorplan DEF of commit e736242, with
--instance u_bank_0, u_bank_2, u_bank_4 and u_bank_6, and the bank's layout
of the same build was checked with each, in runs of its own::

    signoff run CONFIG --only ir --out build/signoff/ir_u_bank_N -j 2

CONFIG was a copy of signoff/dir_bank.toml that includes the pair's feed
in place of signoff/dir_bank_sources.toml. All four passed.

====  ========  ===============  ========  ========  =================================
Pair  Instance  Points VDD, VSS  VDD       VSS       Worst place
====  ========  ===============  ========  ========  =================================
0     u_bank_0  1780, 1890       0.4206%   0.3841%   clkbuf_memory_2 (14.202, 32.4)
1     u_bank_2  1779, 1890       0.4187%   0.3831%   clkbuf_memory_6 (14.202, 88.56)
2     u_bank_4  1819, 1848       0.4229%   0.3786%   clkbuf_memory_6 (14.202, 88.56)
3     u_bank_6  1819, 1848       0.4239%   0.3816%   clkbuf_memory_2 (14.202, 32.4)
====  ========  ===============  ========  ========  =================================

The worst place is that of VDD. The drop is set by the memory clock buffers'
distance to the nearest M5 strap inside the bank (``dir_bank_grid.rst``),
not by the crossings, so the four feeds differ by under 0.006 points.

2. Change
=========

Pair 3 gave the largest drop, 0.4239% on VDD, so the top's floorplan now
writes the feed of u_bank_6 and signoff/dir_bank_sources.toml holds it. On
VSS the feed of pair 0 is worse by 0.0025 points, which the bank's 0.5%
share covers many times over. The bank's complete sign-off of record reads
the new feed.
