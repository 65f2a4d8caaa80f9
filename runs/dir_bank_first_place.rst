============================================
dir_bank, first RTL through placement
============================================

This is the first pass of the directory bank at full size with its real RTL
(``rtl/files_bank.f``), through synthesis, floorplan, scan insertion,
placement and a trial global route, at 900 ps at SS (0.63 V, 100 C) with
5% derates, 10% on the memories and 25 ps of setup uncertainty. It was run
with ``make channels-bank`` on 8 threads, and a pass from an empty build
folder takes about 25 s. The RTL was still moving during the day, and the
figures below are from its state at the last pass. The clocks are ideal throughout, and every slack at a memory pin is
an estimate, because the memories have a typical view only.

1. Synthesis
============

Synthesis gave 14,561 cells, 3,329 of them registers, and 6,428 um2 of area
with the twelve memories (4,265 um2 by their Liberty). Its own estimate of
the layout met 900 ps with nothing to spare, on the path from
``u_directory.read_data[219]`` to ``u_check.s3_base_tag_equal[3]``. The tools' own log
lines behind this record are kept in ``tools/excerpts/dir_bank_first_place.txt``.

The table below gives the cells by top-level unit. The memories are counted
in ``u_directory`` (eight) and ``u_log`` (four), and the 32 clock gates in
``u_flags`` and ``u_plru``.

=================  ======  =====  ========
Unit               Cells   Flops  Area um2
=================  ======  =====  ========
u_plru              3,845    771     505.8
u_flags             3,712  1,028     612.8
u_check             2,537    350     361.5
u_directory         1,206    414   2,418.1
u_update            1,007    153     140.2
u_log                 660    204   2,177.6
u_write               277    202      65.4
u_input               211    133      42.7
u_log_control         121     28      17.4
u_replay               61     19      10.1
u_inject               36     16       6.8
u_init                 31     10       4.9
top level             857      1      64.6
total              14,561  3,329   6,427.7
=================  ======  =====  ========

Against the plan's estimate the bank is about half as many cells with the
same number of flops, as shown below.

=========================  ===============  ================
Figure                     Plan estimate    First synthesis
=========================  ===============  ================
scan flops                 3,300            3,329
other cells                27,000           11,232
cell area                  3,100 um2        2,405 um2 with scan
memory area (LEF)          4,354 um2        4,354 um2
outline                    89 x 133 um      89.1 x 120.42 um
core at 63%                11,800 um2       10,681 um2
=========================  ===============  ================

2. Floorplan
============

The outline was reset from the first synthesis of the RTL as it landed:
2,131 um2 of cells, 240 um2 more once every flop is a scan flop, and
4,354 um2 of memories make 6,725 um2, which at 63% needs 10,675 um2 of core.
The RTL has moved a little since, to 2,162 um2 of cells here. The memory
rows fix the width: each row is 84.5 um of memories and channels, and 4.5 um
are left free at the spine-facing west end, so the core is 1,650 sites (89.1 um) wide and 444 rows
(119.88 um) tall. The core starts one row inside the outline at the north
and south edges, because pdngen dropped the vias of rails that lay on the
outline. The outline is 89.1 um by 120.42 um, 1.35:1 rather than 1.5:1,
since the bank came out smaller than planned while the row length is set by
the memories. The floorplan reads 64.0% once the flops are scan flops and
the taps are in.

The memories stand in two rows as planned: in each row two ways, each with
its halves facing across a 10 um channel, and at the east end the log pair
(fakeram_256x64 facing fakeram7_256x32) across 6 um. The north row is the
south row mirrored, offset by half an M4 pitch so that the memory pins stay
on track. The 151 signal pins lie on M4 on the west edge, four tracks apart,
from 45.8 um to 74.6 um, between the log memories. Scan swapped 3,329 flops,
and stitching by location after global placement made two chains of 1,665
and 1,664 flops. The grid passes check_power_grid on VDD and VSS, and the
placement is legal.

The router's own macro placer keeps cells 10 um off every fixed memory by
default, which crowds the free rows. The halo was set to 1 um
(``MACRO_PLACE_HALO``), matching the rows' halo.

3. Placement timing
===================

After detailed placement the worst setup slack is +31.7 ps and the total
negative slack is 0, against the target of -45 ps or better. The worst hold
slack on ideal clocks is +15.2 ps. 10,209 cells are RVT and 6,278 LVT, with
no SLVT. The worst endpoints are scan_en's fan-out to the scan enables,
which the functional constraints keep at the 550 ps port budget so that the
flow also repairs hold on the shift paths. The worst
register-to-register paths are listed below (``3_place_timing.rpt``).

======  ======  =============================================  ==================================================
Slack   Cells   Start                                          End
======  ======  =============================================  ==================================================
+52.1   12      u_input.s2_request[25]                         u_plru.s3_plru[2]
+55.5   16      u_directory.read_data[182]                     u_check.s3_base_tag_equal[2]
+63.8   13      u_directory.read_data[220]                     u_check.s3_base_tag_equal[3]
+81.0   13      u_input.s2_request[21]                         u_plru.s3_plru[0]
+86.3   15      u_log.read_word[25]                            u_directory.write_enable[6]
+89.7   11      u_input.s2_request[27]                         u_flags.s3_logged[2]
======  ======  =============================================  ==================================================

The worst register paths end in S3: the pseudo-LRU read of the set and the
tag compare after the check. The S4 loop through compare, way select and
update is not among the fifteen worst register paths, which all have
104 ps or more. No unit has a path below +31 ps, so the RTL needs no change
for timing yet.

4. Trial global route
=====================

The placed bank was routed globally on M2 to M5 with the flow's adjustment
of 0.25 (``flow/dir_bank/channel_route.tcl``). The table below gives the
router's final usage by layer.

=======  ========  =======  =======
Layer    Tracks    Demand   Usage
=======  ========  =======  =======
M2       145,630   33,185   22.8%
M3       220,551   93,866   42.6%
M4       166,892   72,736   43.6%
M5       263,970   64,670   24.5%
=======  ========  =======  =======

Four gcell edges stay over the adjusted capacity by 5 tracks in all, each
with free tracks left. The tightest area is (49.0, 68.4) to (51.3, 70.7) um
at 98% of what detailed routing can fill. Two of the four edges are
horizontal, at x = 37.6 um and y = 66 to 68 um in the middle band, on the M5
strap at 38.1 um, whose M2 to M5 via stack takes horizontal tracks. The
other two are in the outer rows at the east end of the log channels.

The mouths of the six pin channels were measured by the nets whose routes
cross the mouth on the vertical layers, against the tracks across the
channel less those that the M5 straps cover. The table below gives the
result.

=======  =====  ==========  ===========  ============  =============  ==============
Row      Pair   Width um    M3 nets      M3 use        M5 nets        M5 use
=======  =====  ==========  ===========  ============  =============  ==============
south    way 0  10          127 of 277   46%           78 of 194      40%
south    way 1  10          119 of 277   43%           76 of 194      39%
south    log    6           115 of 167   69%           80 of 118      68%
north    way 2  10          123 of 277   44%           78 of 194      40%
north    way 3  10          122 of 277   44%           73 of 194      38%
north    log    6           110 of 167   66%           84 of 118      71%
=======  =====  ==========  ===========  ============  =============  ==============

The 10 um directory channels run at 38 to 46%, against the review's 80% for
6 um, so the wider channels answer R5. The 6 um log channels run at 66 to
71%, with no overflow at their mouths. About 140 cells stand in each
directory channel despite the soft blockage, and none in the log channels.

The picture below shows the placed bank from its DEF, with the over-capacity
edges drawn in purple (``build/dir_bank/channels/congestion.png`` at full
size).

.. image:: dir_bank_channels.png
   :width: 320

5. Not run or not checked
=========================

Clock tree synthesis, hold repair, detailed routing and the fast corner were
not run, so hold and router DRC are unknown. Shift-mode timing was not run in
the flow. The equivalence of the placed netlist with the RTL was not checked,
and no gate-level simulation was run. A scan shift through the stitched
chains was not simulated. ``signoff run --early`` on ``3_place.def`` passed
lock, placement (taps), exceptions, constrained and sdc in both modes, but
only with a trial configuration that adds the bank's port budgets as
``[[timing.port]]`` entries. The committed configuration does not exist yet.
The congestion picture marks only edges over capacity, because OpenROAD's GUI
could not save an image on this machine and its batch mode has no congestion
map.

6. Open points
==============

The outline is 89.1 um by 120.42 um, not the plan's 89 by 133, which moves
the column pitch of the top. The log channels, at up to 71%, are the fullest
mouths, and widening them by 2 um would take the free west end from 4.5 um
to 2.5 um. The horizontal overflow at an M5 strap in the middle band may call
for fewer M2 to M5 via stacks there, to be judged after the clock tree.
