=====================================
dir_bank, first routed bank and views
=====================================

This is the first pass of the directory bank through clock tree, global
and detailed route, extraction and GDS, with its hand-off views for the
top, at 900 ps. Setup is timed at SS (0.63 V, 100 C) and hold at FF
(0.77 V, 25 C), with the derates and uncertainty of ``dir_bank.sdc``. The
run is ``make ci-flow-bank`` on 8 threads, which from an empty build folder
took 1 min 58 s from synthesis to GDS, views and stage checks. The
memories' clock hook-up and floorplan changes that this pass rests on are
recorded in ``dir_bank_memory_clocks.rst`` and ``dir_bank_pin_access.rst``.
The tools' own log lines are kept in
``tools/excerpts/dir_bank_first_route.txt``.

1. Flow
=======

The bank's stages after placement are the targets below. Each runs only
when its inputs change, and saves its database and DEF in
``build/dir_bank/results``.

================  =======================  ==========================================
Target            Database                 Contents
================  =======================  ==========================================
``cts-bank``      ``4_cts``                clock tree, memory clocks, timing repair
``groute-bank``   ``5_1_grt``              global route, repair, congestion picture
``route-bank``    ``5_route``              detailed route and fill
``final-bank``    ``6_final``              extraction, final report, GDS
``views-bank``    ``views/``               abstract LEF and three Liberty views
``ci-flow-bank``  ``checks/``              all of the above, then the stage checks
================  =======================  ==========================================

Both corners are loaded from placement on (``CORNERS = slow fast``), and
hold is repaired to 10 ps. Clock wires are estimated as M5. Timing repair
after the tree runs in ``POST_CTS_TCL``, after the constraints are read
again, so that the port budgets count from the mean clock arrival of the
built tree. ``final-bank`` copies the DEF and GDS to ``build/dir_bank/final``
for sign-off.

2. Figures by stage
===================

The table below gives the stage checks of ``ci-flow-bank``. Each reads the
stage's database in a fresh session with the committed constraints, on
placement parasitics up to the clock tree, global-route parasitics at the
global route and extracted ones at the end. Setup is the slow corner's and
hold the fast corner's, and hold before the tree is on ideal clocks. TNS is
0 at every stage but the first, whose hold TNS is -1.5 ps. Cells are the
instances without taps and fill, the twelve memories included, and the area
and utilization count cells, taps and memories over the core.

==============  ==========  =========  ========  ==========  ===========
Stage           Setup WNS   Hold WNS   Cells     Area um2    Utilization
==============  ==========  =========  ========  ==========  ===========
placement       +43.3 ps    -1.5 ps    16,602    7,017       65.7%
clock tree      +22.5 ps    +10.2 ps   17,221    7,067       66.2%
global route    +22.5 ps    +11.8 ps   17,342    7,086       66.3%
final           +29.8 ps    +9.1 ps    17,342    7,086       66.3%
==============  ==========  =========  ========  ==========  ===========

The tree has 3,341 clock pins, 187.8 to 207.4 ps of latency at SS and
19.6 ps of skew. Repair added 326 hold buffers after the tree and more at
the global route, 452 in the final netlist. The worst setup paths after
the global route run from the directory read data to ``u_check``'s tag
compare, from ``u_input`` to ``u_flags`` and from scan_en to the clock
gates of ``u_plru``.

3. Global route
===============

The global route was judged before the detailed route. The table below
gives its final usage by layer.

=======  ========  =======  =======
Layer    Tracks    Demand   Usage
=======  ========  =======  =======
M2       145,684   34,024   23.4%
M3       220,304   95,294   43.3%
M4       164,813   72,535   44.0%
M5       261,400   64,195   24.6%
=======  ========  =======  =======

48 gcell edges stay over the adjusted capacity by 53 tracks, each with
free tracks left. The tightest area is the mouth of the north log channel,
(76.4, 77.5) to (78.7, 79.8) um, at 105% of what detailed routing can
fill, where 37 of the 47 edges in the congestion report lie. The others lie
at the mouth of the north-west directory channel, below the north row near
x = 38 um, and at the north and south die edges beside the channels.
Before the memories had clock buffers of their own, 736 hold buffers
crowded that mouth to 114% with 382 tracks over. The detailed route then
closed with no violation in 6 s.

The picture below shows the bank after the global route, with the edges
over capacity in purple (``build/dir_bank/reports/5_1_grt.png`` at full
size).

.. image:: dir_bank_groute.png
   :width: 320

4. Views
========

``make views-bank`` writes the views below from the final database, one
corner a session, from ``build/dir_bank/views/dir_bank_views.sdc``, which
the recipe derives from ``dir_bank.sdc`` without its set_driving_cell line.
The top's configuration reads exactly these paths.

==============================================  ============================
File                                            Contents
==============================================  ============================
``build/dir_bank/views/dir_bank.lef``           abstract, 89.1 x 120.42 um
``build/dir_bank/views/dir_bank_slow.lib``      SS libraries, RVT and LVT
``build/dir_bank/views/dir_bank_typical.lib``   TT libraries
``build/dir_bank/views/dir_bank_fast.lib``      FF libraries
==============================================  ============================

The LEF has the 151 signal pins on M4 at the west edge, now 0.192 um long,
the supply pins with their M5 straps, and obstructions over M1 to M5. The
recipe checks this, checks that each Liberty view has the LEF's pins, and
checks that the clock-to-output delay falls from slow to fast. The medians
of the 80 clock-to-output arcs are 320 ps (slow), 217 ps (typical) and
159 ps (fast), the tree's latency included. Early views from the placed
database come from ``make views-bank BANK_VIEW_STAGE=place``.

5. Sign-off
===========

``signoff run signoff/dir_bank.toml --only slack,electrical`` on the final
DEF passed in 63 s, and ``--only clocks`` passed in 147 s. The table below
gives the worst slacks in the functional mode. In shift mode setup has
3.6 ns or more, and hold equals the functional figures.

=======  ==========  =========
Corner   Setup       Hold
=======  ==========  =========
SS       +40.5 ps    +29.5 ps
TT       +124.7 ps   +17.1 ps
FF       +168.1 ps   +8.7 ps
=======  ==========  =========

The worst setup path runs from ``u_directory.read_data[182]`` to
``u_check.s3_base_tag_equal[2]``, and the worst hold path from req_set[7]
into ``u_input``. The flow's final check read setup 10.7 ps worse than
sign-off and hold 0.4 ps better. No slew, capacitance or port-buffer limit is broken,
and the clock-pin slew is 30 ps at TT. Every path that touches a memory is
an estimate, because the memories have a typical view only.

6. Continuous integration
=========================

``make ci-flow-bank`` runs the flow as far as it goes and then checks the
placed, clock-tree and final databases with the router's own checks:
check_setup, check_placement, the supply pins that global_connect would
join, check_power_grid on each supply net, the memories' positions,
design_is_routed and the detailed router's violation report, and the
slack of each corner. Warnings on constraints whose objects match nothing
are taken from the session's log. A finding fails the target unless a row
of ``signoff/pending`` covers its key, which has the pending list's form
(``dir_bank:slack:setup/func/slow``, for example).

A copy of the constraints with an unknown port, with the scan outputs'
output delays taken out, or with an 820 ps period made the check fail on
the unmatched name, on check_setup's two findings and on the setup slack,
and passed once a pending row named each of them.

7. Not run or not checked
=========================

Of sign-off only slack, electrical and clocks were run. The routing, DRC,
LVS, grid, IR drop, power and equivalence checks were not. The flow's final
report read a worst static drop of 10.7 mV on VDD, 1.5% of 0.7 V, with its
own default sources and activity, against the bank's share of 0.5%.
Sign-off feeds the grid where the top's straps cross it, so the drop is an
open point rather than a result. The views were not read
into the top by this pass. The final netlist names the net of scan_out[0]
``net_scan_out_0_``, which its DEF and SPEF do not. The flat timing of the
bank inside the top, and hold with the top's own clock latency, were not
checked.
