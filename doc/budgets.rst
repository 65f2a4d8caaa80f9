.. ============================================================================
.. budgets.rst   port budgets of both levels for chip integration
.. ============================================================================

=========================
Gerfalcon-HA port budgets
=========================

Gerfalcon-HA (top level gerfalcon_ha) is a hardened ASAP7 block of
262.548 x 531.9 µm that holds eight instances of the hardened partition
dir_bank, u_bank_0 to u_bank_7. One layout of each level is built and is
signed off at two speed grades. In functional mode (func) clk_core runs at
900 ps at the base grade and at 833 ps at the 1.2 GHz grade, and clk_reg
runs at 10 ns at both. In scan shift mode (shift) scan_en is held high and
both clocks run at 10 ns at either grade. This document gives the timing
budgets at the ports of both levels, with the slack and the budget use that
flat timing of the routed design measured at each grade.

The tables of sections 2 and 3 are generated. They are written by
``scripts/budget_tables.py`` from the flat timing logs of one grade and
from the constraints that the sign-off runs of the same grade applied, and
``make tables-doc`` pastes them between the marker comments. They must not
be edited by hand. The pin positions of both levels are given in the
documents *dir_bank pin order* and *gerfalcon_ha pin order*, which are
written from the routed layouts in the same way.

1 Conventions
=============

Times are in ps. A port delay is counted from the clock edge at the mean
arrival of the level's own registers of that clock, so a budget leaves out
the level's clock insertion delay. Every input is driven by
BUFx4_ASAP7_75t_R and every output sees 10 fF. Setup is checked at SS with
25 ps of clock uncertainty and hold at FF with 8 ps, both with derates of
0.95 early and 1.05 late.

2 Top ports
===========

The budgets of the top are those of the Gerfalcon-HA specification,
section 10.1. In shift mode each interface keeps its share of the 10 ns
period: 40% for the mesh ports and the scan chains, 55% for the epoch
sideband and 45% for the register port, which runs on clk_reg at 10 ns in
both modes. The last scan chain (``scan_in[19]`` and ``scan_out[19]``)
holds the clk_reg flops and takes 4,000 ps in both modes.

The 1.2 GHz grade keeps every port budget of the top. Only the period of
clk_core changes, together with the maximum delays that equal one core
period.

Some checks are turned off by the constraints, and their slack is given as
not timed. The scan chain ports carry data only while scan_en is high, so
their setup is checked in shift mode only. The resets are asynchronous. Each
is bounded by a maximum delay of one core period in functional mode (900 ps
or 833 ps) and of 833 ps in shift mode at both grades, and removal and hold
are not checked. scan_en changes only between shift and capture. In
functional mode it gets 90 ps outside, and the clk_reg scan flops take it
within a maximum delay of 4,500 ps. In shift mode it is held at 1.

2.1 Base grade
--------------

.. begin generated budgets_top

At the base grade in func mode the ports have the budgets and the worst slack
below, in ps. The budgets are the maximum port delays of the sign-off run
(build/signoff/gerfalcon_ha/timing/func/SS/effective.sdc), and the slack comes
from the flat timing logs build/flat_checks/base/func_SS.log and func_FF.log,
written by make signoff on the top netlist
build/signoff/gerfalcon_ha/layout/final.v.

==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================
Interface       Ports                          Dir  Clock                  Budget  Setup at SS  Hold at FF  Exceptions
==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================
mesh ports      ``mesh_*``                     in   clk_core                  360        190.4         8.2  -
mesh ports      ``mesh_*``                     out  clk_core                  360        233.1        76.2  -
epoch sideband  ``epoch_*``                    in   clk_core                  495         93.1        10.5  -
epoch sideband  ``epoch_*``                    out  clk_core                  495        173.4        69.4  -
register port   ``reg_*``                      in   clk_reg                 4,500      4,908.8        26.6  -
register port   ``reg_*``                      out  clk_reg                 4,500      5,164.5        85.5  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg  360, 4,000    not timed        11.5  no setup check
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg  360, 4,000    not timed       131.1  no setup check
scan enable     ``scan_en``                    in   clk_core                   90        137.5        45.5  max delay 4,500 to clk_reg, no hold check to clk_reg
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg           0        848.3   not timed  max delay 900, no hold check
==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================

At the base grade in shift mode the ports have the budgets and the worst slack
below, in ps. The budgets are the maximum port delays of the sign-off run
(build/signoff/gerfalcon_ha/timing/shift/SS/effective.sdc), and the slack
comes from the flat timing logs build/flat_checks/base/shift_SS.log and
shift_FF.log, written by make signoff on the top netlist
build/signoff/gerfalcon_ha/layout/final.v.

==============  =============================  ===  =================  ======  ===========  ==========  ============================
Interface       Ports                          Dir  Clock              Budget  Setup at SS  Hold at FF  Exceptions
==============  =============================  ===  =================  ======  ===========  ==========  ============================
mesh ports      ``mesh_*``                     in   clk_core            4,000      5,653.6         6.0  -
mesh ports      ``mesh_*``                     out  clk_core            4,000      5,689.9        78.3  -
epoch sideband  ``epoch_*``                    in   clk_core            5,500      4,191.3         8.4  -
epoch sideband  ``epoch_*``                    out  clk_core            5,500      4,265.2        71.5  -
register port   ``reg_*``                      in   clk_reg             4,500      4,908.8        26.6  -
register port   ``reg_*``                      out  clk_reg             4,500      5,164.5        85.5  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg   4,000      5,238.6         9.4  -
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg   4,000      5,325.9       133.2  -
scan enable     ``scan_en``                    in   -                       -    not timed   not timed  held at 1
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg       0        781.3   not timed  max delay 833, no hold check
==============  =============================  ===  =================  ======  ===========  ==========  ============================

At the base grade the worst slack of the whole design is 92.8 ps for setup and
8.2 ps for hold in func mode, and 145.5 ps and 6.0 ps in shift mode.

Every port has a minimum delay of 0 ps in both modes.

.. end generated budgets_top

2.2 1.2 GHz grade
-----------------

.. begin generated budgets_top_1200

At the 1.2 GHz grade in func mode the ports have the budgets and the worst
slack below, in ps. The budgets are the maximum port delays of the sign-off
run (build/signoff/gerfalcon_ha_1200/timing/func/SS/effective.sdc), and the
slack comes from the flat timing logs build/flat_checks/1200/func_SS.log and
func_FF.log, written by make signoff on the top netlist
build/signoff/gerfalcon_ha_1200/layout/final.v.

==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================
Interface       Ports                          Dir  Clock                  Budget  Setup at SS  Hold at FF  Exceptions
==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================
mesh ports      ``mesh_*``                     in   clk_core                  360        123.4         8.2  -
mesh ports      ``mesh_*``                     out  clk_core                  360        166.1        76.2  -
epoch sideband  ``epoch_*``                    in   clk_core                  495         26.1        10.5  -
epoch sideband  ``epoch_*``                    out  clk_core                  495        106.4        69.4  -
register port   ``reg_*``                      in   clk_reg                 4,500      4,908.8        26.6  -
register port   ``reg_*``                      out  clk_reg                 4,500      5,164.5        85.5  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg  360, 4,000    not timed        11.5  no setup check
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg  360, 4,000    not timed       131.1  no setup check
scan enable     ``scan_en``                    in   clk_core                   90         70.5        45.5  max delay 4,500 to clk_reg, no hold check to clk_reg
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg           0        781.3   not timed  max delay 833, no hold check
==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================

At the 1.2 GHz grade in shift mode the ports have the budgets and the worst
slack below, in ps. The budgets are the maximum port delays of the sign-off
run (build/signoff/gerfalcon_ha_1200/timing/shift/SS/effective.sdc), and the
slack comes from the flat timing logs build/flat_checks/1200/shift_SS.log and
shift_FF.log, written by make signoff on the top netlist
build/signoff/gerfalcon_ha_1200/layout/final.v.

==============  =============================  ===  =================  ======  ===========  ==========  ============================
Interface       Ports                          Dir  Clock              Budget  Setup at SS  Hold at FF  Exceptions
==============  =============================  ===  =================  ======  ===========  ==========  ============================
mesh ports      ``mesh_*``                     in   clk_core            4,000      5,653.6         6.0  -
mesh ports      ``mesh_*``                     out  clk_core            4,000      5,689.9        78.3  -
epoch sideband  ``epoch_*``                    in   clk_core            5,500      4,191.3         8.4  -
epoch sideband  ``epoch_*``                    out  clk_core            5,500      4,265.2        71.5  -
register port   ``reg_*``                      in   clk_reg             4,500      4,908.8        26.6  -
register port   ``reg_*``                      out  clk_reg             4,500      5,164.5        85.5  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg   4,000      5,238.6         9.4  -
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg   4,000      5,325.9       133.2  -
scan enable     ``scan_en``                    in   -                       -    not timed   not timed  held at 1
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg       0        781.3   not timed  max delay 833, no hold check
==============  =============================  ===  =================  ======  ===========  ==========  ============================

At the 1.2 GHz grade the worst slack of the whole design is 25.8 ps for setup
and 8.2 ps for hold in func mode, and 145.5 ps and 6.0 ps in shift mode.

Every port has a minimum delay of 0 ps in both modes.

.. end generated budgets_top_1200

3 Bank ports
============

3.1 Sides
---------

A path across the bank boundary runs from a flop on one side to a flop on
the other through one wire (Gerfalcon-HA specification, section 10.2). At
the base grade the 875 ps of the period that are left after the setup
uncertainty are split into 550 ps outside and 325 ps inside. In shift mode
each side keeps that share of the 10 ns period at both grades, 6,111 ps
outside (61.1%) and 3,611 ps inside. One set of budgets holds for all eight
instances. The port groups ``req_*`` and ``ctl_*`` are inputs, ``rsp_*``
and ``sts_*`` are outputs, and ``rst_core_n`` and the scan ports take the
outside budget as well.

The outside side of an input runs from the mean clock arrival to the data
at its first loads in the bank, and the inside side from there to the
setup of its flop. The inside side of an output runs from the mean clock
arrival to its driver in the bank, and the outside side from there to the
setup of the capturing flop in the top. For one pin, outside, inside and
slack add up to the period less the uncertainty. A group's figure is the
worst of its pins, and the worst outside and the worst inside figures of a
group can lie on different pins.

3.2 Budgets at 833 ps
---------------------

At the 1.2 GHz grade 808 ps of the period are left after the 25 ps of
setup uncertainty. The inside keeps its 325 ps, so the outside gets the
remaining 483 ps and the spine's side gives up all 67 ps by which the
period shrinks. The bank is one layout for both grades, and with these
budgets its own constraints ask the same 325 ps of its inside paths at
either grade. The shortening falls on the spine stage flop and its wire in
the top, which are timed in the top's own sign-off run at 833 ps.

Flat timing checks both sides in each of the eight placed instances, at the
slow corner, against 483 ps outside and 325 ps inside. Both sides are
counted from the mean clock arrival at the bank's registers. That is valid
only while the clock skew at the ports of a bank stays within the 25 ps
uncertainty, and the port clock check bounds that skew in every instance.

3.3 Budgets and use at the base grade
-------------------------------------

.. begin generated budgets_bank

At the base grade the bank has one set of budgets for all eight instances,
given below in ps. The outside budget is the maximum port delay of the spine
ports in the bank's sign-off run
(build/signoff/dir_bank/timing/func/SS/effective.sdc and
build/signoff/dir_bank/timing/shift/SS/effective.sdc), and the inside budget
is the limit that flat timing applies.

=======  =====================================================  ====  =====
Side     Covers                                                 func  shift
=======  =====================================================  ====  =====
outside  spine stage flop and the wire to or from the bank pin   550  6,111
inside   bank pin and its flop                                   325  3,611
=======  =====================================================  ====  =====

At the base grade in func mode each instance used the outside and inside
delays below at SS, in ps, counted from the mean clock arrival at its
registers. Each figure is the worst of the group's pins. They come from
build/flat_checks/base/func_SS.log, written by make signoff on the top netlist
build/signoff/gerfalcon_ha/layout/final.v.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       451.3    167.4   206.0    160.7   196.1    126.4   190.1    110.3   252.4
u_bank_1       464.7    156.4   204.6    145.0   196.7    128.7   187.8    131.1   253.3
u_bank_2       456.1    230.0   216.6    216.2   203.4    141.0   183.5    142.0   248.3
u_bank_3       454.2    214.0   214.7    199.4   203.8    141.7   184.1    132.0   247.4
u_bank_4       449.5    232.1   213.1    205.8   201.6    136.8   185.1    121.0   247.4
u_bank_5       447.5    226.8   216.6    218.6   202.6    141.3   185.5    114.1   247.1
u_bank_6       446.8    238.6   212.4    203.0   196.7    123.6   182.7    106.1   246.4
u_bank_7       442.2    233.0   208.6    229.6   198.2    129.5   184.9     87.3   246.4
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 238.6 ps
(u_bank_6, ``req_*``), 43% of 550 ps, and the largest inside use is 253.3 ps
(u_bank_1, ``sts_*``), 78% of 325 ps.

At the base grade in shift mode each instance used the outside and inside
delays below at SS, in ps, counted from the mean clock arrival at its
registers. Each figure is the worst of the group's pins. They come from
build/flat_checks/base/shift_SS.log, written by make signoff on the top
netlist build/signoff/gerfalcon_ha/layout/final.v.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       446.1    172.6   200.8    166.0   190.8    121.2   195.3    105.1   257.6
u_bank_1       459.5    161.6   199.4    150.2   191.5    123.4   193.1    125.9   258.5
u_bank_2       450.8    235.2   211.3    221.5   198.2    135.7   188.8    136.8   253.5
u_bank_3       449.0    219.2   209.5    204.6   198.6    136.5   189.3    126.7   252.7
u_bank_4       444.3    237.3   207.8    211.0   196.4    131.6   190.4    115.8   252.6
u_bank_5       442.3    232.0   211.3    223.8   197.4    136.0   190.8    108.9   252.3
u_bank_6       441.5    243.8   207.2    208.3   191.5    118.3   187.9    100.8   251.6
u_bank_7       436.9    238.2   203.4    234.8   193.0    124.3   190.1     82.0   251.6
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 243.8 ps
(u_bank_6, ``req_*``), 4% of 6,111 ps, and the largest inside use is 258.5 ps
(u_bank_1, ``sts_*``), 7% of 3,611 ps.

Hold at FF through the bank ports has a worst slack of 25.4 ps (u_bank_2
outputs, func mode), from the FF logs of the same run.

.. end generated budgets_bank

3.4 Budgets and use at the 1.2 GHz grade
----------------------------------------

.. begin generated budgets_bank_1200

At the 1.2 GHz grade the bank has one set of budgets for all eight instances,
given below in ps. The outside budget is the maximum port delay of the spine
ports in the bank's sign-off run
(build/signoff/dir_bank_1200/timing/func/SS/effective.sdc and
build/signoff/dir_bank_1200/timing/shift/SS/effective.sdc), and the inside
budget is the limit that flat timing applies.

=======  =====================================================  ====  =====
Side     Covers                                                 func  shift
=======  =====================================================  ====  =====
outside  spine stage flop and the wire to or from the bank pin   483  6,111
inside   bank pin and its flop                                   325  3,611
=======  =====================================================  ====  =====

At the 1.2 GHz grade in func mode each instance used the outside and inside
delays below at SS, in ps, counted from the mean clock arrival at its
registers. Each figure is the worst of the group's pins. They come from
build/flat_checks/1200/func_SS.log, written by make signoff on the top netlist
build/signoff/gerfalcon_ha_1200/layout/final.v.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       451.3    167.4   206.0    160.7   196.1    126.4   190.1    110.3   252.4
u_bank_1       464.7    156.4   204.6    145.0   196.7    128.7   187.8    131.1   253.3
u_bank_2       456.1    230.0   216.6    216.2   203.4    141.0   183.5    142.0   248.3
u_bank_3       454.2    214.0   214.7    199.4   203.8    141.7   184.1    132.0   247.4
u_bank_4       449.5    232.1   213.1    205.8   201.6    136.8   185.1    121.0   247.4
u_bank_5       447.5    226.8   216.6    218.6   202.6    141.3   185.5    114.1   247.1
u_bank_6       446.8    238.6   212.4    203.0   196.7    123.6   182.7    106.1   246.4
u_bank_7       442.2    233.0   208.6    229.6   198.2    129.5   184.9     87.3   246.4
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 238.6 ps
(u_bank_6, ``req_*``), 49% of 483 ps, and the largest inside use is 253.3 ps
(u_bank_1, ``sts_*``), 78% of 325 ps.

At the 1.2 GHz grade in shift mode each instance used the outside and inside
delays below at SS, in ps, counted from the mean clock arrival at its
registers. Each figure is the worst of the group's pins. They come from
build/flat_checks/1200/shift_SS.log, written by make signoff on the top
netlist build/signoff/gerfalcon_ha_1200/layout/final.v.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       446.1    172.6   200.8    166.0   190.8    121.2   195.3    105.1   257.6
u_bank_1       459.5    161.6   199.4    150.2   191.5    123.4   193.1    125.9   258.5
u_bank_2       450.8    235.2   211.3    221.5   198.2    135.7   188.8    136.8   253.5
u_bank_3       449.0    219.2   209.5    204.6   198.6    136.5   189.3    126.7   252.7
u_bank_4       444.3    237.3   207.8    211.0   196.4    131.6   190.4    115.8   252.6
u_bank_5       442.3    232.0   211.3    223.8   197.4    136.0   190.8    108.9   252.3
u_bank_6       441.5    243.8   207.2    208.3   191.5    118.3   187.9    100.8   251.6
u_bank_7       436.9    238.2   203.4    234.8   193.0    124.3   190.1     82.0   251.6
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 243.8 ps
(u_bank_6, ``req_*``), 4% of 6,111 ps, and the largest inside use is 258.5 ps
(u_bank_1, ``sts_*``), 7% of 3,611 ps.

Hold at FF through the bank ports has a worst slack of 25.4 ps (u_bank_2
outputs, func mode), from the FF logs of the same run.

.. end generated budgets_bank_1200

4 Runs
======

Flat timing ran at each grade in both modes, at SS for setup and at FF
for hold. It read the top's netlist and parasitics from the extraction of a
sign-off run of gerfalcon_ha, named in each table, and the bank's routed
netlist and parasitics once for each instance. The budgets were read from
the constraints of the sign-off runs of both levels at the same grade. The
tables are not written unless those constraints equal the files in the
repository, and unless the period of clk_core in the logs equals that of
the grade and of its sign-off runs. The typical corner was not run, and the
hold side of the bank ports is judged by its slack alone, without a budget.
