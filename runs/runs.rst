.. ============================================================================
.. runs.rst   runs of both levels and their records
.. ============================================================================

===================
Gerfalcon-HA runs
===================

Every run that decided something has a row here and a record of its own.
Slacks are in ps at SS, 0.63 V and 100 C, with 5% derates (10% on the
memories) and 25 ps of setup uncertainty. Until the clock tree is built the
clocks are ideal, so hold is only indicative. From the clock tree on, hold
is that of FF, 0.77 V and 25 C, and overflow is that of the global route's
first pass, in tracks over the adjusted capacity. The synthesis slack is
synthesis's own estimate of the layout. Areas count cells and memories, and
slack at a memory pin rests on a typical-only view, so it is an estimate.

1. Directory bank
=================

The table below lists the runs of dir_bank at full size. The rows from
'833 ps, first placement' on are timed at 833 ps, the others at 900 ps;
the first route's sign-off ran the slack and clock checks alone.

=======================  ==============  ======  ===  =====  ===================  =====  ================  =============================
Run                      Stage reached   WNS     TNS  Hold   Overflow             DRC    Area              Record
=======================  ==============  ======  ===  =====  ===================  =====  ================  =============================
First RTL, synthesis     synthesis       0 est.  0    n/a    n/a                  n/a    6,428 um2         `dir_bank_first_place.rst`_
First RTL, floorplan     floorplan       +57.0   0    n/a    n/a                  n/a    6,841 um2, 64.0%  `dir_bank_first_place.rst`_
First RTL, placement     placement       +31.7   0    +15.2  n/a                  n/a    6,995 um2, 65.5%  `dir_bank_first_place.rst`_
First RTL, trial route   global route    n/a     n/a  n/a    5 tracks on 4 edges  n/a    6,995 um2, 65.5%  `dir_bank_first_place.rst`_
Memory clocks on leaves  clock tree      +4.8    0    +10.1  n/a                  n/a    n/a               `dir_bank_memory_clocks.rst`_
Ungated leaves only      detailed route  +11.6   0    +11.2  223 on 212 edges     18     7,161 um2, 67.0%  `dir_bank_pin_access.rst`_
Memory joints one site   detailed route  +12.2   0    +10.3  523 on 306 edges     1,328  n/a               `dir_bank_pin_access.rst`_
Memory joints 0.144 um   detailed route  +1.6    0    +10.1  539 on 411 edges     18     n/a               `dir_bank_pin_access.rst`_
M5 strips, short pins    GDS             +23.5   0    +10.1  380 on 279 edges     0      7,119 um2, 66.6%  `dir_bank_pin_access.rst`_
Memory clock buffers     GDS             +29.8   0    +9.1   55 on 52 edges       0      7,086 um2, 66.3%  `dir_bank_first_route.rst`_
First complete sign-off  sign-off        +40.5   0    +8.7   n/a                  0      7,086 um2, 66.3%  `dir_bank_first_signoff.rst`_
M5 straps every 2.16 um  sign-off        +28.7   0    +9.8   n/a                  0      7,108 um2, 66.5%  `dir_bank_grid.rst`_
Epoch reader, of record  sign-off        +34.0   0    +10.2  544 on 384 edges     0      7,095 um2, 66.4%  `release_1_signoff.rst`_
Spares ahead of DP       GDS             +31.3   0    +9.1   n/a                  0      7,135 um2, 66.8%  `release_1_1_signoff.rst`_
Spares at the tree       sign-off        +39.4   0    +11.4  176 on 155 edges     0      7,141 um2, 66.9%  `release_1_1_signoff.rst`_
Patch, all in c04        ECO route       -83.2   n/a  +8.5   n/a                  0      7,141 um2, 66.9%  `release_1_2_eco.rst`_
Patch, flop in c05       ECO route       n/a     n/a  n/a    n/a                  1      7,141 um2, 66.9%  `release_1_2_eco.rst`_
Patch c04/c05, record    sign-off        +40.1   0    +11.3  n/a                  0      7,141 um2, 66.9%  `release_1_2_eco.rst`_
833 ps, first placement  placement       -2.5    n/a  n/a    n/a                  n/a    n/a               `release_1_3_closure.rst`_
833 ps, first route      sign-off        +26.6   0    +10.3  n/a                  0      n/a               `release_1_3_closure.rst`_
x4 memory clock parents  sign-off        +21.7   0    +10.2  n/a                  0      7,180 um2, 67.2%  `release_1_3_closure.rst`_
Release 1.3, clean       sign-off        +21.7   0    +10.2  n/a                  0      7,180 um2, 67.2%  `release_1_3_closure.rst`_
Memory views, trial      GDS             +24.8   0    +10.5  46 on 45 edges       0      7,124 um2, 66.7%  `release_1_4.rst`_
Memory views, record     sign-off        +27.0   0    +10.0  46 on 45 edges       0      7,124 um2, 66.7%  `release_1_4.rst`_
Inject write, record     sign-off        +25.7   0    +10.3  47 on 45 edges       0      7,130 um2, 66.8%  `error_inject_arm.rst`_
=======================  ==============  ======  ===  =====  ===================  =====  ================  =============================

.. _dir_bank_first_place.rst: dir_bank_first_place.rst
.. _dir_bank_memory_clocks.rst: dir_bank_memory_clocks.rst
.. _dir_bank_pin_access.rst: dir_bank_pin_access.rst
.. _dir_bank_first_route.rst: dir_bank_first_route.rst
.. _dir_bank_first_signoff.rst: dir_bank_first_signoff.rst
.. _dir_bank_grid.rst: dir_bank_grid.rst
.. _release_1_signoff.rst: release_1_signoff.rst
.. _release_1_1_signoff.rst: release_1_1_signoff.rst
.. _release_1_2_eco.rst: release_1_2_eco.rst
.. _release_1_3_closure.rst: release_1_3_closure.rst
.. _release_1_4.rst: release_1_4.rst
.. _error_inject_arm.rst: error_inject_arm.rst

2. Top level
============

The table below lists the runs of gerfalcon_ha at full size. Hold is the
flow's worst at FF, except in the first run, which timed SS alone. The rows
from '833 ps, first placement' on are timed at 833 ps, the others at 900
ps; the sign-off rows before the record ran the slack and clock checks
alone. The
overflow of a placed run is that of its trial route.

==========================  =============  ======  ========  =====  ===================  ===  =================  ================================
Run                         Stage reached  WNS     TNS       Hold   Overflow             DRC  Area               Record
==========================  =============  ======  ========  =====  ===================  ===  =================  ================================
scan_en chain by placement  placement      -117.9  -167.0    +40.7  n/a                  n/a  n/a                `gerfalcon_ha_scan_enable.rst`_
scan_en trunk, bare taps    placement      -21.4   -1,731.0  +13.8  n/a                  n/a  n/a                `gerfalcon_ha_scan_enable.rst`_
scan_en fan-out trees       placement      +28.3   0         +13.3  2 tracks on 2 edges  n/a  88,974 um2, 64%    `gerfalcon_ha_scan_enable.rst`_
Clock trunk from the south  GDS            +46.6   0         +1.9   7 tracks on 7 edges  0    89,024 um2, 63.7%  `gerfalcon_ha_clock_to_gds.rst`_
Clock trunk fed at the hub  GDS            +75.0   0         +5.9   5 tracks on 5 edges  0    88,993 um2, 63.7%  `gerfalcon_ha_clock_to_gds.rst`_
Tree names, hold 10 ps      GDS            +47.8   0         +10.3  3 tracks on 3 edges  0    89,036 um2, 63.8%  `gerfalcon_ha_tree_names.rst`_
Hold repaired to 18 ps      GDS            +49.5   0         +16.1  3 tracks on 3 edges  0    89,049 um2, 63.8%  `gerfalcon_ha_shift_hold.rst`_
M8 and M9 widened           GDS            +33.3   0         -5.2   3 tracks on 3 edges  0    89,016 um2, 63.7%  `gerfalcon_ha_top_ir.rst`_
Hold repaired after route   GDS            +33.6   0         +17.4  3 tracks on 3 edges  0    89,013 um2, 63.7%  `gerfalcon_ha_shift_hold.rst`_
M6 straps every 2.7 um      GDS            +41.1   0         +16.5  4 tracks on 4 edges  0    89,046 um2, 63.8%  `gerfalcon_ha_top_ir.rst`_
M7 straps every 5.4 um      GDS            +45.1   0         +17.1  7 tracks on 7 edges  0    89,068 um2, 63.8%  `gerfalcon_ha_top_ir.rst`_
Bank latency at pin slew    GDS            +42.4   0         +17.1  4 tracks on 3 edges  0    89,072 um2, 63.8%  `gerfalcon_ha_port_skew.rst`_
M9 as 2 um straps           sign-off       +44.5   0         +15.7  4 tracks on 4 edges  0    89,073 um2, 63.8%  `gerfalcon_ha_signoff.rst`_
Epoch reader, of record     sign-off       +47.1   0         +15.4  10 on 10 edges       0    89,163 um2, 63.8%  `release_1_signoff.rst`_
Spares ahead of DP          sign-off       +52.3   0         +17.3  n/a                  0    89,212 um2, 63.9%  `release_1_1_signoff.rst`_
Spares at the tree, record  sign-off       +31.7   0         +17.3  6 on 6 edges         0    89,248 um2, 63.9%  `release_1_1_signoff.rst`_
Patched bank, record        sign-off       +31.7   0         +17.3  n/a                  0    89,248 um2, 63.9%  `release_1_2_eco.rst`_
833 ps, first placement     placement      +45.3   n/a       n/a    n/a                  n/a  n/a                `release_1_3_closure.rst`_
First 833 ps bank's views   sign-off       +18.6   n/a       +14.6  n/a                  n/a  n/a                `release_1_3_closure.rst`_
Fixed bank's views          sign-off       +11.6   n/a       +15.6  n/a                  n/a  n/a                `release_1_3_closure.rst`_
RVT hub repeater            sign-off       +17.0   n/a       +15.7  n/a                  n/a  n/a                `release_1_3_closure.rst`_
South rows 0 and 1 cut      sign-off       +4.5    n/a       +14.6  n/a                  n/a  n/a                `release_1_3_closure.rst`_
LVT BUFx24 hub, record      sign-off       +27.4   0         +14.9  n/a                  0    89,371 um2, 64.1%  `release_1_3_closure.rst`_
Release 1.3, clean          sign-off       +27.4   0         +14.9  n/a                  0    89,371 um2, 64.1%  `release_1_3_closure.rst`_
Memory views, BUFx24 hub    sign-off       +25.7   0         +11.2  n/a                  0    n/a                `release_1_4.rst`_
RVT BUFx16f hub, record     sign-off       +27.9   0         +13.0  n/a                  0    n/a                `release_1_4.rst`_
RVT root buffer by ECO      sign-off       +26.6   0         +12.5  n/a                  0    89,269 um2, 63.9%  `release_1_4.rst`_
Inject write, record        sign-off       +36.6   0         +12.4  18 on 18 edges       0    89,362 um2, 64.1%  `error_inject_arm.rst`_
==========================  =============  ======  ========  =====  ===================  ===  =================  ================================

.. _gerfalcon_ha_scan_enable.rst: gerfalcon_ha_scan_enable.rst
.. _gerfalcon_ha_clock_to_gds.rst: gerfalcon_ha_clock_to_gds.rst
.. _gerfalcon_ha_tree_names.rst: gerfalcon_ha_tree_names.rst
.. _gerfalcon_ha_shift_hold.rst: gerfalcon_ha_shift_hold.rst
.. _gerfalcon_ha_top_ir.rst: gerfalcon_ha_top_ir.rst
.. _gerfalcon_ha_port_skew.rst: gerfalcon_ha_port_skew.rst
.. _gerfalcon_ha_signoff.rst: gerfalcon_ha_signoff.rst

3. Four-bank derivative
=======================

The table below lists the runs of the derivative's levels, dir_bank4 and
gerfalcon_ha4, at 900 ps.

=========================  ==============  ======  ===  =====  ===================  =====  =================  ===================
Run                        Stage reached   WNS     TNS  Hold   Overflow             DRC    Area               Record
=========================  ==============  ======  ===  =====  ===================  =====  =================  ===================
dir_bank4, first build     GDS             +21.0   0    +10.0  20 on 19 edges       0      n/a, 66.8%         `release_1_4.rst`_
dir_bank4, record          sign-off        +21.8   0    +9.9   20 on 19 edges       0      7,138 um2, 66.8%   `release_1_4.rst`_
gerfalcon_ha4, first       GDS             +114.5  0    +16.5  22 on 22 edges       0      n/a, 61.7%         `release_1_4.rst`_
gerfalcon_ha4, record      sign-off        +116.8  0    +16.6  31 on 31 edges       0      45,180 um2, 61.6%  `release_1_4.rst`_
dir_bank4, inject write    sign-off        +22.5   0    +10.5  120 on 116 edges     0      7,119 um2, 66.6%   `error_inject_arm.rst`_
gerfalcon_ha4, inject      sign-off        +88.2   0    +16.6  22 on 22 edges       0      45,224 um2, 61.8%  `error_inject_arm.rst`_
=========================  ==============  ======  ===  =====  ===================  =====  =================  ===================

