=======================================================
gerfalcon_ha, hold margin in both modes and flat timing
=======================================================

The top level was taken again from the floorplan to GDS with ``make
ci-flow-top`` on the bank views with the bank's M5 straps every 2.16 um, on
four threads. Hold is that of FF, setup that of SS. Flat timing of both
levels (``make flat-timing``) had read hold at FF in shift mode at -1.1 ps,
from ``mesh_req0_data[5]`` into ``gen_port[0].u_ingress.ingress_word[5]``,
on a layout whose own stage check read +5.9 ps there, the worst hold of the
flow. This record gives the cause, the changes to the flow, and the figures
of the final run.

1. Cause
========

Three things added up on the mesh inputs.

* The mesh inputs reach their ingress flops through the port buffer alone,
  and those flops, in the south strip, are clocked 28 to 43 ps after the
  register at the mean clock arrival that the port delays count from. They
  are the top's tightest hold paths by construction.
* The flow repaired hold to 10 ps on estimated wires, and routing and
  extraction took about 4 ps of it (+5.9 ps on the final layout).
* Flat timing counts the banks' 26,700 registers into the mean arrival, and
  the reference register and its arrival move with them. In shift mode
  scan_en is held at 1, which holds the test enable of the banks' clock
  gates at 1, and the timer then passes no edge through those gates. The
  14,336 registers behind them leave the mean, which moves 4.5 ps earlier
  at FF (253.4 to 248.9 ps), and every input launches that much earlier.

The flow times the top with the banks as their timing views. The top has no
clock gates, so both modes read the same hold there (+6.1 ps on the old
layout with the new views), and timing the shift mode in the flow alone
would not have shown the miss. The constraints were not changed.

The table below gives the flat figures of the old top layout with the new
bank, which isolate the shift-mode effect.

===================================  ==============================  ==============================
Figure, FF                           func                            shift
===================================  ==============================  ==============================
registers in the mean arrival        31,074                          16,738
mean arrival of clk_core             253.4 ps                        248.9 ps
reference register                   u_bank_7 read_data[26]          u_bank_4 read_data[202]
hold, mesh_req0_data[5]              +7.7 ps                         +3.7 ps
===================================  ==============================  ==============================

2. Fix
======

The flow's hold repair now keeps that margin, and checks it in both modes.

* ``HOLD_SLACK_MARGIN`` is 18 ps, for the repairs after the clock tree and
  after global routing (``flow/gerfalcon_ha/config.mk``).
* On one run the detailed route made the port net of ``mesh_req0_data[17]``
  23 ps faster than its global route (65.4 against 42.2 ps through the port
  buffer), and the final layout missed hold by 5.2 ps. Hold is now repaired
  once more on the routed and extracted layout, to 12 ps
  (``flow/gerfalcon_ha/post_route.tcl``, ``POST_DETAIL_ROUTE_TCL``). On that
  run it found -3.4 ps at 11 ends, added 33 hold buffers and resized 338
  cells, and the final layout read +17.4 ps.
* ``make ci-flow-top`` checks the final database in shift mode as well,
  with ``constraints/gerfalcon_ha_shift.sdc``, and fails when hold at FF
  keeps less than 10 ps in either mode (``TOP_HOLD_FLOOR``, finding
  ``gerfalcon_ha:slack:hold_floor/MODE/fast``) from the clock tree on.
* The stage check of the clock tree read setup on ``epoch_cmd_valid`` at
  -0.8 ps where the repair had left +4.5 ps. The check reads the constraints
  ahead of the wire estimates, so its port delays count from a register
  chosen on bare wires. ``post_cts.tcl`` now repairs setup with 10 ps in
  hand. The order in the shared check script was left as it is.

The table below compares the margins on the new views. Hold buffers are
those of the clock tree step, of global routing and of the routed repair.

================================  =======  ========  ========  ===============  ======
Run                               Margin   Setup     Hold      Hold buffers     Cells
================================  =======  ========  ========  ===============  ======
margin 10 ps                      10       +47.8     +10.3     304, 881, none   18,438
margin 18 ps                      18       +49.5     +16.1     542, 844, none   18,629
M8 and M9 widened                 18       +33.3     -5.2      510, 700, none   18,205
as above, routed repair           18, 12   +33.6     +17.4     510, 700, 33     18,238
final grid                        18, 12   +45.1     +17.1     611, 1,011, 0    18,888
================================  =======  ========  ========  ===============  ======

3. Results
==========

The table below gives the stage checks of the final run, with the committed
constraints of each mode.

=====================  ========  ========  ========  ======  ===  ==========
Stage                  Setup SS  Hold SS   Hold FF   Cells   DRC  Area
=====================  ========  ========  ========  ======  ===  ==========
placement              +4.3      +34.5     +12.2     17,329  n/a  88,879 um2
clock tree             +8.3      +44.9     +18.0     17,877  n/a  88,974 um2
final, func            +45.1     +45.1     +17.1     18,888  0    89,068 um2
final, shift           +145.0    +45.1     +17.1     18,888  0    89,068 um2
=====================  ========  ========  ========  ======  ===  ==========

The final layout fills 63.8% of the core. Global routing leaves 7 gcell
edges over the adjusted capacity by 7 tracks, all with free tracks, and the
detailed route ends with no violation. No instance shares a name with a net
in any stage.

Sign-off's timing checks pass on the final DEF (``build/signoff/top_timing3``,
4 minutes), as shown below.

::

    PASS  slack        42 of 42 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 88 s
    PASS  clocks       16 of 16 items passed, 222 s
    PASS  constrained  19 of 19 items passed, 222 s
    PASS  sdc          21 of 21 items passed, 222 s
    figures: period_ns=0.9 setup_slack_ns=0.051641 hold_slack_ns=0.016326 ...

Sign-off reads +51.6 ps of setup at SS and +16.3 ps of hold at FF in both
modes, +158.9 ps of setup in shift mode, 27.0 ps of clock skew and 14.5 ps
of port skew.

Flat timing of both levels, on sign-off's netlist and SPEF of the top and
the bank's final netlist and SPEF, passes in every mode and corner, and
``make test-flat-timing`` passes. The worst hold of the flat run lies inside
the banks. The top's own worst is +16.3 ps on a scan path in the spine, and
the mesh inputs keep +20.7 ps in functional mode and +17.0 ps in shift mode.
The table below gives the figures in ps. The budget outside each bank is
550 ps in functional mode and the same share of 10 ns in shift mode.

==================================  ==========  =======  ==========  ========
Figure                              func SS     func FF  shift SS    shift FF
==================================  ==========  =======  ==========  ========
worst slack                         +32.1       +11.0    +158.9      +11.9
worst slack at a bank's boundary    +470.1      +30.6    +9,570.1    +30.6
bank inputs outside                 148 to 233  n/a      154 to 239  n/a
bank outputs outside                92 to 130   n/a      87 to 124   n/a
tree buffers renamed                0           0        0           0
partly annotated nets               0           0        0           0
==================================  ==========  =======  ==========  ========

4. Not run or not checked
=========================

``make ci-flow-top`` was run with ``-o views-bank``, so that no stage of the
bank was run again. The views were those written at the start of the run.
Sign-off's placement, grid, macros, routing, antenna, DRC and LVS checks
were not run on the final layout, nor a complete sign-off. The flat runs
used scratch folders under ``build/top3``.
