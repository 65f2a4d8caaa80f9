=============================================
gerfalcon_ha, clock trunk to the final layout
=============================================

The top level was taken from placement through the clock tree, global and
detailed routing to GDS with ``make final-top``, on the views of the routed
bank (``build/dir_bank/views``, written by ``make views-bank``), at SS
(0.63 V, 100 C) for setup and FF for hold, on four threads. The whole flow
from synthesis to GDS takes under three minutes, and ``make ci-flow-top``
checks the placed, clock-tree and final databases afterwards. The tools'
own log lines behind this record are kept in
``tools/excerpts/gerfalcon_ha_clock_to_gds.txt``.

1. Clock trunk
==============

clk_core enters at the south edge below the spine. The banks' slow view
gives their clock pin a tree of 147 to 190 ps inside
(``min_clock_tree_path`` and ``max_clock_tree_path`` at the sharpest edge),
so each bank's pin must see the edge about 168.5 ps before the top's
registers.
``flow/gerfalcon_ha/clock_trunk.tcl`` takes every load off clk_core before
the tree is built and rebuilds the net as a trunk of BUFx16f cells in the
spine lane at x = 149.3 um, on M6 and M7. Each pair's node drives the clock
pins of both banks of the pair, and each level's node drives a BUFx12f tap
at the centre of the top's registers nearest to it. The tree builder then
builds a tree under each tap net alone (``-clk_nets``), and clk_reg as
usual.

After the tree, ``flow/gerfalcon_ha/post_cts.tcl`` measures the mean clock
arrival behind each tap at SS, midway between early and late, adds the
bank's latency behind the bank pins, and puts BUFx4f delay buffers ahead of
every tap that is more than one buffer (20 ps) early. It then reads the
constraints again with ``clock_tree_built`` set, so that the port delays
count from the register at the mean arrival, and repairs setup and hold
with a hold margin of 10 ps.

The first trunk ran from the port up the spine, so that the south taps
were padded by up to 16 buffers to meet the north pair. The flow passed it,
but sign-off read the mesh inputs' hold 18 to 28 ps worse than the flow did
and failed it by 20 ps, and found the north spine stages 93 ps ahead of the
mean arrival, over the 45 ps that the clocks check allows for registers on
port paths. Both come from the long padded branches that the taps do not
share. A hold margin of 40 ps instead cost 7,769 hold buffers and was
dropped. The trunk now runs up the lane to a hub midway between the south
strip and the north pair (242.2 um), and from there one line goes up and
one down to the levels, so that the outer levels share most of it.

The table below compares the two trunks on the final layout. Slacks are the
flow's own stage check on the routed and extracted layout, and sign-off's
on the same.

==============================  ===============  ===============
Figure                          South trunk      Centre-fed trunk
==============================  ===============  ===============
trunk buffers                   6                8
tap delay buffers               77               31
tap arrival spread at SS        435 to 463 ps    408 to 427 ps
hold buffers, clock tree        229              257
setup WNS, flow, SS             +46.6 ps         +75.0 ps
hold WNS, flow, FF              +1.9 ps          +5.9 ps
setup WNS, sign-off             +15.7 ps         +92.2 ps
hold WNS, sign-off              -20.0 ps         +5.1 ps
port skew, sign-off, SS         93.2 ps          28.7 ps
clocks check, sign-off          fail             pass
==============================  ===============  ===============

Sign-off reads clk_core with 262 ps of mean latency at SS, 44.1 ps of skew
and 40.4 ps of clock-pin slew at TT, against the flow's estimate of about
415 ps.

2. Routing
==========

The global route of the final run fills 6.7% of the tracks (M3 11.7%, M5
11.9%), and 5 gcell edges stay over the adjusted capacity by 5 tracks, all
with free tracks left. They lie at the spine's south end, where the west
spine stage strip meets the south strip beside ``u_bank_0`` (x = 90 to
93.5 um, y = 29.6 to 34.2 um). No net is routed over the TSV field on M1 to
M4, and 186, 164 and 165 nets cross it on M5, M6 and M7. The detailed route
ends with no violation.

The settings below were changed on the way. The first and the last were
each made on a trial that showed the fault.

* Repair after global routing buffered 8,395 nets against crosstalk, 9,389
  buffers, with chains of eight on the mesh outputs, and the final check
  then missed setup by 59.0 ps on ``mesh_rsp0_data[10]``. Crosstalk is not
  constrained or checked at sign-off, so that buffering is turned off
  (``flow/gerfalcon_ha/repair_settings.tcl``), and repair after global
  routing now changes no cell for limits.
* Every port keeps its buffer through the repairs, which sign-off's
  electrical check asks for.
* The detailed route left 10 violations (end-of-line and corner spacing on
  M4) between the register port's M4 pins on the west edge and the M4 pads
  of the first M5 strap's via stacks at x = 0.3 um. The first M5 strap now
  stands at x = 1.2 um (``flow/gerfalcon_ha/pdn.tcl``).

3. Results
==========

The table below gives the stage checks of ``make ci-flow-top`` on the final
run, with the committed functional constraints.

===========  =========  =========  =========  =========  =======  ==============
Stage        Setup SS   Hold SS    Hold FF    Cells      DRC      Area
===========  =========  =========  =========  =========  =======  ==============
placement    +55.9 ps   +35.2 ps   +12.7 ps   17,393     n/a      88,887 um2
clock tree   +25.6 ps   +33.6 ps   +10.0 ps   17,675     n/a      88,950 um2
final        +75.0 ps   +21.2 ps   +5.9 ps    18,066     0        88,993 um2
===========  =========  =========  =========  =========  =======  ==============

Areas count cells, taps and the eight banks. The final layout holds 18,066
cells besides fill, at 63.7% of the core. Global routing added 391 hold
buffers to the 257 of the clock tree step.

Sign-off's constraint, slack, electrical and clocks checks pass on the
final DEF (``build/signoff/top_timing``, 3 minutes), and so do its
placement, grid, macros and routing checks (``build/signoff/top_layout``,
5 minutes), as shown below.

::

    PASS  slack        42 of 42 items passed, 61 s
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  clocks       16 of 16 items passed, 172 s
    PASS  constrained  19 of 19 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  sdc          21 of 21 items passed, 172 s
    figures: period_ns=0.9 setup_slack_ns=0.092197 hold_slack_ns=0.005122 ...

    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  macros       7 of 7 items passed, 131 s
    PASS  routing      6 of 6 items passed, 287 s
    figures: die_area_um2=1.3965e+05 core_area_um2=1.3965e+05 cell_area_um2=2941.1 wire_length_um=3.888e+05

The flow's own timer counts the top's 109 unused inputs
(``mesh_req*_data[63:40]`` and some bits of ``reg_addr`` and ``reg_wdata``)
as unconstrained endpoints once the port delays count from a register's
clock pin. Sign-off's constrained check does not, so the stage check takes
input ports off that list before it judges it.

4. Not run or not checked
=========================

Sign-off's IR, power, antenna, DRC and LVS checks were not run on the
top, nor the whole run. The bank GDS that the top's GDS takes in is the
bank's own, which holds its memories as empty cells. Flat timing of
both levels was not run, so the balance rests on the bank's view. Shift
mode was timed at sign-off but not in the flow. The crosstalk that the
router's repair would have guarded against is not judged by anything here.
