.. ============================================================================
.. dir_bank_grid.rst   bank grid pitch and its complete sign-off
.. ============================================================================

===========================================
dir_bank, strap pitch and complete sign-off
===========================================

The first complete sign-off of the bank (``dir_bank_first_signoff.rst``)
failed the static IR-drop check at 1.11% on VDD and 1.15% on VSS, against
the bank's share of 0.5%. This record covers the grid change that closed it,
the first complete run that passed, and the run that feeds the bank where
the top's M6 straps cross its M5 straps, as the design review's finding R10
asks.

1. Cause
========

The average drop was 0.11 mV, and the worst 7.8 mV lay at the twelve memory
clock buffers. Each is a BUFx12f that drives the two clock pins of a memory,
33 µW at TT, and stands at the end of a channel row beside the memory. With
one M5 strap of each net every 5.4 µm, the nearest strap was up to 4.3 µm
away along the M1 and M2 rails, which are 18 nm wide and together about
28 ohm/µm. The voltage report read::

    clkbuf_memory_3   21.006  32.400  0.692209
    FILLER_118_272    15.282  32.400  0.696006
    FILLER_118_56      3.078  32.400  0.700000

The memories themselves, at 8.2 mW each, dropped 2.9 mV through the vias
from the M5 straps to their M4 supply bars.

2. Fix
======

The M5 straps now stand every 2.16 µm, the pitch of the platform's own block
grid, in ``flow/dir_bank/pdn.tcl``. This doubles the straps over each channel
and the vias onto the memories' supply bars. Timing and routing kept their
figures. The table below compares the runs.

==========================  ===============  ===============  ===============  ===============
Figure                      5.4 µm straps    2.16 µm straps   M6 every 5.4 µm  M6 every 2.7 µm
==========================  ===============  ===============  ===============  ===============
sign-off run                full_bank        bank_full2       bank_ir3         bank_ir4
feed                        51 M5 pins       121 M5 pins      929 points       1,780 points
static drop, VDD            1.11%            0.41%            0.43%            0.42%
static drop, VSS            1.15%            0.37%            0.39%            0.38%
worst instance              clkbuf_memory_3  clkbuf_memory_2  clkbuf_memory_6  clkbuf_memory_2
setup slack, SS             +40.5 ps         +28.7 ps         not run          not run
hold slack, FF              +8.7 ps          +9.8 ps          not run          not run
router violations           0                0                not run          not run
==========================  ===============  ===============  ===============  ===============

The feed points of the last two columns are the crossings of the top's M6
straps with the bank's M5 pins in the floorplan of the top, taken for
u_bank_0 and written by ``flow/gerfalcon_ha/bank_sources.py`` into
``signoff/dir_bank_sources.toml``, first with the top's M6 straps every
5.4 µm and then every 2.7 µm (1,780 points on VDD and 1,890 on VSS). The
drop along the M5 straps between crossings adds at most 0.02 points.

3. Complete sign-off
====================

``signoff run signoff/dir_bank.toml --record --out build/signoff/bank_full2
-j 8`` on the sources of commit e4d15d2 ended with SIGNOFF PASS, 27 checks
passed and 7 not applicable (frozen, antenna, rebuilt, levels, goals,
faults, record). The checks that had failed in the first run passed as
below.

==========  ============================================================
Check       Result
==========  ============================================================
structure   6 of 6, the chain's tie net no longer joins scan_out[0]
equiv, rtl  6 of 6 and 7 of 7, compared with scan_en = 0
gatesim     22 of 22, from three random starts and all ones
mutants     90% of all and 95% of control mutants caught
ir          0.41% and 0.37%, fed over the M5 pins
==========  ============================================================

The run wrote its figures to ``runs/signoff.csv``. The rtl check notes that
222 of 11,469 compare points rest on 20,000 random cycles rather than a
proof.

The bank's sign-off of record is the same run on the frozen RTL (commit
c83fab4) with the final feed points, ``signoff run signoff/dir_bank.toml
--record --out build/signoff/dir_bank -j 6``. It ended with SIGNOFF PASS,
28 checks passed (rebuilt now among them) and 6 not applicable. Its
figures equal those of bank_full2 but for the drop, 0.42% on VDD and 0.38%
on VSS, and for line coverage, 99.5%.
