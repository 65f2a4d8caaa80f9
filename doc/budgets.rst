.. ============================================================================
.. budgets.rst   port budgets of both levels for chip integration
.. ============================================================================

=========================
Gerfalcon-HA port budgets
=========================

Gerfalcon-HA (top level gerfalcon_ha) is a hardened ASAP7 block of
262.548 x 531.9 µm that holds eight instances of the hardened partition
dir_bank, u_bank_0 to u_bank_7. In functional mode (func) clk_core runs at
900 ps and clk_reg at 10 ns. In scan shift mode (shift) scan_en is held
high and both clocks run at 10 ns. This document gives the timing budgets
at the ports of both levels, with the slack and the budget use that flat
timing of the routed design measured.

The tables of sections 2 and 3 are generated. They are written by
``scripts/budget_tables.py`` from the flat timing logs and from the
constraints that the sign-off runs applied, and ``make tables-doc`` pastes
them between the marker comments. They must not be edited by hand. The pin
positions of both levels are given in the documents *dir_bank pin order*
and *gerfalcon_ha pin order*, which are written from the routed layouts in
the same way.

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

Some checks are turned off by the constraints, and their slack is given as
not timed. The scan chain ports carry data only while scan_en is high, so
their setup is checked in shift mode only. The resets are asynchronous. Each
is bounded by a maximum delay of 900 ps, and removal and hold are not
checked. scan_en changes only between shift and capture. In functional mode
it gets 90 ps outside, and the clk_reg scan flops take it within a maximum
delay of 4,500 ps. In shift mode it is held at 1.

.. begin generated budgets_top

In func mode the ports have the budgets and the worst slack below, in ps. The
budgets are the maximum port delays of the sign-off run
(build/signoff/gerfalcon_ha/timing/func/SS/effective.sdc), and the slack comes
from the flat timing logs build/tables/flat/func_SS.log and func_FF.log,
written by make budget-flat on the sign-off extraction of
build/signoff/gerfalcon_ha.

==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================
Interface       Ports                          Dir  Clock                  Budget  Setup at SS  Hold at FF  Exceptions
==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================
mesh ports      ``mesh_*``                     in   clk_core                  360        175.8         9.1  -
mesh ports      ``mesh_*``                     out  clk_core                  360        216.2        78.3  -
epoch sideband  ``epoch_*``                    in   clk_core                  495         45.1        12.8  -
epoch sideband  ``epoch_*``                    out  clk_core                  495         83.5        96.0  -
register port   ``reg_*``                      in   clk_reg                 4,500      4,668.3        39.2  -
register port   ``reg_*``                      out  clk_reg                 4,500      5,188.4        83.0  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg  360, 4,000    not timed        17.5  no setup check
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg  360, 4,000    not timed       107.3  no setup check
scan enable     ``scan_en``                    in   clk_core                   90        135.2        47.0  max delay 4,500 to clk_reg, no hold check to clk_reg
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg           0        825.0   not timed  max delay 900, no hold check
==============  =============================  ===  =================  ==========  ===========  ==========  ====================================================

In shift mode the ports have the budgets and the worst slack below, in ps. The
budgets are the maximum port delays of the sign-off run
(build/signoff/gerfalcon_ha/timing/shift/SS/effective.sdc), and the slack
comes from the flat timing logs build/tables/flat/shift_SS.log and
shift_FF.log, written by make budget-flat on the sign-off extraction of
build/signoff/gerfalcon_ha.

==============  =============================  ===  =================  ======  ===========  ==========  ============================
Interface       Ports                          Dir  Clock              Budget  Setup at SS  Hold at FF  Exceptions
==============  =============================  ===  =================  ======  ===========  ==========  ============================
mesh ports      ``mesh_*``                     in   clk_core            4,000      5,641.3         7.0  -
mesh ports      ``mesh_*``                     out  clk_core            4,000      5,670.7        80.4  -
epoch sideband  ``epoch_*``                    in   clk_core            5,500      4,145.6        10.7  -
epoch sideband  ``epoch_*``                    out  clk_core            5,500      4,173.1        98.0  -
register port   ``reg_*``                      in   clk_reg             4,500      4,668.3        39.2  -
register port   ``reg_*``                      out  clk_reg             4,500      5,188.4        83.0  -
scan chains     ``scan_in*``, ``scan_out*``    in   clk_core, clk_reg   4,000      5,304.7        17.5  -
scan chains     ``scan_in*``, ``scan_out*``    out  clk_core, clk_reg   4,000      5,279.3       109.4  -
scan enable     ``scan_en``                    in   -                       -    not timed   not timed  held at 1
resets          ``rst_core_n``, ``rst_reg_n``  in   clk_core, clk_reg       0        825.0   not timed  max delay 900, no hold check
==============  =============================  ===  =================  ======  ===========  ==========  ============================

The worst slack of the whole design is 32.1 ps for setup and 9.1 ps for hold
in func mode, and 146.7 ps and 7.0 ps in shift mode.

Every port has a minimum delay of 0 ps in both modes.

.. end generated budgets_top

3 Bank ports
============

3.1 Sides
---------

A path across the bank boundary runs from a flop on one side to a flop on
the other through one wire (Gerfalcon-HA specification, section 10.2). The
875 ps of the period that are left after the setup uncertainty are split
into 550 ps outside and 325 ps inside, and in shift mode each side keeps
its share of the 10 ns period. One set of budgets holds for all eight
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

3.2 Budgets and use
-------------------

.. begin generated budgets_bank

The bank has one set of budgets for all eight instances, given below in ps.
The outside budget is the maximum port delay of the spine ports in the bank's
sign-off run (build/signoff/dir_bank/timing/func/SS/effective.sdc and
build/signoff/dir_bank/timing/shift/SS/effective.sdc), and the inside budget
is the limit that flat timing applies.

=======  =====================================================  ====  =====
Side     Covers                                                 func  shift
=======  =====================================================  ====  =====
outside  spine stage flop and the wire to or from the bank pin   550  6,111
inside   bank pin and its flop                                   325  3,611
=======  =====================================================  ====  =====

In func mode each instance used the outside and inside delays below at SS, in
ps, counted from the mean clock arrival at its registers. Each figure is the
worst of the group's pins. They come from build/tables/flat/func_SS.log,
written by make budget-flat on the sign-off extraction of
build/signoff/gerfalcon_ha.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       436.9    175.9   181.3    165.4   198.9    118.6   203.2    101.9   272.8
u_bank_1       450.0    158.4   182.0    147.7   201.3    125.6   202.9    127.8   274.7
u_bank_2       444.2    238.3   198.0    215.3   208.7    139.8   201.8    141.3   263.3
u_bank_3       443.6    202.5   195.2    214.1   208.5    150.0   200.1    133.8   268.0
u_bank_4       438.5    205.9   191.5    159.1   204.7    145.7   202.7    141.9   270.7
u_bank_5       436.8    198.8   194.1    209.8   205.5    146.1   203.1    137.7   267.0
u_bank_6       434.7    218.6   187.7    220.1   202.4    110.8   203.5    104.9   269.6
u_bank_7       430.1    232.9   186.6    223.2   201.4    122.7   200.1    104.7   264.2
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 238.3 ps
(u_bank_2, ``req_*``), 43% of 550 ps, and the largest inside use is 274.7 ps
(u_bank_1, ``sts_*``), 85% of 325 ps.

In shift mode each instance used the outside and inside delays below at SS, in
ps, counted from the mean clock arrival at its registers. Each figure is the
worst of the group's pins. They come from build/tables/flat/shift_SS.log,
written by make budget-flat on the sign-off extraction of
build/signoff/gerfalcon_ha.

========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
Instance  Mean clock  req out  req in  ctl out  ctl in  rsp out  rsp in  sts out  sts in
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======
u_bank_0       431.3    181.6   175.6    171.1   193.2    112.9   208.9     96.2   278.5
u_bank_1       444.4    164.0   176.3    153.4   195.6    119.9   208.6    122.1   280.4
u_bank_2       438.5    244.0   192.3    221.0   203.1    134.2   207.5    135.6   269.0
u_bank_3       437.9    208.2   189.5    219.8   202.8    144.3   205.8    128.1   273.7
u_bank_4       432.8    211.6   185.8    164.8   199.0    140.0   208.4    136.3   276.4
u_bank_5       431.1    204.5   188.4    215.4   199.8    140.4   208.7    132.0   272.7
u_bank_6       429.0    224.3   182.0    225.8   196.7    105.2   209.1     99.2   275.3
u_bank_7       424.4    238.5   180.9    228.9   195.8    117.0   205.8     99.0   269.9
========  ==========  =======  ======  =======  ======  =======  ======  =======  ======

Every figure is within its budget. The largest outside use is 244.0 ps
(u_bank_2, ``req_*``), 4% of 6,111 ps, and the largest inside use is 280.4 ps
(u_bank_1, ``sts_*``), 8% of 3,611 ps.

Hold at FF through the bank ports has a worst slack of 27.4 ps (u_bank_2
outputs, func mode), from the FF logs of the same run.

.. end generated budgets_bank

4 Runs
======

Flat timing ran in both modes at SS for setup and at FF for hold. It read
the top's netlist and parasitics from the extraction of the sign-off run of
gerfalcon_ha, and the bank's routed netlist and parasitics once for each
instance. The budgets were read from the constraints of the sign-off runs of
both levels, and the tables are not written unless those constraints equal
the files in the repository. The typical corner was not run, and the hold
side of the bank ports is judged by its slack alone, without a budget.
