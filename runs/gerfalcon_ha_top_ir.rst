===========================================
gerfalcon_ha, static IR drop from the bumps
===========================================

The top level is fed from a bump array centred on the die, in which VDD and
VSS bumps alternate every 20 um in both directions, so that each rail has a
bump every 40 um along its column. The top's share of the static drop is
2.5% of the supply on each rail. Sign-off's IR check ran on the routed top
at the power of the top's workload, 833 mW, of which the eight banks draw
821 mW (102.6 mW each, from the bank's own run). The bank views are those
with the bank's M5 straps every 2.16 um.

1. Sources
==========

``flow/gerfalcon_ha/bumps.tcl`` writes the bumps after the grid is built, to
``build/gerfalcon_ha/results/bumps.toml``. The committed copy,
``signoff/gerfalcon_ha_bumps.toml``, is included by
``signoff/gerfalcon_ha.toml``, and its ``[[rebuilt]]`` entry has sign-off
compare it with the built one.

Each bump lands on a pad 16 um square (``bump_pad`` in
``flow/gerfalcon_ha/geometry.tcl``), which is joined to the M9 strap under
it over the pad's whole length. The specification gives no pad size. 16 um
leaves 4 um to the diagonal neighbours of the other rail. A bump is
therefore given as points on the M9 strap under its pad, spread so that the
squares that sign-off makes of them, as wide as the strap, cover the pad's
length. On the first grid that was 10 points a bump, and on the final grid,
with 10 um straps, 2 points a bump (182 on VDD and 156 on VSS).

2. Cause
========

The first run failed with 5.2% on VDD and 6.2% on VSS, as shown below.

::

    FAIL  ir           0 of 2 items passed, 414 s
            fail drop/VDD: 5.231 % (at most 2.5), 36.6 mV at u_bank_6 (67.534, 469.505)
            fail drop/VSS: 6.1617 % (at most 2.5), 43.1 mV at u_bank_5 (195.423, 343.074)

M8 and M9 straps were 1.6 um wide, and the kit gives both layers 0.4 ohm a
square, so a bump's current crossed up to 20 um of M9 at 0.25 ohm/um before
it reached the next M8 strap of its rail. Each rail's M8 ran every 20 um,
so that a VSS bump stood midway between two VSS M8 straps, 10 um from
either. With one point a bump the same grid read 10.5% on VSS.

With M8 and M9 widened, the drop still read 3.2% on both rails. The solver
was then run again with one layer's resistance at a tenth. Only M5 moved
the result much, from 3.25% to 1.10% on VDD, and M5 at a hundredth left
0.96% on VDD and 0.80% on VSS. The rest of the drop lies in the banks' own
M5 pins, 0.12 um wide, because the solver loads each pin shape of a bank at
its middle, so that a bank's current runs along its pins from the top's
M6 crossings to those points. By the split of the specification (section
9), the drop along the banks' straps is the bank's, but the check counts it
at the top as well.

3. Fix
======

The grid of ``flow/gerfalcon_ha/pdn.tcl`` was changed in two steps, so that
the top's drop with that load stays within its share.

* M9 straps are 10 um wide. M8 straps are 2 um wide, the layer's largest,
  with each rail every 10 um. VDD M8 straps run right under the VDD bumps
  and VSS M8 straps 5 um either side of the VSS bumps.
* Each rail's M6 runs every 2.7 um and its M7 every 5.4 um, twice as dense
  as before, so that the way along a bank's pin to the nearest M6 crossing
  is at most 1.35 um. M6 and M7 are routing layers, and global routing
  overflow rose from 3 to 7 tracks on 7 gcell edges, all with free tracks.
  The detailed route ends with no violation.

The table below gives the drop of each grid.

==========================================  =======  =======
Grid and sources                            VDD      VSS
==========================================  =======  =======
first grid, one point a bump                5.38%    10.55%
first grid, points under the pads           5.23%    6.16%
M8 and M9 widened                           3.25%    3.20%
as above, M5 resistance at a hundredth      0.96%    0.80%
M6 every 2.7 um                             2.51%    2.39%
M6 every 2.7 um and M7 every 5.4 um         1.95%    1.90%
==========================================  =======  =======

4. Bank feed points
===================

The bank's own IR run is fed where the top's M6 straps of a net cross the
bank's M5 pins of the same net (design review finding R10).
``flow/gerfalcon_ha/bank_sources.py`` reads the top's floorplan DEF (the
banks' places and orientations, and the M6 straps of VDD and VSS) and the
bank's LEF, and writes the crossings of ``u_bank_0`` in the bank's own
coordinates to ``build/gerfalcon_ha/results/dir_bank_sources.toml``. The
floorplan stage runs it. A crossing counts where the strap's whole width
lies on the pin, and the count of each bank equals the M5 to M6 vias over
it. The committed copy is ``signoff/dir_bank_sources.toml``.

The table below gives the points of each pair of banks on the final grid.
The two banks of a pair are alike, the east bank being the mirror image of
the west one. The pairs stand 126.432 um apart, which is no multiple of the
M6 pitch, so the rows of crossings move by 2.232 um from one pair to the
next and no two pairs share a point.

=============  ==========  ==========  ============================
Banks          VDD points  VSS points  lowest VDD and VSS row (um)
=============  ==========  ==========  ============================
u_bank_0, 1    1,780       1,890       2.250, 0.900
u_bank_2, 3    1,779       1,890       2.718, 1.368
u_bank_4 to 7  1,819       1,848       0.486 to 0.954, 1.836 to 2.304
=============  ==========  ==========  ============================

Every point of ``u_bank_0`` lies on an M5 strap of its net in the bank's own
final DEF.

5. Not run or not checked
=========================

The drop reads the banks' pins as the solver loads them, so the top's
figure holds the drop along those pins too. The bank's own run with these
feed points was not made here. Current density is not judged. The pads are
not drawn in the layout.
