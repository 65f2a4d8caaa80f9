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
mesh ports      ``mesh_*``                     in   clk_core                  360        142.5         6.4  -
mesh ports      ``mesh_*``                     out  clk_core                  360        217.2        79.1  -
epoch sideband  ``epoch_*``                    in   clk_core                  495        102.1        10.4  -
epoch sideband  ``epoch_*``                    out  clk_core                  495        172.9        77.9  -
register port   ``reg_*``                      in   clk_reg                 4,500      4,921.2        32.5  -
register port   ``reg_*``                      out  clk_reg                 4,500      5,146.3        83.6  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg  360, 4,000    not timed        20.2  no setup check
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg  360, 4,000    not timed       118.8  no setup check
scan enable     ``scan_en``                    in   clk_core                   90        138.3        54.8  max delay 4,500 to clk_reg, no hold check to clk_reg
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg           0        782.1   not timed  max delay 900, no hold check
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
mesh ports      ``mesh_*``                     in   clk_core            4,000      5,603.3         4.5  -
mesh ports      ``mesh_*``                     out  clk_core            4,000      5,676.4        81.0  -
epoch sideband  ``epoch_*``                    in   clk_core            5,500      4,197.9         8.5  -
epoch sideband  ``epoch_*``                    out  clk_core            5,500      4,267.1        79.9  -
register port   ``reg_*``                      in   clk_reg             4,500      4,921.2        32.5  -
register port   ``reg_*``                      out  clk_reg             4,500      5,146.3        83.6  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg   4,000      5,241.5        18.2  -
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg   4,000      5,355.4       120.7  -
scan enable     ``scan_en``                    in   -                       -    not timed   not timed  held at 1
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg       0        715.1   not timed  max delay 833, no hold check
==============  =============================  ===  =================  ======  ===========  ==========  ============================

At the base grade the worst slack of the whole design is 85.7 ps for setup and
6.4 ps for hold in func mode, and 129.4 ps and 4.5 ps in shift mode.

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
mesh ports      ``mesh_*``                     in   clk_core                  360         75.5         6.4  -
mesh ports      ``mesh_*``                     out  clk_core                  360        150.2        79.1  -
epoch sideband  ``epoch_*``                    in   clk_core                  495         35.1        10.4  -
epoch sideband  ``epoch_*``                    out  clk_core                  495        105.9        77.9  -
register port   ``reg_*``                      in   clk_reg                 4,500      4,921.2        32.5  -
register port   ``reg_*``                      out  clk_reg                 4,500      5,146.3        83.6  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg  360, 4,000    not timed        20.2  no setup check
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg  360, 4,000    not timed       118.8  no setup check
scan enable     ``scan_en``                    in   clk_core                   90         71.3        54.8  max delay 4,500 to clk_reg, no hold check to clk_reg
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg           0        715.1   not timed  max delay 833, no hold check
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
mesh ports      ``mesh_*``                     in   clk_core            4,000      5,603.3         4.5  -
mesh ports      ``mesh_*``                     out  clk_core            4,000      5,676.4        81.0  -
epoch sideband  ``epoch_*``                    in   clk_core            5,500      4,197.9         8.5  -
epoch sideband  ``epoch_*``                    out  clk_core            5,500      4,267.1        79.9  -
register port   ``reg_*``                      in   clk_reg             4,500      4,921.2        32.5  -
register port   ``reg_*``                      out  clk_reg             4,500      5,146.3        83.6  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg   4,000      5,241.5        18.2  -
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg   4,000      5,355.4       120.7  -
scan enable     ``scan_en``                    in   -                       -    not timed   not timed  held at 1
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg       0        715.1   not timed  max delay 833, no hold check
==============  =============================  ===  =================  ======  ===========  ==========  ============================

At the 1.2 GHz grade the worst slack of the whole design is 18.7 ps for setup
and 6.4 ps for hold in func mode, and 129.4 ps and 4.5 ps in shift mode.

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
u_bank_0       457.9    183.0   200.0    162.0   228.1    124.0   201.2     99.3   235.9
u_bank_1       471.3    158.3   198.8    149.4   228.1    112.1   202.9     84.3   241.3
u_bank_2       466.6    225.6   201.3    207.5   234.6    135.4   203.2    121.9   232.3
u_bank_3       463.3    206.1   199.7    213.9   235.2    141.9   201.3    132.2   235.3
u_bank_4       460.2    237.2   199.0    205.1   232.0    144.6   200.0    121.4   232.6
u_bank_5       458.3    221.8   202.3    210.8   231.7    129.4   205.0    106.3   233.9
u_bank_6       455.7    227.9   202.7    222.0   228.5    126.2   199.3    105.7   236.8
u_bank_7       450.7    228.5   203.5    226.9   228.6    124.3   197.7    108.5   231.4
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 237.2 ps
(u_bank_4, ``req_*``), 43% of 550 ps, and the largest inside use is 241.3 ps
(u_bank_1, ``sts_*``), 74% of 325 ps.

At the base grade in shift mode each instance used the outside and inside
delays below at SS, in ps, counted from the mean clock arrival at its
registers. Each figure is the worst of the group's pins. They come from
build/flat_checks/base/shift_SS.log, written by make signoff on the top
netlist build/signoff/gerfalcon_ha/layout/final.v.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       457.0    183.9   199.0    163.0   227.1    123.1   202.2     98.3   236.9
u_bank_1       470.3    159.3   197.9    150.3   227.2    111.1   203.9     83.3   242.3
u_bank_2       465.6    226.6   200.3    208.4   233.7    134.4   204.2    121.0   233.2
u_bank_3       462.4    207.0   198.7    214.9   234.2    141.0   202.3    131.2   236.3
u_bank_4       459.2    238.2   198.1    206.1   231.1    143.6   200.9    120.4   233.6
u_bank_5       457.3    222.8   201.4    211.7   230.8    128.4   206.0    105.3   234.9
u_bank_6       454.7    228.9   201.7    222.9   227.6    125.3   200.2    104.7   237.7
u_bank_7       449.8    229.5   202.5    227.9   227.6    123.4   198.6    107.5   232.4
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 238.2 ps
(u_bank_4, ``req_*``), 4% of 6,111 ps, and the largest inside use is 242.3 ps
(u_bank_1, ``sts_*``), 7% of 3,611 ps.

Hold at FF through the bank ports has a worst slack of 29.1 ps (u_bank_2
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
u_bank_0       457.9    183.0   200.0    162.0   228.1    124.0   201.2     99.3   235.9
u_bank_1       471.3    158.3   198.8    149.4   228.1    112.1   202.9     84.3   241.3
u_bank_2       466.6    225.6   201.3    207.5   234.6    135.4   203.2    121.9   232.3
u_bank_3       463.3    206.1   199.7    213.9   235.2    141.9   201.3    132.2   235.3
u_bank_4       460.2    237.2   199.0    205.1   232.0    144.6   200.0    121.4   232.6
u_bank_5       458.3    221.8   202.3    210.8   231.7    129.4   205.0    106.3   233.9
u_bank_6       455.7    227.9   202.7    222.0   228.5    126.2   199.3    105.7   236.8
u_bank_7       450.7    228.5   203.5    226.9   228.6    124.3   197.7    108.5   231.4
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 237.2 ps
(u_bank_4, ``req_*``), 49% of 483 ps, and the largest inside use is 241.3 ps
(u_bank_1, ``sts_*``), 74% of 325 ps.

At the 1.2 GHz grade in shift mode each instance used the outside and inside
delays below at SS, in ps, counted from the mean clock arrival at its
registers. Each figure is the worst of the group's pins. They come from
build/flat_checks/1200/shift_SS.log, written by make signoff on the top
netlist build/signoff/gerfalcon_ha_1200/layout/final.v.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       457.0    183.9   199.0    163.0   227.1    123.1   202.2     98.3   236.9
u_bank_1       470.3    159.3   197.9    150.3   227.2    111.1   203.9     83.3   242.3
u_bank_2       465.6    226.6   200.3    208.4   233.7    134.4   204.2    121.0   233.2
u_bank_3       462.4    207.0   198.7    214.9   234.2    141.0   202.3    131.2   236.3
u_bank_4       459.2    238.2   198.1    206.1   231.1    143.6   200.9    120.4   233.6
u_bank_5       457.3    222.8   201.4    211.7   230.8    128.4   206.0    105.3   234.9
u_bank_6       454.7    228.9   201.7    222.9   227.6    125.3   200.2    104.7   237.7
u_bank_7       449.8    229.5   202.5    227.9   227.6    123.4   198.6    107.5   232.4
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 238.2 ps
(u_bank_4, ``req_*``), 4% of 6,111 ps, and the largest inside use is 242.3 ps
(u_bank_1, ``sts_*``), 7% of 3,611 ps.

Hold at FF through the bank ports has a worst slack of 29.1 ps (u_bank_2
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
