.. ============================================================================
.. floorplan.rst   built floorplan of the top level and bank
.. ============================================================================

==========================
Gerfalcon-HA floorplan
==========================

1 Outlines
==========

Gerfalcon-HA is built as one hardened top level, gerfalcon_ha, which holds
eight placed copies of the hardened bank partition dir_bank in two columns
on either side of a vertical spine. The sizes are derived in the
Gerfalcon-HA specification, sections 8 and 9. This note gives them as they
stand in the built layout, in µm from the southwest corner of each level's
outline.

The figures come from the build of release 1.3, in which one layout of
each level is closed at a clk_core period of 833 ps and signed off at both
grades (Gerfalcon-HA specification, section 13). The outline, the pin edges
and the pin order are those of release 1.2. The figures are read from the
final DEF of each level, the bump list that the top's grid step writes for
sign-off, and the bank's LEF abstract. These are the layouts that the
sign-off runs signoff:dir_bank and signoff:dir_bank_1200 read for the bank,
and signoff:gerfalcon_ha and signoff:gerfalcon_ha_1200 for the top. The
outlines are given below.

============  ==================  ======================  ================  ==============
Level         Outline             Core                    Signal routing    Supply layers
============  ==================  ======================  ================  ==============
gerfalcon_ha  262.548 x 531.9     y = 0.54 to 531.9,      M2 to M7          M1, M2, M5 to M9
                                  4,862 sites wide
dir_bank      89.1 x 120.42       y = 0.27 to 120.15,     M2 to M5          M1, M2, M5
                                  1,650 sites x 444 rows
============  ==================  ======================  ================  ==============

Rows are 0.27 µm tall and sites 0.054 µm wide at both levels. The top's
rows 0 and 1, from y = 0 to 0.54 along the south edge, are cut with their
rails and blocked, because the south pins leave no room for the via stacks
that would join their VDD rail to M5. The bank's abstract blocks M1 to M5
over its whole outline, so the top's signal wires cross a bank on M6 and M7
alone.

2 Top level
===========

2.1 Banks
---------

Pair k, counted from the south, holds u_bank_2k in the west column and
u_bank_2k+1 in the east column. The master has its pins on its west edge,
so the west column is mirrored about the vertical axis (MY, written FN in
the DEF) and every bank faces the spine with its pins. The banks are fixed
at the origins below, which are the southwest corners of their placed
outlines.

========  ====  ======  ===================  ===========  ====================
Bank      Pair  Column  Origin               Orientation  Pin band, y
========  ====  ======  ===================  ===========  ====================
u_bank_0  0     west    (2.16, 30.0)         MY           74.268 to 106.14
u_bank_1  0     east    (171.288, 30.0)      R0           74.268 to 106.14
u_bank_2  1     west    (2.16, 156.432)      MY           200.7 to 232.572
u_bank_3  1     east    (171.288, 156.432)   R0           200.7 to 232.572
u_bank_4  2     west    (2.16, 282.864)      MY           327.132 to 359.004
u_bank_5  2     east    (171.288, 282.864)   R0           327.132 to 359.004
u_bank_6  3     west    (2.16, 409.296)      MY           453.564 to 485.436
u_bank_7  3     east    (171.288, 409.296)   R0           453.564 to 485.436
========  ====  ======  ===================  ===========  ====================

The pin band gives the centres of the first and last bank pin. The west
banks' pins lie on x = 91.26 and the east banks' on x = 171.288.

2.2 Spine, columns and channels
-------------------------------

The die is divided as below (Gerfalcon-HA specification, section 8.2).

======================  =====================  ======================  ==========
Area                    x                      y                       Width
======================  =====================  ======================  ==========
south strip             0 to 262.548           0 to 30.0               30.0 tall
west column             2.16 to 91.26          30.0 to 529.716         89.1
spine                   91.26 to 171.288       30.0 to 531.9           80.028
east column             171.288 to 260.388     30.0 to 529.716         89.1
channels in a column    both columns           150.42 to 156.432,      6.012 tall
                                               276.852 to 282.864,
                                               403.284 to 409.296
======================  =====================  ======================  ==========

The banks abut the spine. The margins are 2.16 µm at the west and east
edges and 2.184 µm at the north edge. Placement blockages cover x = 0 to
91.26 and x = 171.288 to 262.548 from y = 30.0 to the north edge, so no cell
stands beside or between the banks of a column, and across the whole width
from y = 0 to 0.54. The clock and scan enable trunks run up a lane at
x = 149.3, between the TSV field and the east spine stage fences. The
clk_core trunk is fed at a hub midway up the lane, and the repeater below
the hub (clk_core_middle_hub_buf, placed with its origin at
x = 149.31 and y = 120.69) is the LVT cell BUFx24_ASAP7_75t_L. It sets the
mean clk_core arrival at the top's registers (Gerfalcon-HA specification,
section 13.3).

2.3 Fences
----------

Each bank's spine stage is held in an exclusive fence beside the bank's pin
band, and cells that repair leaves inside a fence join it. The fences are
listed below.

=============  =====================  ======================
Spine stage    x                      y
=============  =====================  ======================
0              91.26 to 101.26        70.2 to 110.16
1              161.288 to 171.288     70.2 to 110.16
2              91.26 to 101.25        196.56 to 236.79
3              161.288 to 171.288     196.56 to 236.79
4              91.26 to 101.26        322.92 to 363.15
5              161.288 to 171.288     322.92 to 363.15
6              91.26 to 101.26        449.55 to 489.51
7              161.288 to 171.288     449.55 to 489.51
=============  =====================  ======================

Each fence reaches 4.0 to 4.2 µm beyond its pin band at either end. Fence 2
stops at the TSV field's placement blockage and is 9.99 µm wide. The south
strip is a region of x = 0 to 262.548 and y = 0 to 30.0 that holds the
ingress flops and credit FIFOs of the mesh ports and the egress flops.
Port buffers and repair cells may stand there too.

2.4 TSV field
-------------

The field for the stacked cache die is 36 x 36 µm, keep-out included, and
centred at (119.274, 212.76) (Gerfalcon-HA specification, section 8.3).
Its routing keep-out is the field itself, x = 101.274 to 137.274 and
y = 194.76 to 230.76, on M1 to M4. The placement blockage is widened to
whole sites and rows, x = 101.25 to 137.322 and y = 194.67 to 230.85
(36.072 x 36.18 µm), and the rows under it are cut, so no rail crosses it.
The final DEF, and the hand-off DEF copied from it, carry the routing
keep-out as a layer blockage on each of M1 to M4 beside the placement
blockage.

No cell stands in the field, and it holds no wire or supply shape on M1 to
M4. The layers in the table below cross it. A net is counted on a layer
where the metal of one of its wires on that layer, at its drawn width,
overlaps the field.

=====  ======================================  ==========================
Layer  Signal nets with wire in the field      Supply straps across it
=====  ======================================  ==========================
M5     239                                     14
M6     184                                     27
M7     126                                     14
M8     none                                    8
M9     none                                    7
=====  ======================================  ==========================

One of the M7 nets, net5565, runs along the field's west edge at
x = 101.264 and enters it by 6 nm, and it enters it on M6 by the same 6 nm.
The counts are taken from the top's final DEF of release 1.3.

The field lies in front of u_bank_2's pin band. That bank's wires leave
through fence 2, between the field and the west column.

2.5 Pins
--------

The top's signal pins lie on the south and west edges (Gerfalcon-HA
specification, section 8.4). South pins are 0.024 x 0.24 µm on M5 and west
pins 0.24 x 0.024 µm on M4, each centred on a track. The groups are listed below from west to east and from south to
north, each bus from bit 0 upward, with the centres of the first and last
pin.

====================================  =====  =====  ======  =====================
Group                                 Edge   Layer  Pins    Range
====================================  =====  =====  ======  =====================
mesh_req0 (valid, data, credit)       south  M5     66      x = 2.364 to 31.596
mesh_rsp0 (valid, data)               south  M5     65      x = 32.028 to 60.78
mesh_req1                             south  M5     66      x = 61.212 to 90.444
mesh_rsp1                             south  M5     65      x = 90.876 to 119.628
scan_in[0] to scan_in[18]             south  M5     19      x = 120.06 to 128.172
scan_en                               south  M5     1       x = 128.604
rst_core_n                            south  M5     1       x = 129.036
clk_core                              south  M5     1       x = 131.292
epoch_cmd_valid, _op, _ready          south  M5     4       x = 133.5 to 134.796
epoch_evt_valid, _code, _ready        south  M5     4       x = 135.228 to 136.572
scan_out[0] to scan_out[18]           south  M5     19      x = 137.004 to 144.876
mesh_req2                             south  M5     66      x = 145.308 to 173.82
mesh_rsp2                             south  M5     65      x = 174.252 to 202.332
mesh_req3                             south  M5     66      x = 202.764 to 231.228
mesh_rsp3                             south  M5     65      x = 231.66 to 259.74
mesh_link_up                          south  M5     1       x = 260.172
reg_req, reg_write, reg_addr          west   M4     14      y = 1.164 to 5.532
reg_wdata                             west   M4     32      y = 5.868 to 16.332
clk_reg, rst_reg_n                    west   M4     2       y = 16.668 to 17.004
reg_ack, reg_rdata                    west   M4     33      y = 17.34 to 28.14
scan_in[19], scan_out[19]             west   M4     2       y = 28.476 to 28.812
====================================  =====  =====  ======  =====================

The south edge holds 574 pins about 0.44 µm apart, and clk_core has 2 µm
clear on either side. The west edge holds 83 pins 0.336 to 0.384 µm apart,
all beside the south strip. The bank's 168 signal pins lie on M4 on the
master's west edge, 0.192 x 0.024 µm and 0.192 µm (four tracks) apart,
from y = 44.184 to 76.248 in the bank, in the order rsp_*, sts_*,
scan_out*, clk_core, rst_core_n, scan_en, scan_in*, ctl_* and req_* from
the south.

2.6 Spare cells
---------------

The top's own logic holds 54 clusters of spare cells (Gerfalcon-HA
specification, section 8.6). They stand where the table below gives,
and the spare cell table of gerfalcon_ha lists each cluster's position.

=========================  ========  ==========================================
Place                      Clusters  Position
=========================  ========  ==========================================
spine stage fences         8         centre of each fence, members of its group
south strip                8         y = 15, every 32.8 µm from x = 16.4
beside the epoch           1         the mean position of u_epoch_ctrl's cells
controller
beside the register port   1         the mean position of u_reg_port's cells,
                                     inside fence 0
spine                      36        wherever a logic cell was farther than
                                     22 µm from a cluster at the clock tree step
=========================  ========  ==========================================

No logic cell of the routed top lies farther than 21.79 µm from a cluster.
Every spare flop of the top hangs on the clk_core tree in this layout, and
none on clk_reg.

3 Bank
======

The twelve memories stand in two rows along the south and north edges of
the bank's core (Gerfalcon-HA specification, section 8.1). In each row the
two halves of a way face each other across a 10 µm channel, and the log
pair faces across a 6 µm channel at the east end. Memories that stand back
to back are 0.154 µm apart. The west end of each row, x = 0 to 4.248, is
left free for the datapath and the pins. The channels are listed below, the
same in both rows.

===============  ==========================  ===================  =======
Channel          Memories                    x                    Width
===============  ==========================  ===================  =======
way pair, west   fakeregfile_128x64 x 2      12.608 to 22.608     10.0
way pair, east   fakeregfile_128x64 x 2      39.482 to 49.482     10.0
log pair         fakeram_256x64 and          74.716 to 80.73      6.014
                 fakeram7_256x32
===============  ==========================  ===================  =======

The south row starts at y = 0.288 and the north row ends at y = 120.12.
The register files are 33.6 µm tall and the log memories 42 µm, so the
middle band between the log memories runs from y = 42.288 to 78.12, and
the pin band lies inside it.

Each memory keeps its pin edge clear of M5. A routing blockage 0.1 µm
wide runs along the pin edge of each of the twelve memories over its full
height, so that the router reaches the pins on M4 from the channel. Vias
dropped onto the pins from M5 broke the spacing rules to the memories' M4
supply bars. The final DEF is written from the routed database with the
twelve blockages, and the hand-off DEF is a copy of it. Each
channel also carries a soft placement blockage, which keeps the global
placer out while repair and hold buffers may still stand there.

The bank holds 14 clusters of spare cells. Eight stand in two rows of four
across the middle band, planned at y = 51.2 and 69.2 µm, and one stands in
the middle of each of the six channels of the memory rows, where the
memories' input and hold buffers stand. No logic cell of the routed bank
lies farther than 21.83 µm from a cluster. The spare cell table of dir_bank
lists each cluster's position.

The bank's routed layout is shown below. It is drawn in the same way as
the top's picture of section 6, and each memory is outlined in white under
its instance name.

.. image:: dir_bank_layout.png
   :alt: routed bank, twelve memories in a south and a north row around the datapath

4 Power grid
============

Both levels use VDD and VSS alone (Gerfalcon-HA specification, section 9).
The bank's M5 straps are its supply pins, and the top's M6 straps are
joined to them wherever they cross. The bank's grid is given below, with
the centre line of each rail's first strap.

=====  ================  =====  ==============  ==================  =======================
Layer  Direction         Width  Pitch per rail  First VSS, VDD      Extent
=====  ================  =====  ==============  ==================  =======================
M1     rails on rows     0.018  0.54            y = 0.27, 0.54      the core rows
M2     rails on rows     0.018  0.54            y = 0.27, 0.54      the core rows
M5     vertical straps   0.12   2.16            x = 0.3, 0.492      the whole outline
=====  ================  =====  ==============  ==================  =======================

The top's grid is given below in the same way.

=====  ================  =====  ==============  ==================  ====================================
Layer  Direction         Width  Pitch per rail  First VSS, VDD      Extent
=====  ================  =====  ==============  ==================  ====================================
M1     rails on rows     0.018  0.54            y = 0.54, 0.81      the rows of the spine and south strip
M2     rails on rows     0.018  0.54            y = 0.54, 0.81      as M1
M5     vertical straps   0.12   5.4             x = 1.2, 1.392      the spine, the south strip, the edge
                                                                    margins and the channels between banks
M6     horizontal        0.288  2.7             y = 1.2, 2.55       the whole die, over the banks
M7     vertical          0.544  5.4             x = 2.4, 5.1        the whole die
M8     horizontal        2.0    10.0            y = 10.95, 5.95     the whole die
M9     vertical          2.0    40.0 a column   x = 23.774, 3.774   four straps under each bump column
=====  ================  =====  ==============  ==================  ====================================

The M9 straps of a bump column stand on a 5 µm pitch with 3 µm between
them, and the columns alternate between the rails every 20 µm. VDD M8
straps run under the VDD bumps and VSS M8 straps 5 µm either side of the
VSS bumps, so every pad stands over M8 of its own rail. The M6 to M7 and
M8 to M9 vias have their cuts spread (0.078 and 0.114 µm cut pitch).

5 Bump array
============

The array is centred on the die. Its sites stand every 20 µm in 13
columns and 26 rows, and half of them carry a bump, so that VDD and VSS
alternate every 20 µm in both directions and each rail has a bump every
40 µm along its column. The bumps are listed below.

=====  =====  ===============  ========================  ========================
Rail   Bumps  Columns x rows   First bump                Last bump
=====  =====  ===============  ========================  ========================
VDD    91     7 x 13           (11.274, 15.95)           (251.274, 495.95)
VSS    78     6 x 13           (31.274, 35.95)           (231.274, 515.95)
=====  =====  ===============  ========================  ========================

Each bump lands on a pad 16 µm square over the four M9 straps of its rail,
which leaves 4 µm to the diagonal neighbours of the other rail. The pads
are not drawn in the layout. Sign-off feeds each bump at 32 points, eight
along each strap under its pad.

6 Layout
========

The picture below is drawn by ``make picture`` from the routed DEF of the
top level of release 1.3, and the bank's picture in section 3 from the
bank's. Supply nets, fill cells and placement blockages are hidden, and the
routed layout is dimmed so that the outlines stand out. Each picture is
about 2,000 pixels on its long side. The spine's buses and the south strip
carry most of the top's wiring, and the four spine stage fences of each
column stand beside the bank pin bands.

The outlines are taken from the DEF as listed below.

==================  =======  ======================  ==========================================
Outline             Colour   Label                   Taken from
==================  =======  ======================  ==========================================
bank or memory      white    instance name           the block instances
spine stage fence   yellow   stage 0 to stage 7      the fences spine_stage_0 to spine_stage_7
south strip         orange   south strip             the region south_strip
TSV field           cyan     TSV field               the hard placement blockage inside the die
spare cluster       magenta  c00, c01 and so on      the cells spare_cNN_*
==================  =======  ======================  ==========================================

A cluster's outline encloses every cell of its number NN and is grown by
1 µm on each side. A level without spare cells gets no cluster outline,
which the picture's log notes.

.. image:: layout.png
   :alt: routed top level, eight banks in two columns around the spine

7 Four-bank derivative
======================

The four-bank derivative is built as its own top level, gerfalcon_ha4,
which holds four placed copies of the bank partition dir_bank4 (Gerfalcon-HA
specification, section 1.3). Its scripts are those of the eight-bank
product, which derive every place from the bank count and the bank's
abstract, and its settings differ only in names, constraints, scan chains,
the bank whose feed points the bank's IR run takes, the clock hub repeater
and the pin slots below. The figures come from the release 1.4 build of
commit e1b59b5, read from the final DEF of each level as sign-off's runs
signoff:dir_bank4 and signoff:gerfalcon_ha4 read it. The outlines are
given below.

=============  ==================  ======================  ================  ==============
Level          Outline             Core                    Signal routing    Supply layers
=============  ==================  ======================  ================  ==============
gerfalcon_ha4  262.548 x 279.18    y = 0.54 to 279.18,     M2 to M7          M1, M2, M5 to M9
                                   4,862 sites wide
dir_bank4      89.1 x 120.42       y = 0.27 to 120.15,     M2 to M5          M1, M2, M5
                                   1,650 sites x 444 rows
=============  ==================  ======================  ================  ==============

The bank dir_bank4 keeps dir_bank's outline, memory places and
orientations, channels, grid and pin band. Its one extra pin, req_tag[21],
takes its place in the pin order of section 3, so every other pin moves by
at most one slot. Its start utilization is 63.4% and its routed
utilization 66.8%.

The top stands two mirrored pairs on the eight-bank product's 80.028 µm
spine, above the same 30 µm south strip. Pair 0 stands at y = 30.0 and
pair 1 at y = 156.432, 6.012 µm apart, and the north margin rounds the
height up to 1,034 rows. The TSV field is 36 µm square, centred at
(119.274, 111.672), 40% of the height up and 12 µm west of the centre
line, so it lies in front of u_bank_0's pin band, 10.0 µm east of the
spine's west edge, with placement and M1 to M4 routing blockages. Stage 0
keeps the 10 µm strip beside it, as stage 2 does in the eight-bank top.
The spine stage fences are listed below.

=====  ======================  ======================
Fence  x                       y
=====  ======================  ======================
0      91.26 to 101.25         69.93 to 110.43
1      161.288 to 171.288      69.93 to 110.43
2      91.26 to 101.26         196.56 to 236.79
3      161.288 to 171.288      196.56 to 236.79
=====  ======================  ======================

The south edge keeps slots for the eight-bank product's 19 clk_core chain
ports on either side of clk_core, of which 8 stay free on each side. Every
mesh and sideband pin therefore stands where it stands on gerfalcon_ha, and
the pins lie 0.449 µm apart west of clk_core and 0.438 µm east of it. The
register port stands on the west edge in the same places. The bumps keep
the pitch of section 5 over the shorter outline, 85 in all. Every bus to
the north pair fans out from the crossbar below the field and passes it on
M1 to M4 to its east, or over it on M5 to M7 (62, 32 and 46 nets). The
global route's overflow lies at the south pair's corners along the strip,
as in the eight-bank top, and none lies around the field (Gerfalcon-HA
run records, release 1.4, section 2).

The pictures below are drawn by ``make picture PRODUCT=four``, as in
section 6.

.. image:: gerfalcon_ha4_layout.png
   :alt: routed top level of the derivative, four banks around the spine

.. image:: dir_bank4_layout.png
   :alt: routed bank of the derivative

